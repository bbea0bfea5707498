# Global route of the top, by the slice's own step
source [file join [file dirname [info script]] slice_grt.tcl]

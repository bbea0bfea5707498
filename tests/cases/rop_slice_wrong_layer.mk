# Bad input for the floorplan check: the slice's settings, routed up to the top's layer
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/rop_slice/config.mk
export MAX_ROUTING_LAYER = M7

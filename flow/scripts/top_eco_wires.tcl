# Top ECO in the setup round, after the incremental route has started: repeaters on
# long wires
#
# The slice's Liberty view sets no transition limit on its input pins, so slew
# repair leaves a long wire into a slice as it is. Run 71 routed the net to slice
# 1's rsp_data[9] 263 um from a BUFx24 with no repeater: 2.27 ns of slew at the pin
# and -216.4 ps at SS, and setup repair could not buffer it (RSZ-0075). Wires over
# 230 um get repeaters here. On run 71's routed top that limit found 128 such wires,
# and with slew repair 415 buffers went in where slew repair alone put 183; that net
# then met with 401 ps to spare on estimated parasitics. A limit of 150 um found
# 1,007 wires (both tried on the routed top of run 71).
log_cmd repair_design -max_wire_length 230 -verbose

# Buffers and resized cells from this step join the supply nets here, because ORFS
# runs global_connect only in its final report.
global_connect

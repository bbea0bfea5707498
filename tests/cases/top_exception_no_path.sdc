# Bad input for the top's early sign-off in CI (make ci-top): appended to
# constraints/rop_write.func.sdc. No path joins a slice's blk_valid to another
# slice's blk_ready, which comes from a top flop, so the exception matches nothing.
# Only the slice's Liberty lets the early run see that.

# bad input: a false path between two slice pins that no path joins
set_false_path -from [get_pins u_slice0/blk_valid] -to [get_pins u_slice1/blk_ready]

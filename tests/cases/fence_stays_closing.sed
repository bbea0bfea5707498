# Bad input for the slice bench: a fence whose work ends with fence_req low stays in
# FENCE_WORK instead of going back to idle, so fence_close stays asserted
/^        FENCE_WORK: begin$/,/^        end$/s/state <= FENCE_IDLE;/state <= FENCE_WORK;/

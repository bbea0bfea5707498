# Bad input for the slice bench: fence_fell is never cleared once a fall of fence_req
# during the fence's work has set it
s/(walk_active || !buffer_empty)/(1'b1 || !buffer_empty)/

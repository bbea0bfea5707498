# Bad input for the slice bench: fence_fell keeps its reset value, because its update
# in FENCE_WORK is never taken, so a fall and a new rise of fence_req during the
# fence's work are missed
s/fence_fell <= (fence_fell || !fence_req) \&\& (walk_active || !buffer_empty);/fence_fell <= fence_fell;/

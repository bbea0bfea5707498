# Bad input for the slice bench: the last age slot of each bank loads append_index
# whenever the count after the cycle's removals points at it, with or without an append
s/if (append_valid \&\& append_here\[i\]) begin/if ((append_valid || i == SLOTS - 1) \&\& append_here[i]) begin/

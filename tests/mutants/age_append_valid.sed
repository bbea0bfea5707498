s/if (append_valid \&\& append_here\[i\]) begin/if (1'b1 \&\& append_here[i]) begin/

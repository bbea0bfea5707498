s/assign merge_ready_here = stage6_valid \&\& !stage6_through \&\& target\[e\];/assign merge_ready_here = 1'b1 \&\& !stage6_through \&\& target[e];/

s/assign merge_ready_here = stage6_valid \&\& !stage6_through \&\& target\[e\];/assign merge_ready_here = stage6_valid \&\& !stage6_through \&\& (target[e] || stage6_match[e]);/

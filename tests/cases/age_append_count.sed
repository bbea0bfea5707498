s/count <= append_valid ? count_after + COUNT_BITS'(1) : count_after;/count <= count_after + COUNT_BITS'(1);/

s/assign free_index = index;/assign free_index = queue[queue_head];/

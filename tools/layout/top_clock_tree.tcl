# The top's tree. Without -max_skew the tree builder spends skew on the data
# paths, while every register of the top lies on a port path and must stay
# within 30 ps of the mean arrival.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew 20

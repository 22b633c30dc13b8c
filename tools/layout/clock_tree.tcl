# laypnr's tree builder spends skew on the data paths unless -max_skew bounds
# it, and the port registers must stay within 30 ps of the mean arrival.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew 20

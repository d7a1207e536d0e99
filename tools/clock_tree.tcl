# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The tree is built of
# buffers alone, so that a memory clock hung on any level keeps the registers' polarity.
clock_tree_synthesis -root_buf [lindex $buffers end] -buf_list $buffers -no_inverters -max_slew $::env(CTS_MAX_SLEW) \
  -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

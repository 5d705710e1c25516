# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
# The port budgets count from the mean clock arrival, so the registers on port
# paths must stay close to it: 2% of the period.
set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -max_skew 0.15]

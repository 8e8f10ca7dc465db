# ROUTER SETTINGS
# The router's repairs cure nets against switching neighbours by default, which no limit of the project asks for.
# At the top, with nets over the partitions, that added about 20,000 buffers at global route and the route
# overflowed, so those cures are off.
set_signoff_parts -noise_cures 0

# CLOCK TREE
# Options of the router's own tree builder for the top region's tree: the skew it may leave and the slew at the
# register pins (ASAP7's clock slew limit is 60 ps).
set clock_tree_options {-max_skew 25 -max_sink_slew 60}

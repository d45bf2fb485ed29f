# Leaves aim at 40 ps, so that the tree stays under the 60 ps clock limit
# after routing.
lappend tree_options -max_skew 30 -max_slew 40
set_opt_config -area_per_period 10
set_opt_config -keep_port_buffers 1

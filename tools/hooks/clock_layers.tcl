set_net_routing -layers $grade_clock_layers [lmap net $upper_clock_nets {$net getName}]

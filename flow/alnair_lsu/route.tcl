set clock_tree_built 1
source flow/backend.tcl
set clock_ports {clk_core clk_cfg}
load_scenes 5_1_clock
source $grade_dir/$level.layers.tcl
set_routing_layers -signal $signal_layers -clock $grade_clock_layers

# CLOCK LAYERS
# The routing layer range for clocks covers the nets that reach no register,
# and the nets that feed clock gates are held to it as well.
set upper_clock_nets [concat {*}[lmap port $clock_ports {upper_clock_nets $port}]]
run_hook clock_layers

# GLOBAL ROUTE
# A route that overflows stops here, with the congestion report beside the
# database. The log holds the usage of each layer.
set_global_routing_layer_adjustment M2-M7 0.25
file delete $build_dir/5_2_route.congestion.rpt
global_route -verbose -congestion_report_file $build_dir/5_2_route.congestion.rpt
stop_on_overflow $build_dir/5_2_route.congestion.rpt
estimate_parasitics -global_routing
report_backend $build_dir/5_2_route.global

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 0
repair_design -slew_margin 10
repair_constant_nets scan_en
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/5_2_route.congestion.rpt
stop_on_overflow $build_dir/5_2_route.congestion.rpt
estimate_parasitics -global_routing
report_backend $build_dir/5_2_route.repaired
route_gate func_slow 30

# DETAILED ROUTE
set detail_route_options [list -output_drc $build_dir/5_2_route.drc.rpt -droute_end_iter 64 -verbose 1]
run_hook detail_route
detailed_route {*}$detail_route_options
stop_on_route_violations $build_dir/5_2_route

check_supplies
save_stage 5_2_route

# ROUTED TIMING
extract_routed $build_dir/5_2_route.spef
report_backend $build_dir/5_2_route
report_clock_layers $grade_clock_layers $build_dir/5_2_route $clock_ports

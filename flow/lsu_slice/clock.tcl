source flow/backend.tcl
set clock_ports clk_core
load_scenes 4_detail
source $grade_dir/$level.layers.tcl
set_routing_layers -signal $signal_layers -clock $grade_clock_layers

# PORT BUFFERS
buffer_bare_ports BUFx2_ASAP7_75t_R $clock_ports

# CLOCK WIRES
# The platform prices clock wire at the resistance of a mixed stack, almost
# three times that of M5, where the tree runs.
set_wire_rc -clock -layer M5

# TREE
# LVT buffers keep the insertion delay, and with it the derate between the
# early and late clock, about a fifth lower than RVT.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tree_options [list -buf_list $tree_buffers -sink_clustering_size 20]
run_hook clock_tree
set macro_clock_pins [detach_macro_clocks clk_core fakeram_256x64]
clock_tree_synthesis {*}$tree_options
attach_macro_clocks $macro_clock_pins clk_core BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
mend_bare_clocks BUFx6f_ASAP7_75t_L

# REPAIR
# Port budgets now count from the tree's mean arrival. Hold keeps 6 ps in
# hand, which flat timing of the top takes from the slice. Setup keeps 20 ps,
# because the denser M5 straps cost the cancel paths from the squash pins
# about 10 ps between placement and routing.
reread_constraints
estimate_parasitics -placement
repair_design -slew_margin 10
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 6
repair_design -slew_margin 10
repair_constant_nets scan_en

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
report_backend $build_dir/5_1_clock
save_stage 5_1_clock

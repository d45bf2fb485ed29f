source flow/backend.tcl
set clock_ports {clk_core clk_cfg}
load_scenes 4_detail
source $grade_dir/$level.layers.tcl
set_routing_layers -signal $signal_layers -clock $grade_clock_layers

# PORT BUFFERS
buffer_bare_ports BUFx2_ASAP7_75t_R $clock_ports

# CLOCK WIRES
# The platform prices clock wire at the resistance of a mixed stack, far
# above that of M6 and M7, where the top's tree runs.
set_wire_rc -clock -layer M6

# TREE
# The slices stay on the tree, which balances their clock pins by the
# insertion delay that their timing views give. The register files hang on
# register leaves, as the SRAMs do in the slice.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# A BUFx24 root and buffers at most 120 um apart take the clock along the
# 600 um of the die about 65 ps sooner than the builder's own choice.
set tree_options [list -buf_list $tree_buffers -sink_clustering_size 20 -root_buf BUFx24_ASAP7_75t_L \
                      -distance_between_buffers 120]
run_hook clock_tree
set macro_clock_pins [detach_macro_clocks clk_core fakeregfile_128x64]
clock_tree_synthesis {*}$tree_options
# Fed as their chains' lengths ask, the register files' clock pins came at
# up to 609 ps at SS after routing, 22 ps after the latest register and over
# the 600 ps insertion limit. Their inputs had over 140 ps of setup and their
# outputs over 180 ps of hold to spare, so each chain is fed one level higher.
attach_macro_clocks $macro_clock_pins clk_core BUFx16f_ASAP7_75t_L BUFx8_ASAP7_75t_L 1

# REPAIR
# Port budgets now count from the tree's mean arrival. Slew is repaired
# with 20% in hand, because the route stage does not repair: its global
# route must see every buffer, and the routed wires come out longer than
# these estimates.
reread_constraints
estimate_parasitics -placement
repair_design -slew_margin 20
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 0
repair_design -slew_margin 20
repair_constant_nets scan_en

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
report_backend $build_dir/5_1_clock
save_stage 5_1_clock

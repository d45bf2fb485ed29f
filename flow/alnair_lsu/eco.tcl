set clock_tree_built 1
source flow/backend.tcl
set clock_ports {clk_core clk_cfg}
load_scenes 5_2_route
source $grade_dir/$level.layers.tcl

# The register file's view leaves M4 open in its first 0.1 um, where its M4
# supply strips start 48 nm from the edge, and the router ended pin wires
# there: 1,200 spacing faults in a trial route. Closed as in the SRAM's view,
# the same route had none.
close_macro_layer fakeregfile_128x64 M4
set_routing_layers -signal $signal_layers -clock $grade_clock_layers
set upper_clock_nets [concat {*}[lmap port $clock_ports {upper_clock_nets $port}]]
run_hook clock_layers

# ROUTED TIMING
extract_routed $build_dir/5_3_eco.spef
report_backend $build_dir/5_3_eco.before

# REPAIR
# Cells are sized and buffered on extracted wires. Only the nets whose pins
# changed are routed again, and the rest of the route stays.
remove_fillers
set routed [routed_net_pins]
global_route -start_incremental
set taps [tap_macro_clocks fakeregfile_128x64 BUFx16f_ASAP7_75t_L 20]
if {$taps > 0} {
    set upper_clock_nets [concat {*}[lmap port $clock_ports {upper_clock_nets $port}]]
    run_hook clock_layers
}
if {$taps > 0 || ![timing_met $clock_ports] || [constant_net_violations scan_en] > 0} {
    buffer_bare_ports BUFx2_ASAP7_75t_R $clock_ports
    repair_design -slew_margin 10
    repair_timing -setup -setup_margin 5
    # Sign-off read hold 3.9 ps worse than this stage's extraction (+1.2
    # against +5.1 ps at FF, top_signoff_whole_2), so hold is repaired with
    # 10 ps in hand.
    repair_timing -hold -hold_margin 10
    repair_design -slew_margin 10
    repair_constant_nets scan_en
    detailed_placement
    check_placement -verbose
    destroy_changed_wires $routed
    global_route -end_incremental
    set detail_route_options [list -output_drc $build_dir/5_3_eco.drc.rpt -droute_end_iter 64 -verbose 1]
    run_hook detail_route
    detailed_route {*}$detail_route_options
    stop_on_route_violations $build_dir/5_3_eco

    # The rerouted nets can come out longer than repair saw them, and one
    # round left two buffer inputs at 90.4 and 91.1 ps against the 90 ps
    # limit, and a scan_en chain at 110 ps in flat timing. Slew is repaired
    # again on the new extraction, scan_en's nets included, and only the
    # nets that this changes are routed again.
    extract_routed $build_dir/5_3_eco.spef
    if {[limit_violations] > 0 || [constant_net_violations scan_en] > 0} {
        set routed [routed_net_pins]
        global_route -start_incremental
        repair_design -slew_margin 10
        repair_constant_nets scan_en
        detailed_placement
        check_placement -verbose
        destroy_changed_wires $routed
        global_route -end_incremental
        detailed_route {*}$detail_route_options
        stop_on_route_violations $build_dir/5_3_eco
    }
} else {
    global_route -end_incremental
}

check_supplies
save_stage 5_3_eco

extract_routed $build_dir/5_3_eco.spef
report_backend $build_dir/5_3_eco
report_clock_layers $grade_clock_layers $build_dir/5_3_eco $clock_ports

set clock_tree_built 1
source flow/backend.tcl
set clock_ports {clk_core clk_cfg}
load_scenes 5_1_clock
source $grade_dir/$level.layers.tcl

# The register file's view leaves M4 open in its first 0.1 um, where its M4
# supply strips start 48 nm from the edge, and the router ended pin wires
# there: 1,200 spacing faults in a trial route. Closed as in the SRAM's view,
# the same route had none.
close_macro_layer fakeregfile_128x64 M4
set_routing_layers -signal $signal_layers -clock $grade_clock_layers

# CLOCK LAYERS
# The routing layer range for clocks covers the nets that reach no register,
# and the nets that feed clock gates are held to it as well.
set upper_clock_nets [concat {*}[lmap port $clock_ports {upper_clock_nets $port}]]
run_hook clock_layers

# CLOCK DROPS
# The gcell row along a slice's north edge has almost no horizontal room, so
# the buffer that drives a slice's clock pin sits with its output straight
# above the pin, and the drop reaches the pin without a step in that row.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSpacing]
set core_west [[$block getCoreArea] xMin]
foreach slice [$block getInsts] {
    if {![[$slice getMaster] isBlock] || [$slice findITerm clk_core] eq "NULL"} continue
    set pin [$slice findITerm clk_core]
    set driver [[net_driver [$pin getNet]] getInst]
    lassign [iterm_center $pin] pin_x
    lassign [iterm_center [$driver findITerm Y]] output_x
    lassign [$driver getLocation] x y
    set x [expr {$core_west + round(double($x + $pin_x - $output_x - $core_west) / $site) * $site}]
    $driver setLocation $x $y
    $driver setPlacementStatus FIRM
    lappend drops $driver
}
detailed_placement
foreach driver $drops {
    $driver setPlacementStatus PLACED
}
check_placement -verbose

# GLOBAL ROUTE
# A route that overflows stops here, with the congestion report beside the
# database. The log holds the usage of each layer.
set_global_routing_layer_adjustment M2-M7 0.25
# The horizontal layers keep 85% of their tracks in place of 75%. The strip's
# M4 and M6 are under a third used on average, and the overflow that was left
# lay in a few gcells along the slices' edges, each one track over.
foreach layer {M2 M4 M6} {
    set_global_routing_layer_adjustment $layer 0.15
}
file delete $build_dir/5_2_route.congestion.rpt
# The router's rounds against overflow go on to 100 in place of ending early:
# the last few tracks of overflow lie in single gcells and go in later rounds.
global_route -verbose -congestion_iterations 100 -congestion_report_file $build_dir/5_2_route.congestion.rpt
stop_on_overflow $build_dir/5_2_route.congestion.rpt
estimate_parasitics -global_routing

# REPAIR
# Repair on global routes added 3,500 to 6,200 buffers for slew and up to
# 3,700 for hold, and the route overflowed again each time, so buffering
# waits for the extracted wires of the routed database (the ECO stage).
# Nets that cross the die read up to 210 ps slower here than on the
# placement's estimates, and a change to the M8 and M9 mesh alone moved the
# worst setup on global routes from +3.5 to -54.8 ps (csr_wdata to slice 3).
# Failing paths are therefore resized and given faster cells here, with no
# buffer or clone added, so that the route keeps its room.
if {[lindex [scene_slack func_slow max] 0] < 0} {
    global_route -start_incremental
    set setup_repair_options [list -setup -setup_margin 5 -skip_buffering -skip_gate_cloning]
    run_hook route_setup_repair
    repair_timing {*}$setup_repair_options
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    # The incremental update has three rounds against overflow, and after
    # one repair that resized 23 cells it left one track over in one gcell
    # beside slice 2. Nothing is routed in detail yet, so the whole route is
    # made again with the full route's rounds, once the old markers are
    # removed, since the new report would repeat them.
    if {[file exists $build_dir/5_2_route.congestion.rpt]} {
        file delete $build_dir/5_2_route.congestion.rpt
        set markers [[ord::get_db_block] findMarkerCategory "Global route"]
        if {$markers ne "NULL"} {
            odb::dbMarkerCategory_destroy $markers
        }
        global_route -verbose -congestion_iterations 100 -congestion_report_file $build_dir/5_2_route.congestion.rpt
    }
    stop_on_overflow $build_dir/5_2_route.congestion.rpt
    estimate_parasitics -global_routing
}
report_backend $build_dir/5_2_route.global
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

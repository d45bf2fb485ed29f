load_stage 2_pdn
source $grade_dir/$level.layers.tcl
set_routing_layers -signal $signal_layers -clock $grade_clock_layers

# FIRST PLACEMENT
global_placement -timing_driven -density 0.6

# SCAN CHAINS
# The slices' chains pass straight through the top. The top's own flops
# fill the remaining scan ports, one chain on clk_cfg and the rest on
# clk_core.
set cfg_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_ports {}
for {set chain $slice_scan_ports} {$chain < $cfg_chain} {incr chain} {
    lappend core_ports [list scan_in\[$chain\] scan_out\[$chain\]]
}
set lengths [scan_stitch clk_core $core_ports west $scan_avoid_last]
lappend lengths {*}[scan_stitch clk_cfg [list [list scan_in\[$cfg_chain\] scan_out\[$cfg_chain\]]] west $scan_avoid_last]
foreach length $lengths {
    if {$length > $scan_max_length} {
        error "scan chain of $length flops is over $scan_max_length"
    }
}

# The west pins move next to the ends of the chains.
place_pins -hor_layers $west_layers -ver_layers $north_layer \
    -exclude top:* -exclude right:* -exclude bottom:*

# SECOND PLACEMENT
global_placement -incremental -timing_driven -density 0.6

# CHECKS
check_macros
check_supplies floorplan
check_constraints

save_stage 3_place

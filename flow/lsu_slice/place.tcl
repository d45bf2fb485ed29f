load_stage 2_pdn
source $grade_dir/$level.layers.tcl
set_routing_layers -signal $signal_layers -clock $grade_clock_layers

# FIRST PLACEMENT
global_placement -timing_driven -density [expr {$utilization + 0.1}]

# SCAN CHAINS
# Four chains on clk_core, stitched in placement order; the scan ports then
# move next to the ends of their chains.
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend ports [list scan_in\[$chain\] scan_out\[$chain\]]
}
set lengths [scan_stitch clk_core $ports north {}]
foreach length $lengths {
    if {$length > $scan_max_length} {
        error "scan chain of $length flops is over $scan_max_length"
    }
}

place_pins -hor_layers M4 -ver_layers $pin_layers \
    -exclude left:* -exclude right:* -exclude bottom:*

# SECOND PLACEMENT
global_placement -incremental -timing_driven -density [expr {$utilization + 0.1}]

# CHECKS
check_macros
check_supplies floorplan
check_constraints

save_stage 3_place

load_stage 3_place
source $grade_dir/$level.layers.tcl
set_routing_layers -signal $signal_layers -clock $grade_clock_layers

# REPAIR
# The first setup repair leaves out the buffering pass, which rebuffers
# thousands of nets on paths that already meet. The full repair runs only if
# a miss is left. Both may add buffers, so the slew and load limits are
# repaired again after them.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_buffering
if {[worst_slack -max] < 0} {
    repair_timing -setup
}
repair_design

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
check_macros
check_supplies

# PLACED TIMING
estimate_parasitics -placement
report_timing_summary $build_dir/4_detail

save_stage 4_detail

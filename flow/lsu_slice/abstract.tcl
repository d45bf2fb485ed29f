# The slice's constraints leave out the port drivers for its views.
set timing_view 1
load_stage 4_detail

# VIEWS FOR THE TOP
# Placed, with an ideal clock: CI's early run of the top reads them.
# The view carries no derate, because the top's grade derates every cell,
# the slice included. Each corner's view is written in a session of its own,
# because with several corners loaded every view takes the slow clock-to-output.
estimate_parasitics -placement
unset_timing_derate
file mkdir $build_dir/placed
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/placed/$design.lef
}
write_timing_model -library_name ${design}_$corner $build_dir/placed/${design}_$corner.lib

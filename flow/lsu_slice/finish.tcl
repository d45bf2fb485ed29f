source flow/backend.tcl

# The views go to the top without port drivers, so they are left out of the
# constraints of every session of this stage.
set clock_tree_built 1
set timing_view 1

# FILL
# Fill cells alone, because decap cells added after routing can break
# spacing to the wires. Each gap takes the fill of its neighbours' Vt.
if {$corner eq "slow"} {
    load_stage 5_3_eco
    filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
    global_connect
    check_placement -verbose
    check_supplies
    save_stage 6_final
} else {
    load_stage 6_final
}

# VIEWS FOR THE TOP
# Routed and extracted, each corner in a session of its own, because with
# several corners loaded every view takes the slow clock-to-output. The view
# carries no derate, since the top's grade derates every cell, the slice
# included.
extract_routed $build_dir/6_final_$corner.spef
unset_timing_derate
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib

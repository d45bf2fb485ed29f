# FILL
# Fill cells alone, because decap cells added after routing can break
# spacing to the wires. Each gap takes the fill of its neighbours' Vt.
set clock_tree_built 1
load_stage 5_3_eco
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
check_supplies
save_stage 6_final

lassign $argv level output_dir sdc black_boxes
set rtl_files [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]
set_thread_count $threads

# LIBRARIES
# Slow corner, three Vt flavours; the first file sets the units (ps, fF).
foreach vt {L R SL} {
    foreach group {INVBUF_${vt}VT_SS_nldm_220122.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz
                   OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                   SEQ_${vt}VT_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN. Scan flops
# come in by instance only, and so do clock gates other than ICGx1.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use ICGx1_ASAP7_75t_R

# REGISTERS
# Registers keep their names and polarity, so the scan swap, the sign-off
# checks and the equivalence proof see the registers of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all

# CLOCK GATES
# An enable shared by eight bits or more gets an ICGx1. Each gate is held to
# the flops that it can drive within the 60 ps clock limit (four to eight),
# so it passes whether or not the tree builder buffers below it. SE is tied
# here and moved onto scan_en in the scan step.
# No gate goes behind the queue state's own gates: those flops load from the
# pointer loop, which would then end at a gate enable instead of D pins.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -not_behind_gates

# DESIGN
set options [list -top $level]
foreach box $black_boxes {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$rtl_files
read_sdc -read_dir /opt/signoff -read_dir [pwd]/build/grade $sdc

synthesize -stages $output_dir/stages
write_hints $output_dir/hints

# RESULTS
write_netlist -flat -paths $output_dir/synth.v
report_results > $output_dir/synth_results.txt
report_cell_usage -flat > $output_dir/synth_cells.txt
report_estimate > $output_dir/synth_estimate.txt

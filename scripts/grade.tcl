#!/usr/bin/env tclsh

# GRADE
# Each corner lists late and early factors on cell and net delays. A factor
# above 1 is only ever applied late and one below 1 only early, so the grade
# can only make the kit's timing worse.
set grade {
    slow    {cell_late 1.1235 cell_early 0.95 clock_cell_late 1.1235 net_late 1.05 net_early 0.95
             typical_view_late 1.177 typical_view_early 0.90}
    typical {cell_late 1.05 cell_early 0.95 clock_cell_late 1.05 net_late 1.05 net_early 0.95
             typical_view_late 1.10 typical_view_early 0.90}
    fast    {cell_late 1.05 cell_early 0.95 clock_cell_late 1.1025 net_late 1.05 net_early 0.95
             typical_view_late 1.10 typical_view_early 0.90}
}
set max_transition_data 90
set max_transition_clock 60
set max_fanout 24

# LEVELS
# Macros whose only timing view is typical, and the layers allowed to clock
# nets above the final stage.
set levels {
    lsu_slice  {typical_only {fakeram_256x64} clock_layers M5-M6}
    alnair_lsu {typical_only {fakeregfile_128x64} clock_layers M6-M7}
}

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/grade.tcl LEVEL OUTPUT_DIR"
    exit 2
}
lassign $argv level output_dir
if {![dict exists $levels $level]} {
    puts stderr "grade: no level $level (known: [dict keys $levels])"
    exit 1
}

dict for {role factors} $grade {
    dict for {name value} $factors {
        set late [string match *_late $name]
        if {($late && $value < 1.0) || (!$late && $value > 1.0)} {
            puts stderr "grade: $role $name = $value would loosen the kit"
            exit 1
        }
    }
}
foreach limit {max_transition_data max_transition_clock max_fanout} {
    if {[set $limit] <= 0} {
        puts stderr "grade: $limit must be positive"
        exit 1
    }
}

# CONSTRAINTS FILE
# Written as SDC, so it runs in the timer of every tool. The corner comes from
# the session: SIGNOFF_ROLE or SIGNOFF_CORNER where sign-off sets them, and
# the slow corner for synthesis and placement.
set typical_only [dict get $levels $level typical_only]
set lines {}
lappend lines "set grade_corner slow"
lappend lines "if {\[info exists ::env(SIGNOFF_ROLE)\] && \$::env(SIGNOFF_ROLE) ne \"\"} {"
lappend lines "    set grade_corner \$::env(SIGNOFF_ROLE)"
lappend lines "} elseif {\[info exists ::env(SIGNOFF_CORNER)\] && \$::env(SIGNOFF_CORNER) ne \"\"} {"
lappend lines "    switch -glob -nocase -- \$::env(SIGNOFF_CORNER) {"
lappend lines "        *SS* - *WC* - slow* { set grade_corner slow }"
lappend lines "        *FF* - *BC* - fast* { set grade_corner fast }"
lappend lines "        default { set grade_corner typical }"
lappend lines "    }"
lappend lines "}"
lappend lines ""
lappend lines "switch -- \$grade_corner {"
dict for {role factors} $grade {
    dict with factors {}
    lappend lines "    $role {"
    lappend lines "        set_timing_derate -late $cell_late -cell_delay -data"
    lappend lines "        set_timing_derate -late $clock_cell_late -cell_delay -clock"
    lappend lines "        set_timing_derate -early $cell_early -cell_delay"
    lappend lines "        set_timing_derate -late $net_late -net_delay"
    lappend lines "        set_timing_derate -early $net_early -net_delay"
    foreach macro $typical_only {
        lappend lines "        set_timing_derate -late $typical_view_late -cell_delay \[get_lib_cells */$macro\]"
        lappend lines "        set_timing_derate -early $typical_view_early -cell_delay \[get_lib_cells */$macro\]"
    }
    lappend lines "    }"
}
lappend lines "    default { error \"grade: unknown corner \$grade_corner\" }"
lappend lines "}"
lappend lines ""
lappend lines "set_max_transition $max_transition_data \[current_design\]"
lappend lines "set_max_transition -clock_path $max_transition_clock \[all_clocks\]"
lappend lines "set_max_fanout $max_fanout \[current_design\]"

file mkdir $output_dir
set path [file join $output_dir $level.tcl]
set channel [open $path.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $path.new $path

# LAYER RULE FOR THE FLOW
set path [file join $output_dir $level.layers.tcl]
set channel [open $path.new w]
puts $channel "set grade_clock_layers [dict get $levels $level clock_layers]"
close $channel
file rename -force $path.new $path

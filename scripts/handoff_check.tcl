source scripts/timing_common.tcl

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set session "hand-off alnair_lsu $mode [dict get {slow SS fast FF} $corner]"
set limit 2.0

# VIEWS
# The top's netlist, parasitics and constraints from the hand-off, and the
# slice's timing view from it. An environment variable HANDOFF_SPEF_<CORNER>
# or HANDOFF_SDC_<MODE>_<CORNER> replaces one file, for a bad input.
proc given {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set views build/handoff
set netlist $views/alnair_lsu/alnair_lsu.v
set slice_view $views/lsu_slice/lsu_slice_$corner.lib
set spef [given HANDOFF_SPEF_[string toupper $corner] $views/alnair_lsu/alnair_lsu_$corner.spef]
set sdc [given HANDOFF_SDC_[string toupper ${mode}_$corner] $views/alnair_lsu/alnair_lsu_${mode}_$corner.sdc]
set flat build/checks/timing/flat_alnair_lsu_${mode}_$corner.results
foreach file [list $netlist $slice_view $spef $sdc $flat] {
    need_file $file
}

# SAME LAYOUT
# Flat timing reads the sign-off runs, so both runs must still judge the
# final DEFs from which the hand-off was written.
foreach level {lsu_slice alnair_lsu} {
    need_file $views/work/$level/inputs.sha256
    set channel [open $views/work/$level/inputs.sha256]
    set text [read $channel]
    close $channel
    if {![regexp -line "^(\[0-9a-f\]{64})\\s+\\*?build/$level/6_final.def\$" $text -> written]} {
        puts "FAIL $session: no hash of build/$level/6_final.def among the hand-off's inputs"
        exit 1
    }
    if {$written ne [lindex [exec sha256sum build/$level/6_final.def] 0]} {
        puts "FAIL $session: the hand-off of $level was written from another final DEF, run make handoff"
        exit 1
    }
    if {![signoff_current $level]} {
        puts "FAIL $session: the sign-off run of $level does not judge build/$level/6_final.def, so flat timing is of another layout"
        exit 1
    }
}

set figures {}
set channel [open $flat]
foreach line [split [read $channel] \n] {
    if {[llength $line] >= 2} {
        dict set figures [lindex $line 0] [lindex $line 1]
    }
}
close $channel
foreach key {run slice_run} {
    if {![dict exists $figures $key] || ![string match "sign-off run *" [dict get $figures $key]]} {
        puts "FAIL $session: $flat was not made from the sign-off runs"
        exit 1
    }
}

# DESIGN
read_cell_libraries $corner
read_liberty $slice_view
read_verilog $netlist
link_design alnair_lsu
read_spef $spef
read_sdc $sdc
read_spef $spef

# SLACK
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set worst [worst_path $side]
if {![llength $worst]} {
    puts "FAIL $session: no constrained path"
    exit 1
}
if {![dict exists $figures ${check}_slack] || ![dict exists $figures ${check}_path]} {
    puts "FAIL $session: $flat has no $check figure"
    exit 1
}
set slack [dict get $worst slack]
set flat_slack [dict get $figures ${check}_slack]
set apart [expr {abs($slack - $flat_slack)}]
set text [format "%s: %s WNS %.1f ps on the views, %.1f ps flat, %.1f ps apart (limit %.0f ps); views %s to %s; flat %s" \
              $session $check $slack $flat_slack $apart $limit [dict get $worst from] [dict get $worst to] \
              [dict get $figures ${check}_path]]
if {$apart > $limit} {
    fail $text
} else {
    pass $text
}
exit [expr {$failures ? 1 : 0}]

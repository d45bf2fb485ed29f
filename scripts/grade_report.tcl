#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/grade_report.tcl CHECK_DIR OUTPUT"
    exit 2
}
lassign $argv check_dir output

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL $text"
}

proc read_figures {path} {
    if {![file readable $path]} {
        return {}
    }
    set channel [open $path]
    set figures {}
    while {[gets $channel line] >= 0} {
        dict set figures [lindex $line 0] [lindex $line 1]
    }
    close $channel
    return $figures
}

proc session {scope level mode corner} {
    global check_dir
    read_figures $check_dir/timing/${scope}_${level}_${mode}_$corner.results
}

# A slack, transition or share as the page shows it, with "estimate" where
# the worst path runs through a macro that has a typical view only.
proc cell {figures name format {limit ""} {above 1}} {
    global missing
    if {![dict exists $figures $name]} {
        incr missing
        return "not run"
    }
    set value [dict get $figures $name]
    set marks {}
    set check [regsub {_(slack|transition)$} $name {}]
    if {[dict exists $figures ${check}_estimate] && [dict get $figures ${check}_estimate]} {
        lappend marks estimate
    }
    if {$limit ne "" && (($above && $value < $limit) || (!$above && $value > $limit))} {
        lappend marks missed
    }
    if {[llength $marks]} {
        return "[format $format $value] ([join $marks {, }])"
    }
    format $format $value
}

# RUNS
# Each column names the database it was timed on, and the page names the
# commit of the scripts, with a note where tracked files were changed.
proc short_hash {path} {
    if {![file readable $path]} {
        return "missing"
    }
    string range [lindex [exec sha256sum $path] 0] 0 11
}

set commit [string trim [exec git rev-parse --short=12 HEAD]]
if {[string trim [exec git status --porcelain --untracked-files=no]] ne ""} {
    append commit " with local changes"
}

set missing 0
set slice_slow [session level lsu_slice func slow]
set slice_fast [session level lsu_slice func fast]
set slice_shift [session level lsu_slice shift fast]
set top_slow [session level alnair_lsu func slow]
set top_fast [session level alnair_lsu func fast]
set top_shift [session level alnair_lsu shift fast]
set flat_slow [session flat alnair_lsu func slow]
set flat_fast [session flat alnair_lsu func fast]
set flat_shift [session flat alnair_lsu shift fast]
set slice_layout [read_figures $check_dir/layout/lsu_slice.results]
set top_layout [read_figures $check_dir/layout/alnair_lsu.results]

set block_layout {}
if {[dict exists $slice_layout clock_wire_total] && [dict exists $top_layout clock_wire_total]} {
    set inside [expr {[dict get $top_layout clock_wire_inside] + 4 * [dict get $slice_layout clock_wire_inside]}]
    set total [expr {[dict get $top_layout clock_wire_total] + 4 * [dict get $slice_layout clock_wire_total]}]
    dict set block_layout clock_share [expr {$total > 0 ? 100.0 * $inside / $total : 0.0}]
}

proc describe {figures} {
    if {![dict exists $figures netlist]} {
        return "not run"
    }
    set netlist [dict get $figures netlist]
    format "%s (netlist %s, sha256 %s)" [dict get $figures run] $netlist [short_hash $netlist]
}

# PAGE
set lines {}
lappend lines "Grade report" "============" ""
lappend lines "Alnair-LSU is held to the long-life grade, whose derates and limits" \
    "the specification gives in its section Long-life grade. Every figure below was" \
    "timed on extracted parasitics with the committed constraints, which carry the" \
    "grade. Each level is timed alone, the top against the slice's timing views, and" \
    "the top is also timed flat with the four slices' netlists and parasitics." ""
lappend lines "A figure marked estimate comes from a worst path through an SRAM or register" \
    "file, whose only timing view is typical and is derated by 1.177 at SS instead of" \
    "1.1235. A figure marked missed does not meet its limit. The clock share in the" \
    "flat column counts the top's tree and four copies of the slice's." ""

lappend lines ".. list-table:: Results" "   :header-rows: 1" ""
lappend lines "   * - Figure" "     - Limit" "     - lsu_slice" "     - alnair_lsu" "     - Flat"
set rows [list \
    "Setup slack at SS, functional (ps)" ">= 0" \
        [cell $slice_slow setup_slack %.1f 0] [cell $top_slow setup_slack %.1f 0] [cell $flat_slow setup_slack %.1f 0] \
    "Hold slack at FF, functional (ps)" ">= 0" \
        [cell $slice_fast hold_slack %.1f 0] [cell $top_fast hold_slack %.1f 0] [cell $flat_fast hold_slack %.1f 0] \
    "Hold slack at FF, scan shift (ps)" ">= 0" \
        [cell $slice_shift hold_slack %.1f 0] [cell $top_shift hold_slack %.1f 0] [cell $flat_shift hold_slack %.1f 0] \
    "Worst data transition at SS (ps)" "<= 90" \
        [cell $slice_slow data_transition %.1f 90 0] [cell $top_slow data_transition %.1f 90 0] [cell $flat_slow data_transition %.1f 90 0] \
    "Worst clock transition at SS (ps)" "<= 60" \
        [cell $slice_slow clock_transition %.1f 60 0] [cell $top_slow clock_transition %.1f 60 0] [cell $flat_slow clock_transition %.1f 60 0] \
    "Worst fanout" "<= 24" \
        [cell $slice_slow fanout %d 24 0] [cell $top_slow fanout %d 24 0] [cell $flat_slow fanout %d 24 0] \
    "Clock wire above the final stage on its layers (%)" ">= 90" \
        [cell $slice_layout clock_share %.1f 90] [cell $top_layout clock_share %.1f 90] [cell $block_layout clock_share %.1f 90]]
foreach {name limit slice top flat} $rows {
    lappend lines "   * - $name" "     - $limit" "     - $slice" "     - $top" "     - $flat"
}
lappend lines ""

lappend lines ".. list-table:: Runs" "   :header-rows: 1" ""
lappend lines "   * - Column" "     - Database"
lappend lines "   * - lsu_slice" "     - [describe $slice_slow]"
lappend lines "   * - alnair_lsu" "     - [describe $top_slow]"
if {[dict exists $flat_slow slice_run]} {
    lappend lines "   * - Flat" "     - [describe $flat_slow], slices from [dict get $flat_slow slice_run]"
} else {
    lappend lines "   * - Flat" "     - [describe $flat_slow]"
}
lappend lines "   * - Scripts" "     - commit $commit"
lappend lines ""

if {$missing} {
    lappend lines "$missing figures were not run, because their timing session or layout did not" \
        "finish. They stand as not run above." ""
    fail "$missing figures of the grade report were not run"
}

file mkdir [file dirname $output]
set channel [open $output.new w]
puts -nonewline $channel [join $lines \n]
close $channel
file rename -force $output.new $output
if {!$failures} {
    puts "ok   $output written, scripts at commit $commit"
}
exit [expr {$failures ? 1 : 0}]

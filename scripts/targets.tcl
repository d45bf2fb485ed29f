#!/usr/bin/env tclsh

package require json

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/targets.tcl CHECK_DIR RESULTS"
    exit 2
}
lassign $argv check_dir results

set max_slvt 28.0                   ;# % of cells
set max_slice_skew 80.0             ;# ps
set max_flat_skew 100.0
set max_insertion 600.0
set max_ir_sum 2.0                  ;# % of the supply, both levels together
set max_pop_latency 7               ;# cycles

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL $text"
}
proc pass {text} {
    puts "ok   $text"
}

proc read_figures {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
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

proc signoff_figure {path name} {
    if {![file readable $path]} {
        return ""
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} report]} {
        fail "cannot read $path: $report"
        return ""
    }
    if {![dict exists $report figures $name]} {
        return ""
    }
    dict get $report figures $name
}

set channel [open $results.new w]

# VT MIX OF THE BLOCK
# The top's cells and four copies of the slice's.
set slice [read_figures $check_dir/layout/lsu_slice.results]
set top [read_figures $check_dir/layout/alnair_lsu.results]
if {[dict exists $slice cells] && [dict exists $top cells]} {
    set cells [expr {[dict get $top cells] + 4 * [dict get $slice cells]}]
    set slvt [expr {[dict get $top slvt_cells] + 4 * [dict get $slice slvt_cells]}]
    set share [expr {100.0 * $slvt / $cells}]
    puts $channel [list block_slvt $share %]
    set text [format "block SLVT %d of %d cells (the top and four slices), %.1f%%" $slvt $cells $share]
    if {$share > $max_slvt} {
        fail "$text, limit $max_slvt%"
    } else {
        pass "$text, at most $max_slvt%"
    }
}

# CLOCK TREE
foreach {name path max_skew} [list slice $check_dir/timing/level_lsu_slice_func_slow.results $max_slice_skew \
                                  "flat top" $check_dir/timing/flat_alnair_lsu_func_slow.results $max_flat_skew] {
    set figures [read_figures $path]
    if {![dict exists $figures clock_skew]} {
        if {[llength $figures]} {
            fail "$path holds no clock figures"
        }
        continue
    }
    set skew [dict get $figures clock_skew]
    set insertion [dict get $figures clock_insertion]
    set text [format "%s clock skew %.1f ps" $name $skew]
    if {$skew > $max_skew} {
        fail "$text, limit $max_skew ps"
    } else {
        pass "$text, at most $max_skew ps"
    }
    if {![dict exists $figures clock_insertion_pin] || ![dict exists $figures clock_macros]} {
        fail "$path names no latest clock sink or macro count"
        continue
    }
    set text [format "%s insertion delay %.1f ps from the clk_core pin, at %s, over %d register and %d macro clock pins" \
                  $name $insertion [dict get $figures clock_insertion_pin] [dict get $figures clock_registers] \
                  [dict get $figures clock_macros]]
    if {$insertion > $max_insertion} {
        fail "$text, limit $max_insertion ps"
    } else {
        pass "$text, at most $max_insertion ps"
    }
}

# STATIC IR DROP
# The drops of both levels add, so their sum is held to the 2% of a rail.
set reports [list lsu_slice [expr {[info exists ::env(CHECK_SLICE_REPORT)] ? $::env(CHECK_SLICE_REPORT) : "build/signoff/lsu_slice/report.json"}] \
                  alnair_lsu [expr {[info exists ::env(CHECK_TOP_REPORT)] ? $::env(CHECK_TOP_REPORT) : "build/signoff/alnair_lsu/report.json"}]]
set drops {}
foreach {level path} $reports {
    set drop [signoff_figure $path ir_drop_pct]
    if {$drop eq ""} {
        fail "no figure ir_drop_pct of $level in $path"
    } else {
        lappend drops $level $drop
        puts $channel [list ${level}_ir $drop %]
    }
}
if {[llength $drops] == 2} {
    fail [format "static IR drop %.2f%% in %s alone, the other level has no figure" [lindex $drops 1] [lindex $drops 0]]
} elseif {[llength $drops] == 4} {
    set sum [expr {[lindex $drops 1] + [lindex $drops 3]}]
    puts $channel [list ir_sum $sum %]
    set text [format "static IR drop %.2f%% in the slice and %.2f%% at the top, %.2f%% together" \
                  [lindex $drops 1] [lindex $drops 3] $sum]
    if {$sum > $max_ir_sum} {
        fail "$text, limit $max_ir_sum%"
    } else {
        pass "$text, at most $max_ir_sum%"
    }
}

# POP LATENCY
# The testbench's figure from the top's sign-off report, else from the
# workload run's log.
set latency [signoff_figure [lindex $reports 3] bench_pop_latency_cycles]
set source [lindex $reports 3]
set log [expr {[info exists ::env(CHECK_BENCH_LOG)] ? $::env(CHECK_BENCH_LOG) : "build/bench/test=workload.log"}]
if {$latency eq "" && [file readable $log]} {
    set file [open $log]
    if {[regexp -line {^FIGURE pop_latency_cycles (\S+)} [read $file] -> latency]} {
        set source $log
    }
    close $file
}
if {$latency eq ""} {
    fail "no pop latency in [lindex $reports 3] or $log"
} else {
    puts $channel [list pop_latency $latency cycles]
    set text [format "pop latency %g cycles (%s)" $latency $source]
    if {$latency > $max_pop_latency} {
        fail "$text, limit $max_pop_latency"
    } else {
        pass "$text, at most $max_pop_latency"
    }
}

close $channel
file rename -force $results.new $results
exit [expr {$failures ? 1 : 0}]

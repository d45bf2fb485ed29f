source scripts/timing_common.tcl

set scope $::env(CHECK_SCOPE)
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set results $::env(CHECK_RESULTS)
set session "$scope $level $mode [dict get {slow SS fast FF} $corner]"

# DESIGN
set sources [level_sources $level]
need_file [dict get $sources netlist]
need_file [dict get $sources spef_$corner]
read_cell_libraries $corner
if {$scope eq "flat"} {
    set slice [level_sources lsu_slice]
    need_file [dict get $slice netlist]
    read_verilog [dict get $slice netlist]
} elseif {$level eq "alnair_lsu"} {
    need_file build/lsu_slice/lsu_slice_$corner.lib
    read_liberty build/lsu_slice/lsu_slice_$corner.lib
}
read_verilog [dict get $sources netlist]
link_design $level

# PARASITICS
# A flat session reads its corner's SPEF stitched from the top's and the
# four slices' (see checks.mk), with the nets that cross a slice's edge
# joined at the slice pins. The constraints measure the clock arrivals, so
# the parasitics come before them too.
if {$scope eq "flat"} {
    set slices [lsort [lmap cell [get_cells u_slice*] {get_full_name $cell}]]
    if {[llength $slices] != 4} {
        puts "FAIL $session: [llength $slices] slice instances, not 4"
        exit 1
    }
    set parasitics [file join [file dirname $results] flat_spef_$corner.spef]
    need_file $parasitics
} else {
    set parasitics [dict get $sources spef_$corner]
}
read_spef $parasitics
read_mode_constraints $level $mode $corner $parasitics

set channel [open $results.new w]
record $channel run [dict get $sources run]
if {$scope eq "flat"} {
    record $channel slice_run [dict get $slice run]
}
record $channel netlist [dict get $sources netlist]
record $channel parasitics $parasitics

# SLACK
# Setup at SS and hold at FF, as the grade derates them.
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set worst [worst_path $side]
if {![llength $worst]} {
    puts "FAIL $session: no constrained path"
    exit 1
}
set total [total_negative $side]
record $channel ${check}_slack [dict get $worst slack] ps
record $channel ${check}_tns $total ps
record $channel ${check}_path "[dict get $worst from] to [dict get $worst to]"
record $channel ${check}_estimate [dict get $worst estimate]
set text [format "%s: %s WNS %.1f ps, TNS %.1f ps, %s to %s" $session $check \
              [dict get $worst slack] $total [dict get $worst from] [dict get $worst to]]
if {$scope eq "flat" && [dict get $worst slack] < 0} {
    fail $text
} else {
    pass $text
}

# CLOCK TREE
# Skew is the spread of the late arrivals at the sinks of clk_core, and
# insertion the latest of them, both from the clk_core pin at SS. The sinks
# are the clock pins of the registers and of the macros. At the top level
# alone the slices' clock pins are counted apart and left out of both
# figures, since their trees lie behind their timing views; the flat session
# reads the registers and SRAMs inside the slices instead.
if {$corner eq "slow" && $mode eq "func"} {
    if {[catch {clock_sink_arrivals clk_core} all]} {
        puts "FAIL $session: $all"
        exit 1
    }
    set arrivals {}
    set counts {register 0 macro 0 block 0}
    set latest_of {}
    foreach arrival $all {
        set kind [lindex $arrival 2]
        dict incr counts $kind
        if {$kind ne "block"} {
            lappend arrivals $arrival
            dict set latest_of $kind $arrival
        }
    }
    if {![dict get $counts register]} {
        puts "FAIL $session: no register on clk_core"
        exit 1
    }
    if {$scope eq "flat" && [dict get $counts block]} {
        puts "FAIL $session: [dict get $counts block] block clock pins in a flat session"
        exit 1
    }
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    record $channel clock_skew $skew ps
    record $channel clock_insertion $latest ps
    record $channel clock_insertion_pin $latest_pin
    record $channel clock_registers [dict get $counts register]
    record $channel clock_macros [dict get $counts macro]
    foreach kind {register macro} {
        if {[dict exists $latest_of $kind]} {
            record $channel clock_insertion_$kind [lindex [dict get $latest_of $kind] 0] ps
            record $channel clock_insertion_${kind}_pin [lindex [dict get $latest_of $kind] 1]
        }
    }
    set text [format "%s: clk_core at %d register and %d macro clock pins, skew %.1f ps (%s to %s), insertion %.1f ps" \
                  $session [dict get $counts register] [dict get $counts macro] $skew $earliest_pin \
                  $latest_pin $latest]
    if {[dict exists $latest_of macro]} {
        append text [format ", latest macro %.1f ps (%s)" {*}[lrange [dict get $latest_of macro] 0 1]]
    }
    if {[dict get $counts block]} {
        append text ", [dict get $counts block] slice clock pins left out"
    }
    if {$scope eq "flat" && ($skew > 100 || $latest > 600)} {
        fail "$text, limits 100 and 600 ps"
    } else {
        pass $text
    }
}

# LIMITS
# Worst transitions and fanout, for the grade report.
if {$corner eq "slow" && $mode eq "func"} {
    lassign [worst_transitions] data clock
    lassign [worst_fanout] fanout fanout_pin
    record $channel data_transition [lindex $data 0] ps
    record $channel data_transition_pin [lindex $data 1]
    record $channel clock_transition [lindex $clock 0] ps
    record $channel clock_transition_pin [lindex $clock 1]
    record $channel fanout $fanout
    record $channel fanout_pin $fanout_pin
    pass [format "%s: worst transition %.1f ps on data (%s), %.1f ps on clocks (%s), worst fanout %d (%s)" \
              $session [lindex $data 0] [lindex $data 1] [lindex $clock 0] [lindex $clock 1] $fanout $fanout_pin]
}

# NAMED PATHS
# The cross-slice cancel, from the resolutions of one slice through the
# squash pins of the others to their flops (the top wires no slice's
# resolutions to its own squash pins), and the two stages that cross the
# strip: slot input register to crossbar lane register (edge 0 to 1), and
# strip response register to slot output register (edge 6 to 7). The
# register bus to slice 3 and the cancel from slice 1 to slice 3 are the
# longest nets of the die, whose slack moved with placement.
if {$scope eq "flat" && $corner eq "slow" && $mode eq "func"} {
    set groups [list \
        "cross-slice cancel" -through [get_pins -quiet u_slice*/res_*] -through [get_pins -quiet u_slice*/squash_*] \
        "stage 0 to 1" -from [get_cells -quiet {u_slot*.issue_*}] -to [get_cells -quiet {u_xbar_request.lane_*}] \
        "stage 6 to 7" -from [get_cells -quiet {u_xbar_response.g_half*.bus_*}] -to [get_cells -quiet {u_slot*.rsp_*}] \
        "register bus to slice 3" -from [get_cells -quiet {u_top_registers.*}] -through [get_pins -quiet u_slice3/csr_*] \
        "cancel from slice 1 to slice 3" -through [get_pins -quiet u_slice1/res_*] -through [get_pins -quiet u_slice3/squash_*]]
    set stages {}
    foreach {name first start second end} $groups {
        if {![llength $start] || ![llength $end]} {
            fail "$session: $name, no pins or cells of that name"
            continue
        }
        lappend stages $name [worst_path max $first $start $second $end]
    }
    foreach {name path} $stages {
        set key [string map {" " _ - _} $name]
        if {![llength $path]} {
            fail "$session: $name, no path found"
            continue
        }
        record $channel ${key}_slack [dict get $path slack] ps
        record $channel ${key}_path "[dict get $path from] to [dict get $path to]"
        set text [format "%s: %s, slack %.1f ps, %s to %s" $session $name [dict get $path slack] \
                      [dict get $path from] [dict get $path to]]
        if {[dict get $path slack] < 0} {
            fail $text
        } else {
            pass $text
        }
    }
}

close $channel
file rename -force $results.new $results
exit [expr {$failures ? 1 : 0}]

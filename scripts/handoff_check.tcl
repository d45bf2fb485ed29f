source scripts/timing_common.tcl

set scope $::env(CHECK_SCOPE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set results $::env(CHECK_RESULTS)
set session "hand-off alnair_lsu $scope $mode [dict get {slow SS fast FF} $corner]"

proc given {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# SAME LAYOUT
# The flat reading takes the sign-off runs, so both runs must still judge
# the final DEFs from which the hand-off was written.
set views build/handoff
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
        puts "FAIL $session: the sign-off run of $level does not judge build/$level/6_final.def"
        exit 1
    }
}

# DESIGN
# Both readings take the SDC that the integrator gets. The views reading has
# the top's netlist and parasitics from the hand-off with the slice's timing
# view, and the flat one the netlists of the sign-off runs with the SPEF that
# make flat-timing stitches from their parasitics. HANDOFF_SPEF_<CORNER> or
# HANDOFF_SDC_<MODE>_<CORNER> replaces one file of the views reading, for a
# bad input.
set written $views/alnair_lsu/alnair_lsu_${mode}_$corner.sdc
read_cell_libraries $corner
if {$scope eq "views"} {
    set netlist $views/alnair_lsu/alnair_lsu.v
    set slice_view $views/lsu_slice/lsu_slice_$corner.lib
    set spef [given HANDOFF_SPEF_[string toupper $corner] $views/alnair_lsu/alnair_lsu_$corner.spef]
    set sdc [given HANDOFF_SDC_[string toupper ${mode}_$corner] $written]
    foreach file [list $netlist $slice_view $spef $sdc] {
        need_file $file
    }
    read_liberty $slice_view
    read_verilog $netlist
} else {
    set top [level_sources alnair_lsu]
    set slice [level_sources lsu_slice]
    set netlist [dict get $top netlist]
    set spef build/checks/timing/flat_spef_$corner.spef
    set sdc $written
    foreach file [list [dict get $slice netlist] $netlist $spef $sdc] {
        need_file $file
    }
    read_verilog [dict get $slice netlist]
    read_verilog $netlist
}
link_design alnair_lsu

# CONSTRAINTS
# A line that names nothing on the design shows as a warning, and fails.
# The cancel bound ends on the slices' squash pins, which the flat design
# has as hierarchical pins and no endpoints, so the flat reading lets that
# warning pass.
read_spef $spef
sta::redirect_string_begin
set error_found [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$error_found} {
    puts "FAIL $session: $sdc does not read: $error"
    exit 1
}
set unread {}
foreach line [split $messages \n] {
    if {![regexp {^(Warning|Error)} $line]} continue
    if {$scope eq "flat" && [regexp {^Warning 1551: .*'u_slice\d/squash_[^']*' is not a valid endpoint\.$} $line]} continue
    lappend unread $line
}
if {[llength $unread]} {
    puts [join $unread \n]
    puts "FAIL $session: $sdc does not read cleanly"
    exit 1
}
read_spef $spef

# SLACK
# The slice's timing view holds no path that stays inside the slice, so the
# flat figure is the worst of the paths that end in the top or enter a slice
# through its pins. The slices' own paths are held by their sign-off and by
# make flat-timing, and their worst is only reported here.
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set worst [worst_path $side]
if {![llength $worst]} {
    puts "FAIL $session: no constrained path"
    exit 1
}
if {$scope eq "flat"} {
    set inside $worst
    set top_ends [concat [get_cells -filter "ref_name != lsu_slice" *] [all_outputs]]
    set slice_inputs [get_pins -filter "direction == input" u_slice*/*]
    set worst {}
    foreach path [list [worst_path $side -to $top_ends] [worst_path $side -through $slice_inputs]] {
        if {[llength $path] && (![llength $worst] || [dict get $path slack] < [dict get $worst slack])} {
            set worst $path
        }
    }
    if {![llength $worst]} {
        puts "FAIL $session: no constrained path that the views can hold"
        exit 1
    }
}
set channel [open $results.new w]
record $channel netlist $netlist
record $channel parasitics $spef
record $channel constraints $sdc
record $channel ${check}_slack [dict get $worst slack] ps
record $channel ${check}_path "[dict get $worst from] to [dict get $worst to]"
close $channel
file rename -force $results.new $results
pass [format "%s: %s WNS %.1f ps, %s to %s" $session $check [dict get $worst slack] \
          [dict get $worst from] [dict get $worst to]]
if {$scope eq "flat" && [dict get $inside slack] < [dict get $worst slack]} {
    pass [format "%s: %s WNS %.1f ps inside a slice, %s to %s" $session $check [dict get $inside slack] \
              [dict get $inside from] [dict get $inside to]]
}

lassign $argv level handoff_dir
set work_dir $handoff_dir/work/$level
set names {slow SS typical TT fast FF}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# SOURCES
set hashes {}
foreach line [split [read_file $work_dir/inputs.sha256] \n] {
    if {[regexp {^([0-9a-f]{64})\s+\*?(\S+)$} $line -> hash path]} {
        dict set hashes $path $hash
    }
}

# FILES
# Name, contents, corner or mode, and the session that wrote it.
set files [list \
    [list $level.gds "Layout streamed from the final DEF. The kit has no layout for its SRAM macros, which stay empty cells." "" gds] \
    [list $level.lef "Abstract with the pins, an obstruction on every layer in use, and the VDD and VSS pins." "" slow] \
    [list $level.v "Final netlist. Fill and tap cells are left out." "" slow] \
    [list $level.pg.v "Final netlist with the supply connections, for LVS. Fill and tap cells are left out." "" slow]]
foreach corner {slow typical fast} {
    set code [dict get $names $corner]
    lappend files [list ${level}_$corner.lib "Timing view without derates." $code $corner] \
        [list ${level}_$corner.spef "Parasitics of the routed wires." $code $corner]
}
foreach corner {slow typical fast} {
    set code [dict get $names $corner]
    foreach mode {func shift} {
        lappend files [list ${level}_${mode}_$corner.sdc \
                           "Constraints of the $mode mode with the grade's derates and limits at $code." \
                           "$mode, $code" ${corner}_$mode]
    }
}

set sessions {}
foreach file $files {
    set session [lindex $file 3]
    if {$session ni $sessions} {
        lappend sessions $session
    }
}

# PAGE
set title "$level hand-off views"
puts $title
puts [string repeat = [string length $title]]
puts ""
puts "These files were written by ``make handoff`` from the final database of"
puts "``$level``. Its final DEF has the SHA-256 hash"
puts "``[dict get $hashes build/$level/6_final.def]``."
puts "The files are built and are not kept in the repository."
puts ""
puts "The Liberty views carry no derate. Each SDC file holds the long-life"
puts "grade of its corner (timing derates, transition and fanout limits) and must"
puts "be read with the Liberty and SPEF of the same corner. The timing views leave"
puts "out the path exceptions of the constraints and time those paths as plain"
puts "one-cycle paths. One set of extraction rules serves every corner, so the"
puts "three SPEF files hold the same extraction."
puts ""
puts "Files"
puts "-----"
puts ""
puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - File"
puts "     - Contents"
puts "     - Corner or mode"
puts "     - Bytes"
puts "     - Session"
foreach file $files {
    lassign $file name contents holds session
    puts "   * - ``$name``"
    puts "     - $contents"
    puts "     - [expr {$holds eq "" ? "all" : $holds}]"
    puts "     - [file size $handoff_dir/$level/$name]"
    puts "     - $session"
}
puts ""
puts "Sessions"
puts "--------"
puts ""
puts "Each session ran with the commit below. A modified work tree had changes"
puts "that were not committed."
puts ""
puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - Session"
puts "     - Commit"
puts "     - Work tree"
puts "     - Log"
foreach session $sessions {
    lassign [split [string trim [read_file $work_dir/$session.commit]] \n] commit state
    set log [expr {$session eq "gds" ? "none, a copy of build/$level/$level.gds" : "work/$level/$session.log"}]
    puts "   * - $session"
    puts "     - ``$commit``"
    puts "     - $state"
    puts "     - $log"
}

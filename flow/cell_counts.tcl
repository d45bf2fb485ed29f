#!/usr/bin/env tclsh

set netlist [lindex $argv 0]
set channel [open $netlist]
set cells {}
set flops {}
set gates {}
while {[gets $channel line] >= 0} {
    if {![regexp {^  (\w+)\s+\\?(\S+)\s*\($} $line -> cell name]} continue
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(own logic)"}]
    regsub {\[\d+\]$} $unit {[*]} unit
    dict incr cells $unit
    if {[regexp {^S?DFF|^SDF} $cell]} {
        dict incr flops $unit
    } elseif {[string match ICG* $cell]} {
        dict incr gates $unit
    }
}
close $channel

set rows [lsort -integer -decreasing -index 1 [lmap {unit count} $cells {list $unit $count}]]
puts [format "%-28s %8s %8s %8s" unit cells flops gates]
set total_cells 0
set total_flops 0
foreach row $rows {
    lassign $row unit count
    set flop_count [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
    set gate_count [expr {[dict exists $gates $unit] ? [dict get $gates $unit] : 0}]
    puts [format "%-28s %8d %8d %8d" $unit $count $flop_count $gate_count]
    incr total_cells $count
    incr total_flops $flop_count
}
puts [format "%-28s %8d %8d" total $total_cells $total_flops]

#!/usr/bin/env tclsh

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh scripts/cell_flavours.tcl OUTPUT NETLIST ..."
    exit 2
}
set argv [lassign $argv output]
set kit $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell

# PORTS OF THE RVT MODELS
source [file join [file dirname [info script]] netlist.tcl]
set outputs [netlist_cell_outputs [glob $kit/*.v]]
set ports {}
foreach path [glob $kit/*.v] {
    set channel [open $path]
    set cell ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)} $line -> cell names]} {
            dict set ports $cell [lmap name [split $names ,] {string trim $name}]
        } elseif {[regexp {^\s*module\s+(\w+)_ASAP7_75t_R\s*;} $line -> cell]} {
            dict set ports $cell {}
        }
    }
    close $channel
}

# CELLS IN USE
set used {}
foreach path $argv {
    if {![file readable $path]} {
        puts stderr "cell_flavours: cannot read $path"
        exit 1
    }
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(\w+)_ASAP7_75t_(L|SL)\s} $line -> cell vt]} {
            dict set used ${cell}_ASAP7_75t_$vt $cell
        }
    }
    close $channel
}

# WRAPPERS
# The kit's simulation models cover the RVT cells only. Each LVT and SLVT
# cell in use becomes a module that instantiates the RVT cell of the same
# function, so the kit's files are read where they lie.
set lines {}
dict for {name cell} $used {
    if {![dict exists $ports $cell]} {
        puts stderr "cell_flavours: the kit has no model of ${cell}_ASAP7_75t_R for $name"
        exit 1
    }
    set pins [dict get $ports $cell]
    if {![llength $pins]} {
        lappend lines "module $name;" "endmodule" ""
        continue
    }
    lappend lines "module $name ([join $pins {, }]);"
    foreach pin $pins {
        set direction [expr {$pin in [dict get $outputs ${cell}_ASAP7_75t_R] ? "output" : "input"}]
        lappend lines "  $direction $pin;"
    }
    lappend lines "  ${cell}_ASAP7_75t_R rvt ([join [lmap pin $pins {string cat . $pin ( $pin )}] {, }]);"
    lappend lines "endmodule"
    lappend lines ""
}
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel "`timescale 1ns/10ps"
puts $channel [join $lines \n]
close $channel
puts "cell_flavours: [dict size $used] LVT and SLVT cells mapped onto RVT models"

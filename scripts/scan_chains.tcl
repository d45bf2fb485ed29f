#!/usr/bin/env tclsh

if {[llength $argv] < 3} {
    puts stderr "usage: tclsh scripts/scan_chains.tcl LEVEL OUTPUT_DIR NETLIST \[BLOCK_NETLIST ...\]"
    exit 2
}
set argv [lassign $argv level output_dir]
source [file join [file dirname [info script]] netlist.tcl]

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL $text"
}

# NETLISTS
set modules {}
foreach path $argv {
    if {[catch {netlist_read $path} read]} {
        puts "FAIL $read"
        exit 1
    }
    set modules [dict merge $modules $read]
}
if {![dict exists $modules $level]} {
    puts "FAIL no module $level in [join $argv {, }]"
    exit 1
}
set kit $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set cell_outputs [netlist_cell_outputs [concat [glob $kit/asap7sc7p5t_*.v] [glob macros/*.v]]]

proc output_pins {cell} {
    global cell_outputs modules
    if {[dict exists $modules $cell]} {
        set pins {}
        dict for {port shape} [dict get $modules $cell ports] {
            if {[lindex $shape 0] eq "output"} {
                lappend pins $port
            }
        }
        return $pins
    }
    set base [regsub {_ASAP7_75t_(L|SL)$} $cell {_ASAP7_75t_R}]
    if {[dict exists $cell_outputs $base]} {
        return [dict get $cell_outputs $base]
    }
    return ""
}

# DRIVERS
proc drivers {module} {
    global modules
    set ports [dict get $modules $module ports]
    set driven {}
    dict for {name entry} [dict get $modules $module cells] {
        lassign $entry cell pins
        foreach pin [output_pins $cell] {
            if {![dict exists $pins $pin]} continue
            set index 0
            foreach bit [netlist_bits [dict get $pins $pin] $ports 1] {
                dict set driven $bit [list $name $pin $index]
                incr index
            }
        }
    }
    return $driven
}

proc pin_net {module inst pin index} {
    global modules
    set connection [dict get [lindex [dict get $modules $module cells $inst] 1] $pin]
    lindex [netlist_bits $connection [dict get $modules $module ports] 1] $index
}

proc input_bit {module net} {
    global modules
    set ports [dict get $modules $module ports]
    if {[regexp {^([^\\\[]+)\[(\d+)\]$} $net -> name bit]} {
        return [expr {[dict exists $ports $name] && [lindex [dict get $ports $name] 0] eq "input"}]
    }
    expr {[dict exists $ports $net] && [lindex [dict get $ports $net] 0] eq "input"}
}

# CHAINS
# Each chain is traced back from its scan output through buffers,
# inverters, scan flops and the chains of hardened blocks, to an input
# port. A chain records its flops and whether it inverts.
set summaries {}
proc chains_of {module} {
    global modules summaries
    if {[dict exists $summaries $module]} {
        return [dict get $summaries $module]
    }
    set driven [drivers $module]
    set assigns [dict get $modules $module assigns]
    set cells [dict get $modules $module cells]
    set chains {}
    foreach bit [netlist_bits scan_out [dict get $modules $module ports] 1] {
        set net $bit
        set flops {}
        set inverted 0
        set problem ""
        set steps 0
        while 1 {
            while {[dict exists $assigns $net]} {
                set net [dict get $assigns $net]
            }
            if {[input_bit $module $net]} break
            if {![dict exists $driven $net]} {
                set problem "net $net has no driver"
                break
            }
            lassign [dict get $driven $net] inst pin index
            set cell [lindex [dict get $cells $inst] 0]
            if {[incr steps] > 200000} {
                set problem "loop at $inst"
                break
            }
            if {[regexp {^(BUF|HB)} $cell]} {
                set net [pin_net $module $inst A 0]
            } elseif {[regexp {^(INV|CKINV)} $cell]} {
                set inverted [expr {!$inverted}]
                set net [pin_net $module $inst A 0]
            } elseif {[regexp {^SDFH} $cell]} {
                lappend flops $inst
                set inverted [expr {!$inverted}]
                set net [pin_net $module $inst SI 0]
            } elseif {[dict exists $modules $cell]} {
                set port_bits [netlist_bits $pin [dict get $modules $cell ports] 1]
                set inner [dict get [chains_of $cell] [lindex $port_bits $index]]
                if {[dict get $inner problem] ne ""} {
                    set problem "$inst: [dict get $inner problem]"
                    break
                }
                set flops [concat $flops [lmap flop [dict get $inner flops] {string cat $inst / $flop}]]
                set inverted [expr {$inverted ^ [dict get $inner inverted]}]
                regexp {^(\w+)\[} [dict get $inner source] -> port
                set source_index [lsearch -exact [netlist_bits $port [dict get $modules $cell ports] 1] [dict get $inner source]]
                set net [pin_net $module $inst $port $source_index]
            } else {
                set problem "reaches $cell $inst on pin $pin"
                break
            }
        }
        # Flops were met from the output back, so the list is reversed.
        dict set chains $bit [dict create source $net flops [lreverse $flops] inverted $inverted problem $problem]
    }
    dict set summaries $module $chains
    return $chains
}

proc scan_flops {module} {
    global modules
    set flops {}
    dict for {name entry} [dict get $modules $module cells] {
        set cell [lindex $entry 0]
        if {[regexp {^SDFH} $cell]} {
            lappend flops $name
        } elseif {[dict exists $modules $cell]} {
            foreach flop [scan_flops $cell] {
                lappend flops $name/$flop
            }
        }
    }
    return $flops
}

proc plain_flops {module} {
    global modules
    set flops {}
    dict for {name entry} [dict get $modules $module cells] {
        set cell [lindex $entry 0]
        if {[regexp {^(DFF|DLL|DHL|SDFL|ASYNC)} $cell]} {
            lappend flops $name
        } elseif {[dict exists $modules $cell]} {
            foreach flop [plain_flops $cell] {
                lappend flops $name/$flop
            }
        }
    }
    return $flops
}

file mkdir $output_dir
set table [open $output_dir/chains.mem w]
set listing [open $output_dir/chains.txt w]
set on_chain {}
set index 0
dict for {bit chain} [chains_of $level] {
    set flops [dict get $chain flops]
    set length [llength $flops]
    set expected [string map {scan_out scan_in} $bit]
    set text "chain $index ([dict get $chain source] to $bit), $length flops, [expr {[dict get $chain inverted] ? "inverting" : "not inverting"}]"
    if {[dict get $chain problem] ne ""} {
        fail "chain $index: [dict get $chain problem]"
    } elseif {[dict get $chain source] ne $expected} {
        fail "$text, starts at [dict get $chain source] and not at $expected"
    } elseif {$length == 0} {
        fail "$text, holds no flop"
    } else {
        puts "ok   $text"
    }
    foreach flop $flops {
        dict incr on_chain $flop
    }
    puts $table [format %05x [expr {([dict get $chain inverted] << 16) | $length}]]
    puts $listing "chain $index $length [dict get $chain inverted] [lindex $flops 0] [lindex $flops end]"
    incr index
}
close $table
close $listing

# SCAN PORTS
# A scan input may reach, through buffers and inverters, only the scan data
# pins of scan flops and the scan inputs of hardened blocks, and every scan
# flop's enable must come from scan_en through buffers and pairs of
# inverters. With scan_en
# held at 0, as the func mode holds it, no data then passes from a scan
# input. The func mode's multicycle paths on the slices' scan ports rest
# on this.
set load_tables {}
proc loads_of {module} {
    global modules load_tables
    if {[dict exists $load_tables $module]} {
        return [dict get $load_tables $module]
    }
    set ports [dict get $modules $module ports]
    set loads {}
    dict for {name entry} [dict get $modules $module cells] {
        lassign $entry cell pins
        set outputs [output_pins $cell]
        dict for {pin connection} $pins {
            if {$pin in $outputs} continue
            set index 0
            foreach bit [netlist_bits $connection $ports 1] {
                dict lappend loads $bit [list $name $pin $index]
                incr index
            }
        }
    }
    dict for {left right} [dict get $modules $module assigns] {
        dict lappend loads $right [list "" assign $left]
    }
    dict set load_tables $module $loads
    return $loads
}

proc scan_input_problems {module bit} {
    global modules
    set loads [loads_of $module]
    set cells [dict get $modules $module cells]
    set ports [dict get $modules $module ports]
    set problems {}
    set reached 0
    set queue [list $bit]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {![dict exists $loads $net]} continue
        foreach load [dict get $loads $net] {
            lassign $load inst pin index
            if {$inst eq ""} {
                lappend queue $index
                continue
            }
            set cell [lindex [dict get $cells $inst] 0]
            if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
                lappend queue [pin_net $module $inst Y 0]
            } elseif {[regexp {^SDFH} $cell] && $pin eq "SI"} {
                incr reached
            } elseif {[dict exists $modules $cell] && $pin eq "scan_in"} {
                set inner [lindex [netlist_bits scan_in [dict get $modules $cell ports] 1] $index]
                lassign [scan_input_problems $cell $inner] inner_reached inner_problems
                incr reached $inner_reached
                foreach problem $inner_problems {
                    lappend problems "$inst/$problem"
                }
            } else {
                lappend problems "$inst ($cell) pin $pin"
            }
        }
    }
    if {!$reached} {
        lappend problems "no scan data pin"
    }
    return [list $reached $problems]
}

proc enable_problems {module} {
    global modules
    set driven [drivers $module]
    set assigns [dict get $modules $module assigns]
    set cells [dict get $modules $module cells]
    set problems {}
    set checked 0
    dict for {name entry} $cells {
        lassign $entry cell pins
        if {[regexp {^SDFH} $cell]} {
            set pin SE
        } elseif {[dict exists $modules $cell]} {
            foreach problem [enable_problems $cell] {
                lappend problems "$name/$problem"
            }
            if {![dict exists $pins scan_en]} continue
            set pin scan_en
        } else {
            continue
        }
        incr checked
        set net [pin_net $module $name $pin 0]
        set inverted 0
        while 1 {
            while {[dict exists $assigns $net]} {
                set net [dict get $assigns $net]
            }
            if {$net eq "scan_en" || ![dict exists $driven $net]} break
            lassign [dict get $driven $net] driver
            set driver_cell [lindex [dict get $cells $driver] 0]
            if {[regexp {^(INV|CKINV)} $driver_cell]} {
                set inverted [expr {!$inverted}]
            } elseif {![regexp {^(BUF|HB)} $driver_cell]} {
                break
            }
            set net [pin_net $module $driver A 0]
        }
        if {$net ne "scan_en"} {
            lappend problems "$name pin $pin comes from $net"
        } elseif {$inverted} {
            lappend problems "$name pin $pin comes from scan_en inverted"
        }
    }
    if {!$checked} {
        lappend problems "no scan flop"
    }
    return $problems
}

set inputs [netlist_bits scan_in [dict get $modules $level ports] 1]
set bad_inputs 0
set data_pins 0
foreach bit $inputs {
    lassign [scan_input_problems $level $bit] reached problems
    incr data_pins $reached
    if {[llength $problems]} {
        incr bad_inputs
        fail "$bit reaches [lindex $problems 0][expr {[llength $problems] > 1 ? " and [expr {[llength $problems] - 1}] more" : ""}]"
    }
}
if {!$bad_inputs} {
    puts "ok   each of [llength $inputs] scan inputs reaches only scan data pins ($data_pins pins)"
}
set problems [enable_problems $level]
if {[llength $problems]} {
    fail "[llength $problems] scan enables not from scan_en, the first [lindex $problems 0]"
} else {
    puts "ok   every scan flop's enable comes from scan_en, not inverted"
}

# COVERAGE
set all [scan_flops $level]
set twice [llength [dict filter $on_chain value {[2-9]*}]]
set missing [llength [lmap flop $all {expr {[dict exists $on_chain $flop] ? [continue] : $flop}}]]
set plain [plain_flops $level]
if {$twice} {
    fail "$twice flops on more than one chain"
}
if {$missing} {
    fail "$missing of [llength $all] scan flops on no chain"
}
if {[llength $plain]} {
    fail "[llength $plain] flops without scan, the first [lindex $plain 0]"
}
if {!$twice && !$missing && ![llength $plain]} {
    puts "ok   every one of [llength $all] flops is a scan flop on exactly one chain"
}
exit [expr {$failures ? 1 : 0}]

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set platform $::env(FLOW_HOME)/platforms/asap7

# TARGETS
set targets {
    lsu_slice {
        utilization {0.49 0.59} north_only 1 top_layer M6 supply_pin_layer M6 clock_layers M5-M6
        chains {clk_core {4 4}} max_chain 1000
    }
    alnair_lsu {
        utilization {} north_only 0 top_layer M7 supply_pin_layer M9 clock_layers M6-M7
        chains {clk_core {8 100} clk_cfg {1 1}} max_chain 1000 max_channel 12.0
    }
}
set target [dict get $targets $level]

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL $text"
}
proc pass {text} {
    puts "ok   $text"
}

# INPUTS
foreach file [list $def_file flow/$level/setup.tcl build/grade/$level.layers.tcl] {
    if {![file readable $file]} {
        puts "FAIL cannot read $file"
        exit 1
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
if {$level eq "alnair_lsu"} {
    read_lef build/lsu_slice/lsu_slice.lef
}
if {[catch {read_def $def_file} message]} {
    puts "FAIL cannot read $def_file: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    puts "FAIL $def_file holds no design $level"
    exit 1
}
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    global units
    expr {$value / $units}
}

# DEF escapes brackets in instance names.
proc plain {inst} {
    string map {\\ {}} [$inst getName]
}

# A macro stands on an edge when it lies within one row of it.
proc on_south_edge {inst} {
    global core units
    expr {[[$inst getBBox] yMin] - [$core yMin] < 0.27 * $units}
}

# UTILIZATION
# Cells and macros over the core, taps and end caps left out.
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
set bounds [dict get $target utilization]
if {$bounds eq ""} {
    pass [format "utilization %.1f%% (no target)" [expr {100 * $utilization}]]
} elseif {$utilization < [lindex $bounds 0] || $utilization > [lindex $bounds 1]} {
    fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
              [expr {100 * [lindex $bounds 0]}] [expr {100 * [lindex $bounds 1]}]]
} else {
    pass [format "utilization %.1f%%" [expr {100 * $utilization}]]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [plain $inst] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [plain $inst] is not fixed"
    }
}

# The side of a macro that carries its signal pins, as placed.
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            set sum [expr {$sum + $x}]
            incr count
        }
    }
    if {!$count} {
        return none
    }
    expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}
}

# KEEP-OUTS
# No row may run under a macro or its halo, and once the cells are legal none
# may come closer than the halo. Global placement still lets cells overlap
# macros, so cells are held to the halo only after legalization.
set halo [expr {round(1.08 * $units)}]
set row_height [expr {round(0.27 * $units)}]
set legal 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ([lindex [$inst getLocation] 1] - [$core yMin]) % $row_height} {
        set legal 0
        break
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            fail "row [$row getName] runs into the keep-out of [plain $inst]"
            break
        }
    }
    if {!$legal} continue
    set intruders 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
            incr intruders
        }
    }
    if {$intruders} {
        fail "$intruders cells inside the keep-out of [plain $inst]"
    }
}
if {![llength $failures]} {
    pass "[llength $macros] macros fixed in the core, keep-outs clear ([expr {$legal ? "cells and rows" : "rows only, before legalization"}])"
}

set before [llength $failures]
if {$level eq "lsu_slice"} {
    # Two mirrored pairs on the south edge, bank 0 west, pins facing the
    # channel inside each pair.
    set rams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
    if {[llength $rams] != 4} {
        fail "expected 4 SRAMs, found [llength $rams]"
    } else {
        foreach inst $rams expected {west east west east} bank {0 0 1 1} orient {MY R0 MY R0} {
            if {![on_south_edge $inst]} {
                fail "[plain $inst] is not on the south edge"
            }
            if {![string match "g_bank\\\[$bank\\\]*" [plain $inst]]} {
                fail "[plain $inst] stands where bank $bank belongs"
            }
            if {[$inst getOrient] ne $orient} {
                fail "[plain $inst] is [$inst getOrient], not $orient"
            }
            set side [pin_side $inst]
            if {($expected eq "west" && $side ne "east") || ($expected eq "east" && $side ne "west")} {
                fail "[plain $inst] has its pins on the $side side, away from its channel"
            }
        }
        if {[llength $failures] == $before} {
            pass "SRAM pairs: [join [lmap inst $rams {format %s:%s [plain $inst] [$inst getOrient]}] {, }]"
        }
    }
} else {
    # Slices in a row on the south edge, slice 0 west, narrow channels.
    set slices {}
    for {set slice 0} {$slice < 4} {incr slice} {
        set inst [$block findInst u_slice$slice]
        if {$inst eq "NULL"} {
            fail "no instance u_slice$slice"
            continue
        }
        lappend slices $inst
        if {![on_south_edge $inst]} {
            fail "u_slice$slice is not on the south edge"
        }
        if {[$inst getOrient] ne "R0"} {
            fail "u_slice$slice is [$inst getOrient], not R0"
        }
    }
    # The channels between slices hold wires only.
    foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
        set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        if {$channel < 0 || $channel > [dict get $target max_channel]} {
            fail [format "channel of %.2f um between %s and %s" $channel [$left getName] [$right getName]]
        }
        set x0 [[$left getBBox] xMax]
        set x1 [[$right getBBox] xMin]
        set y1 [[$left getBBox] yMax]
        set inside 0
        foreach other [$block getInsts] {
            if {[[$other getMaster] isBlock] || [string match TAPCELL* [[$other getMaster] getName]]} continue
            set box [$other getBBox]
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1} {
                incr inside
            }
        }
        if {$inside} {
            fail "$inside cells in the channel between [$left getName] and [$right getName]"
        }
    }
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
        if {[[$inst getBBox] xMin] < [[[lindex $slices end] getBBox] xMax]} {
            fail "[plain $inst] is not at the east end"
        }
        if {[$inst getOrient] ne "R0" || [pin_side $inst] ne "west"} {
            fail "[plain $inst] does not face west"
        }
    }
    if {[llength $failures] == $before} {
        pass "slices in a row, channels and register files"
    }
}

# PIN SIDES
proc port_side {bterm} {
    global die
    set side ""
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box yMax] == [$die yMax]} {
            set side north
        } elseif {[$box xMin] == [$die xMin]} {
            set side west
        } elseif {[$box yMin] == [$die yMin]} {
            set side south
        } elseif {[$box xMax] == [$die xMax]} {
            set side east
        }
    }
    return $side
}
set misplaced 0
set north {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [port_side $bterm]
    if {[dict get $target north_only] || [regexp {^(slot|fab_)} $name]} {
        set wanted north
    } else {
        set wanted west
    }
    if {$side ne $wanted} {
        incr misplaced
        if {$misplaced <= 10} {
            fail "port $name is on the '$side' edge, not $wanted"
        }
    }
    if {$side eq "north"} {
        lappend north [list [[lindex [$bterm getBPins] 0] getBBox] $name]
    }
}
if {!$misplaced} {
    pass "[llength [$block getBTerms]] ports on their edges"
}
if {$level eq "alnair_lsu"} {
    # Slots 0 to 3 west to east, then the fabric; bits ascending.
    set order {slot0_ slot1_ slot2_ slot3_ fab_in_ fab_out_}
    set before [llength $failures]
    set last_rank -1
    set last_x -1
    set last_bit {}
    foreach entry [lsort -integer -index 0 [lmap entry $north {list [[lindex $entry 0] xMin] [lindex $entry 1]}]] {
        lassign $entry x name
        set rank [lsearch -glob $order [regsub {^(slot\d_|fab_in_|fab_out_).*} $name {\1}]]
        if {$rank < $last_rank} {
            fail "north pin $name stands east of a later interface"
            break
        }
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit] && [dict exists $last_bit $bus] && $bit < [dict get $last_bit $bus]} {
            fail "bits of $bus descend at $name"
            break
        }
        if {[info exists bus]} {
            dict set last_bit $bus $bit
            unset bus
        }
        set last_rank $rank
    }
    if {[llength $failures] == $before} {
        pass "north pins in the DSP core's order"
    }
}

# SCAN CHAINS
proc clock_root {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
}

# The next scan flop from a net, through any buffers or inverters that
# placement put on the way, or the scan output port.
proc next_on_chain {net} {
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $cell]} {
                return [list flop $inst]
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $cell]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
    }
    return {}
}

set on_chain {}
set chain_counts {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set name [$bterm getName]
    set net [$bterm getNet]
    set flops {}
    set ends ""
    while {$net ne "NULL"} {
        lassign [next_on_chain $net] kind next
        if {$kind ne "flop"} {
            set ends $next
            break
        }
        if {[dict exists $on_chain [$next getName]]} {
            fail "scan path from $name loops at [plain $next]"
            break
        }
        dict set on_chain [$next getName] 1
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    if {![llength $flops]} continue
    if {$ends ne [string map {scan_in scan_out} $name]} {
        fail "chain from $name ends at '$ends'"
    }
    set clocks [lsort -unique [lmap inst $flops {clock_root [$inst findITerm CLK]}]]
    if {[llength $clocks] != 1} {
        fail "chain from $name mixes clocks: $clocks"
        continue
    }
    if {[llength $flops] > [dict get $target max_chain]} {
        fail "chain from $name holds [llength $flops] flops, over [dict get $target max_chain]"
    }
    if {[string match *first_stage* [plain [lindex $flops end]]]} {
        fail "chain from $name ends on the synchronizer stage [plain [lindex $flops end]]"
    }
    dict lappend chain_counts [lindex $clocks 0] [llength $flops]
}
set loose 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        incr loose
    }
    if {[regexp {^DFF|^DLL|^DHL} [[$inst getMaster] getName]]} {
        fail "[plain $inst] is not a scan flop"
    }
}
if {$loose} {
    fail "$loose scan flops on no chain"
}
dict for {clock bounds} [dict get $target chains] {
    set lengths [expr {[dict exists $chain_counts $clock] ? [dict get $chain_counts $clock] : {}}]
    lassign $bounds least most
    if {[llength $lengths] < $least || [llength $lengths] > $most} {
        fail "[llength $lengths] chains on $clock, expected $least to $most"
    } else {
        pass "$clock: [llength $lengths] chains of [join $lengths {, }] flops"
    }
}

# CLOCK GATES
# Every gate's test enable comes from scan_en, through buffers at most, so
# that shift mode opens it.
proc from_scan_en {net} {
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {!$inverted && [$bterm getName] eq "scan_en"}]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[regexp {^INV} $cell]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $cell]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
set gates 0
set stray 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set net [[$inst findITerm SE] getNet]
    if {![from_scan_en $net]} {
        incr stray
        if {$stray <= 10} {
            fail "SE of clock gate [plain $inst] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not scan_en"
        }
    }
}
if {$stray > 10} {
    fail "$stray clock gates in all with SE off scan_en"
} elseif {!$stray} {
    pass "$gates clock gates with SE on scan_en"
}

# ROUTING LAYERS
# The flow's settings and the supply pins in the layout.
proc layer_number {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}
set platform $::env(FLOW_HOME)/platforms/asap7
set corner slow
source flow/$level/setup.tcl
source build/grade/$level.layers.tcl
lassign [split $signal_layers -] low high
if {[layer_number $high] > [layer_number [dict get $target top_layer]]} {
    fail "signal routing up to $high, above [dict get $target top_layer]"
} else {
    pass "signal routing $signal_layers"
}
if {$grade_clock_layers ne [dict get $target clock_layers]} {
    fail "clock trunk layers $grade_clock_layers, not [dict get $target clock_layers]"
} else {
    pass "clock trunks on $grade_clock_layers"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[layer_number [[$box getTechLayer] getName]] > [layer_number [dict get $target top_layer]]} {
                    fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set layers [lsort -unique [lmap pin [$bterm getBPins] {[[lindex [$pin getBoxes] 0] getTechLayer] getName}]]
    if {$layers ne [dict get $target supply_pin_layer]} {
        fail "supply [$bterm getName] has pins on $layers, not [dict get $target supply_pin_layer]"
    } else {
        pass "supply [$bterm getName] pins on $layers"
    }
}

if {[llength $failures]} {
    puts "check_floorplan $level: [llength $failures] failed"
    exit 1
}
puts "check_floorplan $level: all passed"

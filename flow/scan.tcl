# Every DFFHQN becomes the SDFH of the same size and Vt, with its scan enable
# on scan_en. SDFH has only QN, so a chain inverts at every flop, which the
# shift test allows for.
proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block scan_en]
        [$block findBTerm scan_en] connect $enable
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} continue
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
            if {[string match DFF* [$master getName]] || [string match DLL* [$master getName]]} {
                error "no scan twin for [$inst getName] ([$master getName])"
            }
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The input port behind a net, through buffers and pairs of inverters, or an
# empty string where logic, a tie cell or nothing drives it.
proc driving_port {net} {
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "" : [$bterm getName]}]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[regexp {^INV} $cell]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $cell]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# The constant behind a net, through buffers and inverters, or an empty
# string where anything else drives it.
proc tied_value {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match TIELO* $cell]} {
            return [expr {$inverted ? 1 : 0}]
        } elseif {[string match TIEHI* $cell]} {
            return [expr {$inverted ? 0 : 1}]
        } elseif {[regexp {^INV} $cell]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $cell]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Removes a tie, buffer or inverter whose output no longer drives anything,
# and so on up its input.
proc remove_unloaded {net} {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        return
    }
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return
        }
        set inst [$driver getInst]
        if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return
        }
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Synthesis ties the SE pin of the clock gates that it adds, at times through
# a buffer. Each such pin moves onto scan_en, as the RTL's own gates are, so
# that shift mode opens every gate. Any other SE source stops the run.
proc scan_enable_gates {} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set gates 0
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        incr gates
        set pin [$inst findITerm SE]
        set net [$pin getNet]
        if {$net ne "NULL" && [driving_port $net] eq "scan_en"} continue
        if {$net ne "NULL"} {
            if {[tied_value $net] ne "0"} {
                error "scan: SE of clock gate [$inst getName] is on [$net getName], neither scan_en nor tied low"
            }
            $pin disconnect
            remove_unloaded $net
        }
        $pin connect $enable
        incr moved
    }
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
            error "scan: SE of clock gate [$inst getName] is not on scan_en"
        }
    }
    puts "scan: $gates clock gates, $moved moved from a tie onto scan_en"
}

# The clock port behind a flop, through clock gates and buffers.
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
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
}

# Chains of one clock each, stitched in placement order. The flops of a clock
# are cut into strips that run away from the edge with the scan ports, one
# strip a chain. Each chain runs out from the edge along one half of its strip
# and back along the other, so both of its ends lie near its ports. A flop
# that matches avoid_last never ends a chain.
proc scan_stitch {clock ports edge avoid_last {band 5.4}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_root [$inst findITerm CLK]] ne $clock} continue
        lassign [$inst getLocation] x y
        if {$edge eq "north"} {
            lappend flops [list $x [expr {[$die yMax] - $y}] $inst]
        } else {
            lappend flops [list $y [expr {$x - [$die xMin]}] $inst]
        }
    }
    set total [llength $flops]
    if {$total == 0} {
        error "scan: no flops on clock $clock"
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $ports]
    set first 0
    set lengths {}
    foreach pair $ports {
        lassign $pair scan_in scan_out
        set last [expr {($total * ([llength $lengths] + 1)) / $count - 1}]
        set strip [lrange $flops $first $last]
        set first [expr {$last + 1}]
        set middle [expr {[llength $strip] / 2}]
        set chain [concat [serpentine [lrange $strip 0 [expr {$middle - 1}]] $band $units increasing] \
                          [serpentine [lrange $strip $middle end] $band $units decreasing]]
        set tail [lindex $chain end]
        foreach pattern $avoid_last {
            if {[string match $pattern [$tail getName]]} {
                set chain [linsert [lrange $chain 0 end-1] end-1 $tail]
                break
            }
        }
        stitch_chain $chain $scan_in $scan_out
        lappend lengths [llength $chain]
    }
    puts "scan: clock $clock, [llength $lengths] chains of [join $lengths {, }] flops"
    return $lengths
}

# Flops of a half strip in bands across its depth, alternating direction
# within each band, going away from the edge or towards it.
proc serpentine {flops band units direction} {
    set keyed {}
    foreach entry $flops {
        lassign $entry along depth inst
        set row [expr {int($depth / ($band * $units))}]
        lappend keyed [list $row [expr {$row % 2 ? -$along : $along}] $inst]
    }
    set order [expr {$direction eq "increasing" ? "-increasing" : "-decreasing"}]
    lmap entry [lsort -integer $order -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc stitch_chain {chain scan_in scan_out} {
    set block [ord::get_db_block]
    set in_term [$block findBTerm $scan_in]
    set out_term [$block findBTerm $scan_out]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        error "scan: no port $scan_in or $scan_out"
    }

    # The RTL drives scan outputs with a constant, at times through a buffer;
    # the last flop takes over and the constant's cells go.
    set old_net [$out_term getNet]
    $out_term disconnect
    if {$old_net ne "NULL"} {
        remove_unloaded $old_net
    }

    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $scan_in]
        $in_term connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $net
        }
    }
    $out_term connect $net
}

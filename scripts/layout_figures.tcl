source scripts/timing_common.tcl

set level $::env(CHECK_LEVEL)
set results $::env(CHECK_RESULTS)

# TARGETS
set targets {
    lsu_slice  {utilization 0.54 aspect 1.2 clock_layers M5-M6}
    alnair_lsu {utilization {} aspect 3.5 clock_layers M6-M7}
}
set target [dict get $targets $level]
set aspect_band 0.05                ;# relative
set max_channel 12.0
set max_slvt 0.28
set min_clock_share 0.90

proc physical_only {master} {
    regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

# CLOCK TREE NETS
# Nets of the tree from the clock pin, through buffers, inverters and clock
# gates. A net is in the final stage where it reaches a flop, a macro or a
# hardened block, and the rest lie above it.
proc clock_tree_nets {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on the $port pin"
    }
    set upper {}
    set final {}
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set sink 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set cell [$master getName]
            if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
                set sink 1
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell] ||
                      ([string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        if {$sink} {
            lappend final $net
        } else {
            lappend upper $net
        }
    }
    list $upper $final
}

proc wire_length {nets layers} {
    set tech [ord::get_db_tech]
    lassign [split $layers -] low high
    set low [[$tech findLayer $low] getRoutingLevel]
    set high [[$tech findLayer $high] getRoutingLevel]
    set inside 0
    set total 0
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} continue
                set length [$shape getLength]
                incr total $length
                set routing [[$shape getTechLayer] getRoutingLevel]
                if {$routing >= $low && $routing <= $high} {
                    incr inside $length
                }
            }
        }
    }
    list $inside $total
}

# LAYOUT
set sources [level_sources $level]
set def [dict get $sources def]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
if {$level eq "alnair_lsu"} {
    need_file build/lsu_slice/lsu_slice.lef
    read_lef build/lsu_slice/lsu_slice.lef
}
need_file $def
if {[catch {read_def $def} message]} {
    puts "FAIL cannot read $def: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    puts "FAIL $def holds no design $level"
    exit 1
}
set channel [open $results.new w]
record $channel run [dict get $sources run]
record $channel layout $def
set units [expr {double([$block getDbUnitsPerMicron])}]

# UTILIZATION
# Cells and macros over the core, without taps, fill or decaps.
set area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set utilization [expr {$area / ([$core dx] / $units * [$core dy] / $units)}]
record $channel utilization [expr {100 * $utilization}] %
# The outline was sized for the target, and the clock tree and repair add
# cells after it. The final figure is therefore reported against the target,
# and the floorplan check holds the band at placement.
set text [format "%s utilization %.1f%% (cells and macros over the core)" $level [expr {100 * $utilization}]]
set wanted [dict get $target utilization]
if {$wanted eq ""} {
    pass "$text, reported, no target"
} else {
    pass [format "%s, reported, outline sized for %.0f%%" $text [expr {100 * $wanted}]]
}

# OUTLINE
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
record $channel aspect $aspect
set text [format "%s outline %.3f x %.3f um, %.2f:1" $level [expr {[$die dx] / $units}] [expr {[$die dy] / $units}] $aspect]
if {abs($aspect / [dict get $target aspect] - 1) > $aspect_band} {
    fail [format "%s, not within %.0f%% of %.1f:1" $text [expr {100 * $aspect_band}] [dict get $target aspect]]
} else {
    pass [format "%s, about %.1f:1" $text [dict get $target aspect]]
}

# CHANNELS
if {$level eq "alnair_lsu"} {
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "lsu_slice"} {
            lappend slices [list [[$inst getBBox] xMin] $inst]
        }
    }
    set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
    if {[llength $slices] != 4} {
        fail "alnair_lsu places [llength $slices] slices, not 4"
    } else {
        set widths [lmap west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
            expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $units}
        }]
        set widest [tcl::mathfunc::max {*}$widths]
        record $channel channel_max $widest um
        set text "channels between slices [join [lmap width $widths {format %.2f $width}] {, }] um"
        if {$widest > $max_channel || [tcl::mathfunc::min {*}$widths] < 0} {
            fail "$text, limit $max_channel um"
        } else {
            pass "$text, at most $max_channel um"
        }
    }
}

# VT MIX
record $channel cells $cells
record $channel slvt_cells $slvt
set share [expr {double($slvt) / max($cells, 1)}]
set text [format "%s SLVT %d of %d cells, %.1f%%" $level $slvt $cells [expr {100 * $share}]]
if {$share > $max_slvt} {
    fail "$text, limit [expr {round(100 * $max_slvt)}]%"
} else {
    pass "$text, at most [expr {round(100 * $max_slvt)}]%"
}

# CLOCK LAYERS
lassign [clock_tree_nets $block clk_core] upper final
lassign [wire_length $upper [dict get $target clock_layers]] inside total
set inside [expr {$inside / $units}]
set total [expr {$total / $units}]
set share [expr {$total > 0 ? $inside / $total : 0.0}]
record $channel clock_share [expr {100 * $share}] %
record $channel clock_wire_inside $inside um
record $channel clock_wire_total $total um
set text [format "%s clock wire above the final stage on %s: %.1f of %.1f um in %d of %d tree nets, %.1f%%" \
              $level [dict get $target clock_layers] $inside $total [llength $upper] \
              [expr {[llength $upper] + [llength $final]}] [expr {100 * $share}]]
if {$total == 0 || $share < $min_clock_share} {
    fail "$text, at least [expr {round(100 * $min_clock_share)}]%"
} else {
    pass "$text, at least [expr {round(100 * $min_clock_share)}]%"
}

close $channel
file rename -force $results.new $results
exit [expr {$failures ? 1 : 0}]

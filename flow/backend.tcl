# SCENES
# From the clock tree on, a stage times four scenes in one session, each mode
# at SS for setup and at FF for hold. Each scene reads the constraints on its
# own, so that the grade file applies the derates of its corner.
set scenes {
    func_slow   {mode func  corner slow}
    func_fast   {mode func  corner fast}
    shift_slow  {mode shift corner slow}
    shift_fast  {mode shift corner fast}
}

proc cell_libraries {code} {
    global platform
    set files {}
    foreach vt {R L SL} {
        set kind ${vt}VT_$code
        foreach name [list INVBUF_${kind}_nldm_220122.lib.gz AO_${kind}_nldm_211120.lib.gz \
                          OA_${kind}_nldm_211120.lib.gz SIMPLE_${kind}_nldm_211120.lib.gz \
                          SEQ_${kind}_nldm_220123.lib] {
            lappend files $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    return $files
}

proc library_names {} {
    lmap lib [get_libs *] {get_name $lib}
}

proc read_scene_constraints {} {
    global scenes sdc_file
    dict for {scene settings} $scenes {
        set mode_name [dict get $settings mode]
        set sdc [string map [list .func.sdc .$mode_name.sdc] $sdc_file]
        set ::env(SIGNOFF_ROLE) [dict get $settings corner]
        read_sdc -mode $scene $sdc
    }
    unset ::env(SIGNOFF_ROLE)
}

proc load_scenes {stage} {
    global platform build_dir level_libs scenes

    # The shared loader reads the LEFs, the bars and the slow libraries.
    read_libraries
    set slow_libraries [library_names]

    foreach file [cell_libraries FF] {
        read_liberty $file
    }
    foreach lib $level_libs {
        set fast_lib [string map {_slow.lib _fast.lib} $lib]
        if {$fast_lib ne $lib} {
            read_liberty $fast_lib
        }
    }
    set fast_libraries {}
    foreach name [library_names] {
        if {$name ni $slow_libraries || ![regexp {_(SS|slow)} $name]} {
            lappend fast_libraries $name
        }
    }

    # Scenes stand before their constraints are read, because port budgets
    # behind a built tree are timed while the constraints are read.
    read_db $build_dir/$stage.odb
    dict for {scene settings} $scenes {
        set libraries [expr {[dict get $settings corner] eq "slow" ? $slow_libraries : $fast_libraries}]
        set_mode $scene
        define_scene $scene -mode $scene -liberty $libraries
    }
    read_scene_constraints
    source $platform/setRC.tcl
}

# Port budgets follow the built tree, so the constraints are read again once
# it stands.
proc reread_constraints {} {
    set ::clock_tree_built 1
    read_scene_constraints
}

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which arrives well
# before the registers. Their clock pins come off the clock before the tree
# and go onto the nearest register leaf after it.
proc detach_macro_clocks {clock_port masters} {
    set block [ord::get_db_block]
    set detached {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm getIoType] ne "INPUT"} continue
            if {[clock_root $iterm] ne $clock_port} continue
            lappend detached $iterm
            $iterm disconnect
        }
    }
    puts "clock: [llength $detached] macro clock pins taken off $clock_port"
    return $detached
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock port behind a net through buffers alone, or an empty string where
# a gate, an odd count of inverters or anything else lies between.
proc ungated_root {net} {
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
        if {[regexp {^(INV|CKINV)} $cell]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $cell]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Ungated nets of the tree that drive register clock pins and nothing else.
proc register_leaves {clock_port} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [$block getNets] {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} continue
        set sinks 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                set sinks 0
                break
            }
            incr sinks
        }
        if {$sinks > 0 && [ungated_root $net] eq $clock_port} {
            lappend leaves [list $net $driver $sinks]
        }
    }
    return $leaves
}

# Each macro gets a clock buffer of its own beside its pins, fed from the
# tree near the nearest register leaf, so that the macro arrives with the
# registers. A macro clock pin loads as much as fifty flops, which no leaf can
# take on. A far macro is reached through repeaters every 40 um, and is fed
# one level higher up the tree for each repeater, which makes up for their
# delay, and a further lead of levels where the caller asks. A leaf whose
# upper net already feeds a macro is passed over, but two macros can still
# come to share a feeding net higher up.
proc attach_macro_clocks {pins clock_port buffer repeater {lead 0}} {
    set leaves [register_leaves $clock_port]
    if {![llength $leaves]} {
        error "clock: no register leaf to hang the macro clock pins on"
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {40.0 * $units}]
    set macros {}
    foreach iterm $pins {
        dict lappend macros [$iterm getInst] $iterm
    }
    set used {}
    dict for {inst iterms} $macros {
        lassign [iterm_center [lindex $iterms 0]] x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf net driver sinks
            set upper [[[$driver getInst] findITerm A] getNet]
            if {$upper in $used} continue
            lassign [iterm_center $driver] driver_x driver_y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
        lassign [iterm_center $best] start_x start_y
        set repeaters [expr {int($best_distance / $reach)}]

        set feed [[[$best getInst] findITerm A] getNet]
        for {set level 0} {$level < $repeaters + $lead} {incr level} {
            set driver [net_driver $feed]
            if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
            set feed [[[$driver getInst] findITerm A] getNet]
        }
        lappend used $feed
        foreach iterm $iterms {
            $iterm connect $feed
        }

        # Buffers from the macro back towards the leaf, each driving the
        # stretch of wire behind it.
        set loads [lmap iterm $iterms {
            get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"
        }]
        set base [string map {\\ "" [ _ ] _ . _} [$inst getName]]_clock
        for {set step 0} {$step <= $repeaters} {incr step} {
            set share [expr {$repeaters > 0 ? double($step) / $repeaters : 0.0}]
            set location [list [expr {($x + ($start_x - $x) * $share) / $units}] \
                              [expr {($y + ($start_y - $y) * $share) / $units}]]
            set cell [expr {$step == 0 ? $buffer : $repeater}]
            set new [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
                         -buffer_name ${base}$step -net_name ${base}$step]
            set loads [get_pins -of_objects $new -filter "direction == input"]
        }
        puts [format "clock: %s fed from %s, %.1f um away, %d repeaters" [$inst getName] [$feed getName] \
                  [expr {double($best_distance) / $units}] $repeaters]
    }
}

# A macro's repeater chain hangs on a net higher up the tree, whose buffer
# may stand far from the chain's first repeater. Where it does, a buffer
# beside that tree buffer takes the long wire, which the tree buffer, often
# a small one with other loads, drove too slowly for the clock slew limit.
# Returns the number of buffers added.
proc tap_macro_clocks {master buffer reach} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set taps 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set base [string map {\\ "" [ _ ] _ . _} [$inst getName]]_clock
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
            set driver [net_driver [$iterm getNet]]
            if {$driver eq "" || ![string match ${base}* [[$driver getInst] getName]]} continue
            # Up the chain to its first repeater.
            set first [$driver getInst]
            while 1 {
                set above [net_driver [[$first findITerm A] getNet]]
                if {$above eq "" || ![string match ${base}* [[$above getInst] getName]]} break
                set first [$above getInst]
            }
            if {[string match ${base}tap* [$first getName]] || $above eq ""} break
            lassign [iterm_center [$first findITerm A]] first_x first_y
            lassign [iterm_center $above] feed_x feed_y
            if {abs($feed_x - $first_x) + abs($feed_y - $first_y) > $reach * $units} {
                set load [get_pins [$first getName]/A]
                insert_buffer -buffer_cell $buffer -load_pins $load \
                    -location [list [expr {double($feed_x) / $units}] [expr {double($feed_y) / $units}]] \
                    -buffer_name ${base}tap -net_name ${base}tap
                puts [format "clock: %s gets a buffer beside %s, %.1f um from its chain" [$inst getName] \
                          [[$above getInst] getName] \
                          [expr {double(abs($feed_x - $first_x) + abs($feed_y - $first_y)) / $units}]]
                incr taps
            }
            break
        }
    }
    return $taps
}

# BARE CLOCK NETS
# The tree builder leaves a clock gate that drives only a few registers with
# no buffer below it. Such a net gets one buffer, so that every register
# hangs on a tree. The buffer also brings these registers, which the tree
# builder sets early, back to the mean arrival.
proc mend_bare_clocks {buffer} {
    set block [ord::get_db_block]
    set mended 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set registers 0
        foreach iterm [$net getITerms] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$registers == 0} continue
        set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]_leaf
        insert_buffer -buffer_cell $buffer -net [get_full_name [sta::db_net_to_sta $net]] \
            -buffer_name $name -net_name $name
        incr mended
    }
    puts "clock: $mended clock gates had registers straight on their output"
    return $mended
}

# CLOCK LAYERS
# Share of the routed clock wire above the final stage that lies on the
# allowed layers. A net of the clock network is above the final stage when it
# reaches no register or macro clock pin.
proc clock_net {net clock_port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $clock_port} {
            return 1
        }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        return 0
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
        set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        set input [$inst findITerm A]
    } else {
        return 0
    }
    expr {[clock_root $input] eq $clock_port}
}

proc final_stage {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match SDFH* [$master getName]]} {
            return 1
        }
    }
    return 0
}

proc upper_clock_nets {clock_port} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[clock_net $net $clock_port] && ![final_stage $net]} {
            lappend nets $net
        }
    }
    return $nets
}

proc clock_layer_share {layers clock_ports} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    lassign [split $layers -] low high
    set low_level [[$tech findLayer $low] getRoutingLevel]
    set high_level [[$tech findLayer $high] getRoutingLevel]
    set inside 0
    set total 0
    set shape [odb::dbShape]
    foreach net [concat {*}[lmap port $clock_ports {upper_clock_nets $port}]] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set length [expr {max([$shape getDX], [$shape getDY])}]
            set total [expr {$total + $length}]
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level >= $low_level && $level <= $high_level} {
                set inside [expr {$inside + $length}]
            }
        }
    }
    set units [$block getDbUnitsPerMicron]
    list [expr {double($inside) / $units}] [expr {double($total) / $units}]
}

# REPORTS
# Worst and total negative slack of a scene, in ps.
proc scene_slack {scene side} {
    set object [sta::find_scene $scene]
    list [expr {[sta::worst_slack_scene $object $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $object $side] * 1e12}]
}

proc report_backend {prefix} {
    global scenes clock_ports
    set lines {}
    foreach {scene side} {func_slow max func_fast min func_slow min shift_fast min shift_slow min func_fast max} {
        lassign [scene_slack $scene $side] slack total
        lappend lines [format "%-11s %-5s worst %7.1f ps  total %9.1f ps" $scene \
                           [expr {$side eq "max" ? "setup" : "hold"}] $slack $total]
    }
    with_output_to_variable skew {report_clock_skew -scenes func_slow -digits 1}
    with_output_to_variable hold_skew {report_clock_skew -hold -scenes func_fast -digits 1}
    with_output_to_variable latency {report_clock_latency -scenes func_slow -digits 1}
    with_output_to_variable area {report_design_area}
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes func_slow}
    set cells 0
    set cell_area 0.0
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] && ![$master isBlock]} {
            incr cells
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
        }
    }
    lappend lines [format "cells %d, %.0f um2 (no taps, fillers or macros)" $cells $cell_area] \
        [string trim $area] [vt_mix] \
        "limit violations at SS: [limit_violations]" \
        "ports without a buffer: [llength [bare_ports $clock_ports]]" \
        [string trim $skew] [string trim $hold_skew] [string trim $latency] [string trim $limits]

    report_checks -path_delay max -scenes func_slow -group_path_count 10 \
        -fields {slew capacitance fanout} -digits 1 > $prefix.timing.rpt
    report_checks -path_delay min -scenes func_fast -group_path_count 10 \
        -fields {slew capacitance fanout} -digits 1 >> $prefix.timing.rpt
    report_checks -path_delay min -scenes shift_fast -group_path_count 5 -digits 1 >> $prefix.timing.rpt
    report_checks -path_delay max -scenes func_slow -format end -group_path_count 50 -digits 1 >> $prefix.timing.rpt

    set channel [open $prefix.summary.rpt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# ROUTING
# Detailed routing starts only from a global route whose setup slack is near
# the target, because repair on detailed routes is slow and moves wires.
proc route_gate {scene limit} {
    lassign [scene_slack $scene max] slack total
    if {$slack < -$limit} {
        error [format "setup misses by %.1f ps on global routes, more than the %d ps that routing may recover" \
                   [expr {-$slack}] $limit]
    }
}

# The congestion report is written only where the global route overflows,
# and the stage stops then, before any repair.
proc stop_on_overflow {report} {
    if {![file exists $report]} {
        puts "global route: no overflow"
        return
    }
    set channel [open $report]
    set edges [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    error "global route overflows on $edges gcell edges, see $report"
}

# A route with violations is kept under another name for a look, and the
# stage stops, so that the next stage never starts from it.
proc stop_on_route_violations {prefix} {
    set count 0
    if {[file exists $prefix.drc.rpt]} {
        set channel [open $prefix.drc.rpt]
        set count [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    puts "routing: $count violations left"
    if {$count > 0} {
        write_db $prefix.failed.odb
        write_def $prefix.failed.def
        error "routing left $count violations, see $prefix.drc.rpt"
    }
}

proc extract_routed {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

proc report_clock_layers {layers prefix clock_ports} {
    lassign [clock_layer_share $layers $clock_ports] inside total
    set line [format "clock wire above the final stage: %.1f of %.1f um on %s (%.1f%%)" \
                  $inside $total $layers [expr {$total > 0 ? 100.0 * $inside / $total : 0.0}]]
    set channel [open $prefix.summary.rpt a]
    puts $channel $line
    close $channel
    puts $line
}

# ECO
# Wires of the nets whose pins an ECO changed or moved are taken out before
# the incremental route, so that the router draws them anew.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    lsort $pins
}

proc routed_net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        dict set pins [$net getName] [net_pins $net]
    }
    return $pins
}

proc destroy_changed_wires {before} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    puts "eco: wires of $count changed nets taken out"
}

# What the ECO closes: setup at SS, hold in every scene, the slew, load and
# fanout limits at SS and a buffer at every port.
proc limit_violations {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes func_slow}
    regexp -all {VIOLATED} $text
}

proc timing_met {clock_ports} {
    global scenes
    set met [expr {[lindex [scene_slack func_slow max] 0] >= 0 && [limit_violations] == 0
                   && [llength [bare_ports $clock_ports]] == 0}]
    foreach scene [dict keys $scenes] {
        if {[lindex [scene_slack $scene min] 0] < 0} {
            set met 0
        }
    }
    return $met
}

# PORT BUFFERS
# Every switching port meets buffers alone, so that the outside sees the
# load and drive of one known cell. An input that reaches logic straight gets
# a buffer beside its pin.
proc bare_ports {clock_ports} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend bare $bterm
                break
            }
        }
    }
    return $bare
}

proc buffer_bare_ports {buffer clock_ports} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    foreach bterm [bare_ports $clock_ports] {
        set box [$bterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                          [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
        set name [string map {\\ "" [ _ ] _} [$bterm getName]]_port
        if {[$bterm getIoType] eq "INPUT"} {
            insert_buffer -buffer_cell $buffer -net [get_full_name [sta::db_net_to_sta [$bterm getNet]]] \
                -location $location -buffer_name $name -net_name $name
        } else {
            insert_buffer -buffer_cell $buffer -load_pins [get_ports [$bterm getName]] \
                -location $location -buffer_name $name -net_name $name
        }
    }
    puts "ports: [llength [bare_ports $clock_ports]] without a buffer left"
}

# CONSTANT INPUTS
# The scan enable is held constant in every mode, and the timer gives the
# nets behind a constant no slew, so repair leaves them as they are. Sign-off
# checks their slew all the same. Their limits are repaired once with the
# constant lifted, and the constraints are read again after it.
proc lift_constants {ports} {
    global scenes
    foreach scene [dict keys $scenes] {
        set_mode $scene
        unset_case_analysis [get_ports $ports]
    }
}

proc repair_constant_nets {ports} {
    lift_constants $ports
    repair_design -slew_margin 10
    read_scene_constraints
}

proc constant_net_violations {ports} {
    lift_constants $ports
    set count [limit_violations]
    read_scene_constraints
    return $count
}

# MACRO VIEWS
# A macro whose view leaves a layer open between its edge pins and its own
# supply strips gets that layer closed over the whole cell, as the SRAM's
# view already has it. The pins stay open.
proc close_macro_layer {master_name layer_name} {
    set master [[ord::get_db] findMaster $master_name]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbBox_create $master $layer 0 0 [$master getWidth] [$master getHeight]
}

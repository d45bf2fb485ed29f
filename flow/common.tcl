set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set build_dir build/$level
set grade_dir build/grade

# Every stage works at the slow corner. Only the slice's timing views are
# also written at the typical and fast ones.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set corner_code [dict get {slow SS typical TT fast FF} $corner]

# Libraries of the three Vt flavours at the session's corner, the kit's
# macros and any hardened blocks the level instantiates.
proc read_libraries {} {
    global platform level_lefs level_libs corner_code
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $level_lefs {
        read_lef $lef
    }
    foreach vt {R L SL} {
        set kind ${vt}VT_$corner_code
        foreach name [list INVBUF_${kind}_nldm_220122.lib.gz AO_${kind}_nldm_211120.lib.gz \
                          OA_${kind}_nldm_211120.lib.gz SIMPLE_${kind}_nldm_211120.lib.gz \
                          SEQ_${kind}_nldm_220123.lib] {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    foreach lib $level_libs {
        read_liberty $lib
    }

    # The kit's own bars, and DFFHQx4, whose only scan twin would invert it.
    # Clock gates keep the sizes that the RTL and synthesis give them.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
}

proc read_constraints {} {
    global platform sdc_file
    read_sdc $sdc_file
    source $platform/setRC.tcl
}

proc load_netlist {netlist} {
    global design
    read_libraries
    read_verilog $netlist
    link_design $design
    read_constraints
}

proc load_stage {stage} {
    global build_dir
    read_libraries
    read_db $build_dir/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    write_verilog $build_dir/$stage.v
}

# Tool-specific steps live outside the flow; a stage runs them by name.
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

# Cell area as it will be after the scan swap, plus the macros, in um2.
proc planned_area {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
            set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
    }
    return $area
}

proc snap {value step} {
    expr {round(ceil($value / $step - 1e-9)) * $step}
}

# CHECKS
# Each stops the run with an error naming what failed.

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach other $placed {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                error "macros $name and $other_name overlap"
            }
        }
        lappend placed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Before legal placement the cells are not on the rails yet, so only the grid
# itself is checked.
proc check_supplies {{stage placed}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        if {$stage eq "placed"} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
}

proc check_constraints {} {
    with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
    if {[string trim $report] ne ""} {
        puts $report
        error "constraints leave endpoints or registers untimed"
    }
}

# REPORTS
proc report_timing_summary {prefix} {
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
        -digits 1 > $prefix.timing.rpt
    report_checks -path_delay max -format end -group_path_count 50 -digits 1 >> $prefix.timing.rpt
    with_output_to_variable worst {report_worst_slack -max -digits 1}
    with_output_to_variable total {report_tns -digits 1}
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    with_output_to_variable area {report_design_area}
    set channel [open $prefix.summary.rpt w]
    puts $channel [string trim $worst]
    puts $channel [string trim $total]
    puts $channel [string trim $area]
    puts $channel [vt_mix]
    puts $channel [string trim $limits]
    close $channel
    puts [string trim "$worst\n$total\n$area\n[vt_mix]"]
}

proc vt_mix {} {
    set counts {R 0 L 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match TAPCELL* $name] || [[$inst getMaster] isBlock]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
            dict incr counts $vt
            incr total
        }
    }
    set shares [lmap vt {L R SL} {format "%s %.1f%%" ${vt}VT [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]}]
    return "cells by Vt ($total): [join $shares {, }]"
}

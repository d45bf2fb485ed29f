set platform $::env(FLOW_HOME)/platforms/asap7
set typical_only {fakeram_256x64 fakeregfile_128x64}
set failures 0

proc fail {text} {
    global failures
    incr failures
    puts "FAIL $text"
}

proc pass {text} {
    puts "ok   $text"
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "FAIL cannot read $path"
        exit 1
    }
}

# SOURCES
# A level is read from its sign-off run where that run is whole and judged
# the layout that the flow holds now, else from the flow's final database,
# else from its routed one. An environment variable CHECK_<LEVEL>_<ITEM>
# replaces one file, for a bad input.
proc signoff_current {level} {
    set report build/signoff/$level/report.json
    if {![file readable $report]} {
        return 0
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp {"not_run":\s*\[\s*\]} $text] || [regexp {"verdict":\s*"(PARTIAL|ERROR)"} $text]} {
        return 0
    }
    if {![regexp {"([^"]+\.def)":\s*"([0-9a-f]{64})"} $text -> def hash] || ![file readable $def]} {
        return 0
    }
    expr {[lindex [exec sha256sum $def] 0] eq $hash}
}

proc level_sources {level} {
    set run build/signoff/$level
    if {[signoff_current $level] && [file exists $run/layout/final.v] && [file exists $run/parasitics/SS.spef]} {
        set sources [dict create netlist $run/layout/final.v spef_slow $run/parasitics/SS.spef \
                         spef_fast $run/parasitics/FF.spef def $run/layout/final.def run "sign-off run $run"]
    } elseif {[file exists build/$level/6_final.v]} {
        set sources [dict create netlist build/$level/6_final.v spef_slow build/$level/6_final_slow.spef \
                         spef_fast build/$level/6_final_fast.spef def build/$level/6_final.def \
                         run "flow database build/$level/6_final"]
    } else {
        set sources [dict create netlist build/$level/5_2_route.v spef_slow build/$level/5_2_route.spef \
                         spef_fast build/$level/5_2_route.spef def build/$level/5_2_route.def \
                         run "flow database build/$level/5_2_route"]
    }
    foreach item {netlist spef_slow spef_fast def} {
        set name CHECK_[string toupper $level]_[string toupper $item]
        if {[info exists ::env($name)] && $::env($name) ne ""} {
            dict set sources $item $::env($name)
            dict set sources run "given files"
        }
    }
    return $sources
}

# LIBRARIES
# The three Vt flavours at the session's corner. The SRAMs have one typical
# view, which the grade derates.
proc read_cell_libraries {corner} {
    global platform
    if {[info commands ::ord::get_db] ne ""} {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach vt {R L SL} {
            read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        foreach macro {fakeram_256x64 fakeregfile_128x64} {
            read_lef $platform/lef/$macro.lef
        }
    }
    set code [dict get {slow SS fast FF} $corner]
    foreach vt {R L SL} {
        set kind ${vt}VT_$code
        foreach name [list INVBUF_${kind}_nldm_220122.lib.gz AO_${kind}_nldm_211120.lib.gz \
                          OA_${kind}_nldm_211120.lib.gz SIMPLE_${kind}_nldm_211120.lib.gz \
                          SEQ_${kind}_nldm_220123.lib] {
            need_file $platform/lib/NLDM/asap7sc7p5t_$name
            read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

# The committed SDC of a mode, with the grade of the corner, against the
# propagated tree. The SPEF of the top level is read again afterwards,
# because a load set after the parasitics is timed wrongly until then.
proc read_mode_constraints {level mode corner top_spef} {
    need_file constraints/$level.$mode.sdc
    set ::clock_tree_built 1
    set ::env(SIGNOFF_ROLE) $corner
    read_sdc constraints/$level.$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $top_spef
}

# FIGURES
proc record {channel name value {unit ""}} {
    puts $channel [list $name $value $unit]
}

# Worst slack of one side in ps, with the path's ends and whether it runs
# through a macro whose only view is typical.
proc worst_path {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        return {}
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    set estimate 0
    foreach pin [concat [[$worst path] pins] [list [get_property $worst endpoint]]] {
        if {[macro_pin $pin]} {
            set estimate 1
        }
    }
    dict create slack [expr {[get_property $worst slack]}] \
        from [get_full_name [get_property $worst startpoint]] \
        to [get_full_name [get_property $worst endpoint]] estimate $estimate
}

proc macro_pin {pin} {
    global typical_only
    if {[catch {get_property [$pin instance] ref_name} cell]} {
        return 0
    }
    expr {$cell in $typical_only}
}

proc total_negative {side} {
    if {$side eq "min"} {
        with_output_to_variable text {report_tns -min -digits 3}
    } else {
        with_output_to_variable text {report_tns -max -digits 3}
    }
    if {![regexp {tns\s+\S+\s+(-?[\d.]+)} $text -> value]} {
        error "cannot read the total negative slack from: $text"
    }
    return $value
}

# Late arrivals of the clock's rising edge at every sink of the clock, in ps,
# each as {arrival pin kind}: the clock pins of the registers (flops and
# latches) and of the macros (the SRAMs and the register files, whose ports
# all take the rising edge). Clock gates belong to the tree and are no sinks.
# A hardened block's clock pin, read through its timing view, is kind block:
# its own tree lies behind it. all_registers gives a macro's clock pin only
# where an output is clocked from it, so a register file's write clock is
# found among the macro's clocked inputs. Any other kind of clock pin stops
# the session, so that no sink is left out unseen.
proc clock_sink_arrivals {clock} {
    global typical_only
    set sinks {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set name [get_full_name $pin]
        if {[catch {get_property [$pin instance] ref_name} cell]} {
            error "cannot read the cell of the clock pin $name"
        }
        if {[regexp {^(SDF|DFF|DLL|DHL)} $cell]} {
            dict set sinks $name [list $pin register]
        } elseif {$cell eq "lsu_slice"} {
            dict set sinks $name [list $pin block]
        } elseif {$cell ni $typical_only} {
            error "the clock pin $name of $cell is no register's, macro's or block's"
        }
    }
    foreach macro [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
        if {[get_property $macro ref_name] ni $typical_only} continue
        set found 0
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {![get_property $pin is_clock]} continue
            dict set sinks [get_full_name $pin] [list $pin macro]
            incr found
        }
        if {!$found} {
            error "no clock reaches the macro [get_full_name $macro]"
        }
    }
    set arrivals {}
    dict for {name sink} $sinks {
        lassign $sink pin kind
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "no rising arrival of $clock at $name"
        }
        lappend arrivals [list $arrival $name $kind]
    }
    lsort -real -index 0 $arrivals
}

proc worst_transitions {} {
    set clock {0.0 none}
    set data {0.0 none}
    foreach pin [get_pins -hierarchical *] {
        if {[catch {get_property $pin slew_max} slew] || $slew eq ""} continue
        if {[sta::is_clock $pin]} {
            if {$slew > [lindex $clock 0]} {
                set clock [list $slew [get_full_name $pin]]
            }
        } elseif {$slew > [lindex $data 0]} {
            set data [list $slew [get_full_name $pin]]
        }
    }
    list $data $clock
}

proc worst_fanout {} {
    with_output_to_variable text {report_check_types -max_fanout}
    if {![regexp -line {^(\S+)\s+(\d+)\s+(\d+)\s+(-?\d+)} $text -> pin limit fanout slack]} {
        error "cannot read the worst fanout from: $text"
    }
    list $fanout $pin $limit
}

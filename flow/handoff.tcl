set handoff_dir build/handoff/$level
set work_dir build/handoff/work/$level
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : ""}]
set spef $handoff_dir/${design}_$corner.spef
file mkdir $handoff_dir $work_dir

# The grade file picks its derates by this corner, and the port budgets
# follow the built tree.
set ::env(SIGNOFF_ROLE) $corner
set clock_tree_built 1

read_libraries
read_db $build_dir/6_final.odb

if {$mode eq ""} {
    # CONSTRAINTS WITHOUT PORT DRIVERS
    # The timing view would count a port's driving cell into every arc, so
    # the view session reads a copy of the func constraints without them.
    set channel [open $sdc_file]
    set text [read $channel]
    close $channel
    set view_sdc $work_dir/[file tail $sdc_file]
    set channel [open $view_sdc w]
    puts -nonewline $channel [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
    close $channel
    read_sdc $view_sdc
    source $platform/setRC.tcl

    # PARASITICS
    # The sign-off run's own extraction at this corner, which the whole run
    # judged. The run must be whole and must have read this final DEF.
    set report build/signoff/$level/report.json
    set signoff_spef build/signoff/$level/parasitics/$corner_code.spef
    foreach file [list $report $signoff_spef $build_dir/6_final.def] {
        if {![file readable $file]} {
            error "handoff: cannot read $file, run the sign-off of $level first"
        }
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp {"not_run":\s*\[\s*\]} $text] || [regexp {"verdict":\s*"(PARTIAL|ERROR)"} $text]} {
        error "handoff: $report is not of a whole sign-off run"
    }
    set def_hash [lindex [exec sha256sum $build_dir/6_final.def] 0]
    if {![regexp "\"$build_dir/6_final.def\":\\s*\"$def_hash\"" $text]} {
        error "handoff: the sign-off run of $level did not read $build_dir/6_final.def as it is now"
    }
    # The copy keeps the run's date, which would leave it older than the
    # hashed inputs, so make would write the views again every time.
    file copy -force $signoff_spef $spef
    file mtime $spef [clock seconds]
    read_spef $spef

    # TIMING VIEW
    # Without derates, because the SDC that reads the view applies the grade
    # to every cell, this one included.
    unset_timing_derate
    set model $work_dir/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner $model
    set channel [open $model]
    set lines [split [read $channel] \n]
    close $channel
    set note "/* Long-life grade: no derate inside this view. The derates are left to the SDC,\
              as in alnair_lsu_MODE_CORNER.sdc of the hand-off, which applies them to every cell. */"
    set channel [open $handoff_dir/${design}_$corner.lib w]
    puts -nonewline $channel [join [linsert $lines 1 $note] \n]
    close $channel
    file delete $model

    # ABSTRACT AND NETLISTS
    # Fill and tap cells have no signal pin and are left out of both
    # netlists, since they hold no devices for LVS.
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
        set physical {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                set signals 0
                foreach term [$master getMTerms] {
                    if {[$term getSigType] ni {POWER GROUND}} {
                        incr signals
                    }
                }
                if {!$signals} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $handoff_dir/$design.v
        write_verilog -include_pwr_gnd -remove_cells $physical $handoff_dir/$design.pg.v
    }
} else {
    # CONSTRAINTS OF ONE MODE
    # Read over this corner's parasitics, so that each port budget refers to
    # the register nearest the mean arrival of the routed tree.
    read_spef $spef
    set mode_sdc [string map [list .func.sdc .$mode.sdc] $sdc_file]
    read_sdc $mode_sdc
    set written $handoff_dir/${design}_${mode}_$corner.sdc
    write_sdc $written

    # The written constraints must source no file and name no path of this
    # machine, because the integrator has neither.
    set channel [open $written]
    set text [read $channel]
    close $channel
    if {[regexp -line {^\s*source\s} $text] ||
        [regexp {(^|[\s\{"])(build/|/(opt|work|var|tmp|root|home|usr)/)} $text]} {
        file delete $written
        error "$written sources a file or names a path of this machine"
    }
}

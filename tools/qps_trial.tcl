#!/usr/bin/env tclsh

if {[llength $argv] < 3} {
    puts stderr "usage: tclsh tools/qps_trial.tcl OUTPUT_DIR VALUES RTL_FILES.."
    exit 2
}
set rtl_files [lassign $argv output_dir values]
set package [lsearch -inline -glob $rtl_files */lsu_pkg.sv]
if {$package eq ""} {
    puts stderr "qps_trial: no lsu_pkg.sv among the RTL files"
    exit 2
}
set channel [open $package]
set package_text [read $channel]
close $channel

# Figures of one synthesis: cells and registers from its results, and the
# worst slack by gatesyn's estimate of the layout (FLOW-040).
proc figures {dir} {
    set channel [open $dir/synth_results.txt]
    set text [read $channel]
    close $channel
    regexp -line {^cells (\d+)} $text -> cells
    regexp -line {^registers (\d+)} $text -> registers
    set channel [open $dir/synth.log]
    set log [read $channel]
    close $channel
    if {[regexp {FLOW-040\][^\n]*is met with (\d+) ps to spare} $log -> spare]} {
        set slack $spare
    } elseif {[regexp {FLOW-040\][^\n]*is missed by (\d+) ps} $log -> short]} {
        set slack -$short
    } else {
        error "no FLOW-040 line in $dir/synth.log"
    }
    list $cells $registers $slack
}

set rows {}
foreach queues $values {
    set dir [file join $output_dir qps$queues]
    file mkdir $dir

    # PACKAGE COPY
    if {[regsub {(localparam int QUEUES_PER_SLICE = )\d+;} $package_text "\\1$queues;" text] != 1} {
        puts stderr "qps_trial: QUEUES_PER_SLICE not found in $package"
        exit 1
    }
    set channel [open $dir/lsu_pkg.sv w]
    puts -nonewline $channel $text
    close $channel
    set files [lmap file $rtl_files {expr {$file eq $package ? "$dir/lsu_pkg.sv" : $file}}]

    # SYNTHESIS
    foreach {level boxes} {lsu_slice {} alnair_lsu lsu_slice} {
        file mkdir $dir/$level
        set start [clock seconds]
        if {[catch {exec gatesyn --run-record $dir/$level/synth.run.json tools/synth.tcl $level $dir/$level \
                        constraints/$level.func.sdc $boxes {*}$files > $dir/$level/synth.log 2>@1}]} {
            puts stderr "qps_trial: synthesis of $level at QUEUES_PER_SLICE = $queues failed, see $dir/$level/synth.log"
            exit 1
        }
        puts "qps_trial: $level at $queues, [expr {[clock seconds] - $start}] s"
    }
    lassign [figures $dir/lsu_slice] slice_cells slice_flops slice_slack
    lassign [figures $dir/alnair_lsu] top_cells top_flops top_slack
    lappend rows [list $queues $slice_cells $slice_flops $top_cells [expr {$top_cells + 4 * $slice_cells}] $slice_slack]
}

# TABLE
set lines [list [format "%4s %12s %12s %10s %10s %12s" QPS slice_cells slice_flops top_cells total slice_slack]]
foreach row $rows {
    lappend lines [format "%4d %12d %12d %10d %10d %12d" {*}$row]
}
set channel [open $output_dir/table.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

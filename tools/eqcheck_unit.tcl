#!/usr/bin/env tclsh

if {[llength $argv] < 6} {
    puts stderr "usage: tclsh tools/eqcheck_unit.tcl MODULE CLOCK NETLIST HINTS WORK_DIR RTL_FILES.."
    exit 2
}
set rtl_files [lassign $argv module clock netlist hints work_dir]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]

# WORK FOLDER
set work_dir [file normalize $work_dir]
file delete -force $work_dir
file mkdir $work_dir/in
foreach file [list $netlist $hints] {
    if {![file exists $file]} {
        puts stderr "eqcheck: $file is missing"
        exit 1
    }
}
file copy $hints $work_dir/in/hints
file copy $netlist $work_dir/in/net.v

# LIBRARIES
set libraries {}
foreach vt {L R SL} {
    foreach group [list INVBUF_${vt}VT_SS_nldm_220122.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz \
                       OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                       SEQ_${vt}VT_SS_nldm_220123.lib] {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_$group
    }
}

# REFERENCE
set options [list --top $module --findings $work_dir/in/ref.findings -o $work_dir/in/ref.v]
foreach library $libraries {
    lappend options --lib $library
}
if {[catch {exec gatesyn ref {*}$options {*}$rtl_files 2>@1} message]} {
    puts stderr $message
    puts stderr "eqcheck: the reference could not be written"
    exit 1
}

# JOB
# A unit below the levels has neither scan ports nor a second clock.
set quoted [lmap library $libraries {format '%s' $library}]
set job [list \
    "input_paths:" \
    "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
    "  - \['in/net.v', 'in/ref.v.boxes'\]" \
    "verilog_design1_top: '$module'" \
    "verilog_design2_top: '$module'" \
    "liberty_files: \[[join $quoted {, }]\]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: \['$clock'\]" \
    "clock_gates: as_enables" \
    "hints: \['in/hints'\]" \
    "threads: $threads" \
    "budget_wall_s: 600" \
    "report_json: report.json" \
    "log_file: eqcheck.log"]
set channel [open $work_dir/job.yaml w]
puts $channel [join $job \n]
close $channel

# PROOF
# Only exit code 0 is a proof; 2 (no answer) fails as well.
cd $work_dir
set start [clock milliseconds]
set status [catch {exec eqcheck --config job.yaml > run.log 2>@1} message options]
set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set verdict "no verdict"
set channel [open run.log]
foreach line [split [read $channel] \n] {
    if {[regexp {Verdict: (.*)$} $line -> text]} {
        set verdict $text
    }
}
close $channel
puts [format "eqcheck %s, %.0f s, exit %s: %s" $module $seconds $code [string range $verdict 0 160]]
exit [expr {$code eq "0" ? 0 : 1}]

#!/usr/bin/env tclsh

if {[llength $argv] < 5} {
    puts stderr "usage: tclsh tools/eqcheck.tcl LEVEL NETLIST HINTS WORK_DIR RTL_FILES.."
    exit 2
}
set rtl_files [lassign $argv level netlist hints work_dir]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]

# WORK FOLDER
# eqcheck refuses paths through a link and inputs beside its job, so it runs
# in the real folder with its inputs one level below.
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

# LIBRARIES
set libraries {}
foreach vt {L R SL} {
    foreach group [list INVBUF_${vt}VT_SS_nldm_220122.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz \
                       OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                       SEQ_${vt}VT_SS_nldm_220123.lib] {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
set clocks {clk_core}
if {$level eq "alnair_lsu"} {
    lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib [file normalize build/lsu_slice/lsu_slice_slow.lib]
    lappend clocks clk_cfg
}

# REFERENCE
# The RTL drives scan_out with a constant and the netlist with the chains, so
# both sides lose the port. scan_in is left on both, since scan_en is held at 0.
set options [list --top $level --remove-port scan_out --findings $work_dir/in/ref.findings -o $work_dir/in/ref.v]
foreach library $libraries {
    lappend options --lib $library
}
if {[catch {exec gatesyn ref {*}$options {*}$rtl_files 2>@1} message]} {
    puts stderr $message
    puts stderr "eqcheck: the reference could not be written"
    exit 1
}

# NETLIST
# A copy of the netlist with scan_out turned into a wire.
set channel [open $netlist]
set text [read $channel]
close $channel
set count [regsub -line {^(\s*)scan_out,\n} $text {} text]
if {$count == 0} {
    set count [regsub {,\s*scan_out\);} $text {);} text]
}
incr count [regsub -line {^(\s*)output (\[\d+:0\] )?scan_out;} $text {\1wire \2scan_out;} text]
if {$count != 2} {
    puts stderr "eqcheck: scan_out not found as expected in $netlist"
    exit 1
}
set channel [open $work_dir/in/net.v w]
puts -nonewline $channel $text
close $channel

# JOB
set quoted [lmap library $libraries {format '%s' $library}]
set job [list \
    "input_paths:" \
    "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
    "  - \['in/net.v', 'in/ref.v.boxes'\]" \
    "verilog_design1_top: '$level'" \
    "verilog_design2_top: '$level'" \
    "liberty_files: \[[join $quoted {, }]\]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: \[[join [lmap clock $clocks {format '%s' $clock}] {, }]\]" \
    "constants: {scan_en: 0}" \
    "clock_gates: as_enables" \
    "ignored_cells: \[TAPCELL_ASAP7_75t_R\]" \
    "hints: \['in/hints'\]" \
    {*}[expr {[llength $clocks] > 1 ? [list "control_rule: off"] : {}}] \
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
puts [format "eqcheck %s, %.0f s, exit %s: %s" $level $seconds $code [string range $verdict 0 160]]
exit [expr {$code eq "0" ? 0 : 1}]

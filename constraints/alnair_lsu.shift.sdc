# CLOCKS
# Both clocks shift at 10 ns.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The reset pins stay released while the chains shift.
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# GRADE
set grade_file build/grade/alnair_lsu.tcl
if {![file exists $grade_file]} {
    error "$grade_file is missing: run make grade"
}
source $grade_file

# PORT BUDGETS
# Every port has 40% of the shift period outside, against its own clock. The
# register port and the last scan chain are on clk_cfg; the asynchronous
# resets take clk_core.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]
set cfg_chain [expr {[llength [get_ports scan_in[*]]] - 1}]
set cfg_inputs [get_ports -filter "direction == input" [list cfg_* scan_in\[$cfg_chain\]]]
set cfg_outputs [get_ports -filter "direction == output" [list cfg_* scan_out\[$cfg_chain\]]]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
    if {$port ni $cfg_inputs} {
        lappend core_inputs $port
    }
}
set core_outputs {}
foreach port [all_outputs] {
    if {$port ni $cfg_outputs} {
        lappend core_outputs $port
    }
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$cfg -max 4000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 4000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

# CLOCK CROSSINGS
# The register port's crossing stays asynchronous in shift mode, since the
# two clocks come from different sources.

# Register port, clk_cfg to clk_core: bounded to one clk_core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Register port, clk_cfg to clk_core: no hold check, the data is sampled only while it is still.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Register port, clk_core to clk_cfg: bounded to one clk_core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Register port, clk_core to clk_cfg: no hold check, the data is sampled only while it is still.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# CLOCK
# Both clocks shift at 10 ns.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# MODE
# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# GRADE
set grade_file build/grade/lsu_slice.tcl
if {![file exists $grade_file]} {
    error "$grade_file is missing: run make grade"
}
source $grade_file

# PORT BUDGETS
# Every port has 40% of the shift period outside the slice.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

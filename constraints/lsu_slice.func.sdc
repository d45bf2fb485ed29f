# CLOCK
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
# Timing views of the slice are written without drivers, which the top would
# otherwise count into every arc.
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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Requests come from the crossbar lane register in the strip above the slice.
set_input_delay {*}$core -max 500 [get_ports {req_a_* req_b_*}]
set_input_delay {*}$core -min 0 [get_ports {req_a_* req_b_*}]

# Cancels from the other slices cross the top in the same cycle.
set_input_delay {*}$core -max 750 [get_ports squash_*]
set_input_delay {*}$core -min 0 [get_ports squash_*]
set_output_delay {*}$core -max 1000 [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]

# Responses go to the response register in the strip.
set_output_delay {*}$core -max 750 [get_ports rsp_*]
set_output_delay {*}$core -min 0 [get_ports rsp_*]

# Register bus, reset and scan
set other_inputs [get_ports -filter "direction == input" {csr_* rst_core_n scan_in*}]
set_input_delay {*}$core -max 625 $other_inputs
set_input_delay {*}$core -min 0 $other_inputs
set other_outputs [get_ports -filter "direction == output" {csr_* scan_out*}]
set_output_delay {*}$core -max 625 $other_outputs
set_output_delay {*}$core -min 0 $other_outputs

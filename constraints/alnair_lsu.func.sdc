# CLOCKS
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# Vector slots
set_input_delay {*}$core -max 500 [get_ports -filter "direction == input" slot*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" slot*]
set_output_delay {*}$core -max 500 [get_ports -filter "direction == output" slot*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" slot*]

# Fabric
set_input_delay {*}$core -max 625 [get_ports -filter "direction == input" fab_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" fab_*]
set_output_delay {*}$core -max 625 [get_ports -filter "direction == output" fab_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" fab_*]

# Register port
set_input_delay {*}$cfg -max 5000 [get_ports -filter "direction == input" cfg_*]
set_input_delay {*}$cfg -min 0 [get_ports -filter "direction == input" cfg_*]
set_output_delay {*}$cfg -max 5000 [get_ports -filter "direction == output" cfg_*]
set_output_delay {*}$cfg -min 0 [get_ports -filter "direction == output" cfg_*]

# Resets and scan, half of the clk_core period. The resets are asynchronous
# and take clk_core for reference, so that their bound below holds the wire.
# The last scan chain is the clk_cfg one.
set cfg_chain [expr {[llength [get_ports scan_in[*]]] - 1}]
set core_inputs {}
set core_outputs {}
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
    lappend core_inputs scan_in\[$chain\]
    lappend core_outputs scan_out\[$chain\]
}
set_input_delay {*}$core -max 625 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
# The resets count from the clock's edge at the pin, not from the tree's
# mean arrival, because their bound below ignores clock latency.
set_input_delay -clock clk_core -max 625 [get_ports {rst_core_n rst_cfg_n}]
set_input_delay -clock clk_core -min 0 [get_ports {rst_core_n rst_cfg_n}]
set_output_delay {*}$core -max 625 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]
set_input_delay {*}$cfg -max 5000 [get_ports scan_in\[$cfg_chain\]]
set_input_delay {*}$cfg -min 0 [get_ports scan_in\[$cfg_chain\]]
set_output_delay {*}$cfg -max 5000 [get_ports scan_out\[$cfg_chain\]]
set_output_delay {*}$cfg -min 0 [get_ports scan_out\[$cfg_chain\]]

# CLOCK CROSSINGS
# clk_cfg and clk_core are asynchronous. Every path between them ends at a
# synchronizer, or at data that the register port's handshake holds still
# until a synchronized toggle has passed.

# Register port, clk_cfg to clk_core: bounded to one clk_core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Register port, clk_cfg to clk_core: no hold check, the data is sampled only while it is still.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Register port, clk_core to clk_cfg: bounded to one clk_core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Register port, clk_core to clk_cfg: no hold check, the data is sampled only while it is still.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# ASYNCHRONOUS RESETS
# The reset pins reach only their two-flop synchronizers.

# Reset pins: bounded to keep the wire to the synchronizers short.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# Reset pins: no hold check for an edge that may come at any time.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# SCAN PORTS OF THE SLICES
# The first 16 scan inputs and outputs belong to the slices' chains. A scan
# input reaches only the scan data pins of flops whose scan enable is
# scan_en, and a scan output shows the last flop of a chain, which only a
# tester in shift mode samples. This mode holds scan_en at 0, so no data
# passes on these paths, and the shift mode times them against its own
# clock. The slices' views put these pins half a period from the slice clock,
# which leaves no time for the 400 um between the west pins and slice 3, so
# this mode gives them a second cycle and keeps the hold check where it was.
set slice_scan_inputs {}
set slice_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend slice_scan_inputs scan_in\[$chain\]
    lappend slice_scan_outputs scan_out\[$chain\]
}
# Slice scan inputs: two cycles for setup, scan_en is 0 in this mode.
set_multicycle_path 2 -setup -from [get_ports $slice_scan_inputs]
# Slice scan inputs: hold at the launching edge, as without the exception.
set_multicycle_path 1 -hold -from [get_ports $slice_scan_inputs]
# Slice scan outputs: two cycles for setup, only shift mode samples them.
set_multicycle_path 2 -setup -to [get_ports $slice_scan_outputs]
# Slice scan outputs: hold at the launching edge, as without the exception.
set_multicycle_path 1 -hold -to [get_ports $slice_scan_outputs]

# CROSS-SLICE CANCEL
# A slice's registered rejections reach the other slices' state flops in the
# same cycle. The slices' own budgets give 210 ps from the clock to the res_*
# pins and 460 ps from the squash_* pins to the flops; with 100 ps kept for
# clock skew across the hierarchy, the bound leaves the top wiring 440 ps.
set cancel_sources [get_pins {u_slice*/res_?_valid u_slice*/res_?_reject u_slice*/res_?_stream[*] u_slice*/res_?_epoch[*]}]
set cancel_sinks [get_pins {u_slice*/squash_*}]
# Cancel path: 1,250 ps less 40 ps of uncertainty and 100 ps of skew.
set_max_delay 1110 -ignore_clock_latency -through $cancel_sources -to $cancel_sinks

source flow/common.tcl
source flow/scan.tcl
source flow/$level/setup.tcl
run_hook setup
run_hook $::env(FLOW_STAGE)
source flow/$level/$::env(FLOW_STAGE).tcl

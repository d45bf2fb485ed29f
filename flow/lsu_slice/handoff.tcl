source flow/handoff.tcl

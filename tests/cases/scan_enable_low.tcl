source [file join [file dirname [info script]] netlist_edit.tcl]
lassign $argv input output
set text [read_text $input]
set flop {\u_queue_state.g_queue[5].count[1]$_SDFFE_PP0P_}
set text [set_pin $text $flop SE 1'b0]
write_text $output $text
puts "$flop has its scan enable tied low"

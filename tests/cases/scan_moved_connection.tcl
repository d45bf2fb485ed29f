source [file join [file dirname [info script]] netlist_edit.tcl]
lassign $argv input output
set text [read_text $input]
set flop {\u_queue_state.g_queue[5].count[1]$_SDFFE_PP0P_}
set neighbour [driver_of $text [pin_net $text $flop SI] QN]
set text [set_pin $text $flop SI [pin_net $text $neighbour SI]]
write_text $output $text
puts "$flop takes its scan input from that of $neighbour"

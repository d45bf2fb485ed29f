source [file join [file dirname [info script]] netlist_edit.tcl]
lassign $argv input output flop
set text [read_text $input]
set state [pin_net $text $flop QN]
set text [set_pin $text $flop D held_state]
set text [add_before_end $text [list " wire held_state;" \
    " INVx1_ASAP7_75t_R held_state_inverter (.A($state ), .Y(held_state));"]]
write_text $output $text
puts "$flop holds its state"

source [file join [file dirname [info script]] netlist_edit.tcl]
lassign $argv input output inst microns
set text [read_text $input]
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
set pattern "(\n\\s*- $inst \\S+ \\+ (?:FIXED|PLACED|FIRM) \\( )(-?\\d+) "
if {![regexp -indices $pattern $text -> head x]} {
    puts stderr "no placed instance $inst"
    exit 1
}
set moved [expr {[string range $text {*}$x] + round($microns * $units)}]
write_text $output [string replace $text {*}$x $moved]
puts "$inst moved $microns um east"

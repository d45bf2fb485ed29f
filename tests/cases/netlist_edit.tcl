proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# First and last index of an instance's statement, by its name as the
# netlist writes it (escaped names with their backslash).
proc instance_span {text name} {
    set start [string first "$name " $text]
    if {$start < 0} {
        error "no instance $name"
    }
    list $start [string first ";" $text $start]
}

proc pin_net {text name pin} {
    lassign [instance_span $text $name] start end
    if {![regexp "\\.$pin\\(\\s*(\[^()\]*?)\\s*\\)" [string range $text $start $end] -> net]} {
        error "$name has no pin $pin"
    }
    return $net
}

proc set_pin {text name pin net} {
    lassign [instance_span $text $name] start end
    set statement [string range $text $start $end]
    if {![regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\($net \)" statement]} {
        error "$name has no pin $pin"
    }
    string replace $text $start $end $statement
}

# The instance whose output pin drives a net.
proc driver_of {text net pin} {
    set pattern "\\.$pin\\(\\s*[string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$} $net]\\s*\\)"
    set at [lindex [regexp -indices -inline $pattern $text] 0 0]
    if {$at eq ""} {
        error "no $pin drives $net"
    }
    set start [string last ";" $text $at]
    regexp {^\s*\S+\s+(\S+)} [string range $text [expr {$start + 1}] $at] -> name
    return $name
}

# Adds cells and wires before the last endmodule.
proc add_before_end {text lines} {
    set at [string last endmodule $text]
    string cat [string range $text 0 [expr {$at - 1}]] [join $lines \n] \n [string range $text $at end]
}

# Escaped names keep their backslash, so that "\a[3]" and bit 3 of bus "a"
# stay apart.
proc netlist_read {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all -line {//.*$} $text {} text

    set modules {}
    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim [regsub -all {\s+} $statement { }]]
        if {[regsub {^endmodule\s*} $statement {} statement]} {
            set module ""
        }
        if {$statement eq ""} continue
        if {[regexp {^module (\S+?) ?\(} $statement -> name]} {
            set module $name
            dict set modules $module [dict create ports {} cells {} assigns {}]
            continue
        }
        if {$module eq ""} {
            error "$path: statement outside a module: [string range $statement 0 80]"
        }
        if {[regexp {^(input|output|inout|wire)( \[(-?\d+):(-?\d+)\])? (.*)$} $statement -> kind - msb lsb names]} {
            if {$kind eq "wire"} continue
            foreach name [split $names ,] {
                dict set modules $module ports [string trim $name] [list $kind $msb $lsb]
            }
            continue
        }
        if {[regexp {^assign (\S+) ?= ?(\S+)$} $statement -> left right]} {
            dict set modules $module assigns $left $right
            continue
        }
        if {[regexp {^(\S+) (\S+) ?\((.*)\)$} $statement -> cell name body]} {
            set pins {}
            foreach {- pin connection} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
                dict set pins $pin $connection
            }
            dict set modules $module cells $name [list $cell $pins]
            continue
        }
        error "$path: cannot read statement: [string range $statement 0 80]"
    }
    return $modules
}

# Bits of a pin connection, least significant first: a net, a concatenation
# of nets, a whole bus or a constant.
proc netlist_bits {connection ports width} {
    set connection [string trim $connection]
    if {[regexp {^\{(.*)\}$} $connection -> inner]} {
        set bits {}
        foreach part [split $inner ,] {
            set bits [concat [netlist_bits $part $ports 1] $bits]
        }
        return $bits
    }
    if {[dict exists $ports $connection]} {
        lassign [dict get $ports $connection] kind msb lsb
        if {$msb ne ""} {
            set bits {}
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                lappend bits "$connection\[$bit\]"
            }
            return $bits
        }
    }
    return [list $connection]
}

proc netlist_cell_outputs {files} {
    set outputs {}
    foreach path $files {
        set channel [open $path]
        set cell ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*module\s+(\w+)} $line -> cell]} {
                dict set outputs $cell {}
            } elseif {$cell ne "" && [regexp {^\s*output\s+(?:(?:reg|wire|logic)\s+)?(?:\[[^\]]*\]\s*)?([^;]*)} $line -> names]} {
                foreach name [split $names ,] {
                    if {[regexp {^\s*(\w+)} $name -> word]} {
                        dict lappend outputs $cell $word
                    }
                }
            }
        }
        close $channel
    }
    return $outputs
}

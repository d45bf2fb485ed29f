lassign $argv def_file sdc_file
if {$sdc_file eq ""} {
    puts stderr "usage: tclsh scripts/integration_pins.tcl FINAL_DEF FUNC_SDC"
    exit 2
}

# PINS OF THE ROUTED DEF
set channel [open $def_file]
set units 0
set die {}
set pin_text ""
set in_pins 0
while {[gets $channel line] >= 0} {
    if {$in_pins} {
        if {[string match "END PINS*" $line]} {
            break
        }
        append pin_text $line "\n"
        continue
    }
    switch -glob -- $line {
        "UNITS DISTANCE MICRONS *" {set units [lindex $line 3]}
        "DIEAREA *" {set die [regexp -all -inline {\-?\d+} $line]}
        "PINS *" {set in_pins 1}
    }
}
close $channel
if {!$units || [llength $die] != 4 || $pin_text eq ""} {
    puts stderr "integration_pins: no units, die area or PINS section in $def_file"
    exit 1
}
lassign $die die_west die_south die_east die_north

# Each pin is one statement that ends with a semicolon. A pin has one port,
# placed north, and one or more rectangles on its layers.
set signals {}
set supplies {}
foreach statement [split [string map {";" "\x01"} $pin_text] "\x01"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
        continue
    }
    set direction INOUT
    regexp {\+ DIRECTION (\w+)} $statement -> direction
    set use SIGNAL
    regexp {\+ USE (\w+)} $statement -> use
    if {[regexp -all {\+ PORT} $statement] > 1} {
        error "integration_pins: $name has more than one port"
    }
    if {![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)} $statement -> origin_x origin_y orient]} {
        error "integration_pins: $name is not placed"
    }
    if {$orient ne "N"} {
        error "integration_pins: $name is placed $orient, only N is read"
    }
    set shapes {}
    foreach {- layer x0 y0 x1 y1} [regexp -all -inline {LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement] {
        lappend shapes [list $layer [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] \
                            [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
    }
    if {$use in {POWER GROUND}} {
        dict set supplies $name $shapes
        continue
    }
    if {[llength $shapes] != 1} {
        error "integration_pins: $name has [llength $shapes] shapes, one expected"
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    if {$y1 == $die_north} {
        set side north
        set position [expr {($x0 + $x1) / 2.0}]
    } elseif {$x0 == $die_west} {
        set side west
        set position [expr {($y0 + $y1) / 2.0}]
    } elseif {$x1 == $die_east} {
        set side east
        set position [expr {($y0 + $y1) / 2.0}]
    } elseif {$y0 == $die_south} {
        set side south
        set position [expr {($x0 + $x1) / 2.0}]
    } else {
        error "integration_pins: $name is on no edge of the die"
    }
    dict set signals $name [dict create direction [string tolower $direction] side $side \
                                layer $layer position $position]
}

# Order along each side, west to east on the north and south edges and south
# to north on the west and east edges
set sides {north west east south}
foreach side $sides {
    set on_side {}
    dict for {name pin} $signals {
        if {[dict get $pin side] eq $side} {
            lappend on_side [list [dict get $pin position] $name]
        }
    }
    set order 0
    foreach entry [lsort -real -index 0 $on_side] {
        dict set signals [lindex $entry 1] order [incr order]
    }
    set side_count($side) $order
}

# BUDGETS OF THE CONSTRAINTS
# The SDC is run in an interpreter of its own whose commands only record what
# they are given. Objects are tagged (port:NAME, clock:NAME, pin:NAME)
# because a clock and its port share a name.
set clocks {}
set constraints {}

proc note {port text} {
    global constraints
    set name [string range $port 5 end]
    if {![dict exists $constraints $name] || $text ni [dict get $constraints $name]} {
        dict lappend constraints $name $text
    }
}

proc ports_of {objects} {
    lsearch -all -inline -glob $objects port:*
}

proc bare {objects} {
    lmap object $objects {regsub {^\w+:} $object {}}
}

proc sdc_get_ports {args} {
    global signals
    set direction ""
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word eq "-filter"} {
            set filter [lindex $args [incr index]]
            if {![regexp {^direction\s*==\s*(input|output)$} $filter -> direction]} {
                error "integration_pins: filter \"$filter\" is not read"
            }
        } else {
            lappend patterns {*}$word
        }
    }
    set found {}
    foreach pattern [bare $patterns] {
        set pattern [string map {\[ \\\[ \] \\\]} $pattern]
        foreach name [dict keys $signals] {
            if {[string match $pattern $name] && ($direction eq ""
                    || [dict get $signals $name direction] eq $direction)} {
                lappend found port:$name
            }
        }
    }
    return [lsort -unique $found]
}

proc sdc_all_ports {direction args} {
    global signals clocks
    set found {}
    dict for {name pin} $signals {
        if {[dict get $pin direction] ne $direction} {
            continue
        }
        if {"-no_clocks" in $args && [lsearch -exact [dict values $clocks] port:$name] >= 0} {
            continue
        }
        lappend found port:$name
    }
    return $found
}

proc sdc_clock_names {} {
    dict keys $::clocks
}

proc sdc_create_clock {args} {
    global clocks
    set name ""
    set period ""
    set sources {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        switch -- [lindex $args $index] {
            -name {set name [lindex $args [incr index]]}
            -period {set period [lindex $args [incr index]]}
            -waveform {incr index}
            default {lappend sources {*}[lindex $args $index]}
        }
    }
    foreach port [ports_of $sources] {
        if {$name eq ""} {
            set name [string range $port 5 end]
        }
        dict set clocks $name $port
        note $port [format "clock source, period %s ps" [group_digits $period]]
    }
}

proc sdc_port_delay {kind args} {
    set clock ""
    set reference "from the clock edge at the pin"
    set corners {max min}
    set value ""
    set objects {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -clock {set clock [bare [lindex $args [incr index]]]}
            -reference_pin {
                set reference [lindex $args [incr index]]
            }
            -max {set corners max}
            -min {set corners min}
            -add_delay - -network_latency_included - -source_latency_included {}
            -clock_fall - -rise - -fall {
                error "integration_pins: $kind delay option $word is not read"
            }
            default {
                if {$value eq ""} {
                    set value $word
                } else {
                    lappend objects {*}$word
                }
            }
        }
    }
    foreach port [ports_of $objects] {
        foreach corner $corners {
            set ::delays([string range $port 5 end],$kind,$corner) [list $clock $value $reference]
        }
    }
}

proc sdc_set_case_analysis {value objects} {
    foreach port [ports_of $objects] {
        note $port "held at $value in this mode"
    }
}

proc sdc_exception {kind args} {
    set value ""
    set setup_hold ""
    set ports {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -setup - -hold {set setup_hold [string range $word 1 end]}
            -from - -to - -through {lappend ports {*}[ports_of [lindex $args [incr index]]]}
            -ignore_clock_latency - -datapath_only {}
            default {set value $word}
        }
    }
    foreach port $ports {
        switch -- $kind/$setup_hold {
            multicycle/setup {note $port "$value cycles for setup"}
            multicycle/hold {}
            false/hold {note $port "no hold check"}
            false/setup - false/ {note $port "false path"}
            max/ {note $port [format "at most %s ps from the pin inside" [group_digits $value]]}
            default {error "integration_pins: $kind $setup_hold on ports is not read"}
        }
    }
}

proc group_digits {value} {
    if {$value == round($value)} {
        set value [expr {round($value)}]
    }
    regsub {^(\d+)(\d{3})(\.|$)} $value {\1,\2\3} value
    return $value
}

interp create sdc
sdc eval {rename source tcl_source}
sdc eval {
    proc unknown {name args} {
        if {[regexp {^(\*|\d+)$} $name]} {
            return "\[$name\]"
        }
        error "integration_pins: the SDC command $name is not read"
    }
    proc at_mean_arrival {clock} {
        list -clock $clock -reference_pin "from the mean clock arrival"
    }
}
foreach {command target} {
    get_ports sdc_get_ports
    create_clock sdc_create_clock
    set_case_analysis sdc_set_case_analysis
} {
    interp alias sdc $command {} $target
}
interp alias sdc all_inputs {} sdc_all_ports input
interp alias sdc all_outputs {} sdc_all_ports output
interp alias sdc set_input_delay {} sdc_port_delay input
interp alias sdc set_output_delay {} sdc_port_delay output
interp alias sdc set_multicycle_path {} sdc_exception multicycle
interp alias sdc set_false_path {} sdc_exception false
interp alias sdc set_max_delay {} sdc_exception max
sdc eval {
    proc get_clocks {args} {lmap name [lindex $args end] {string cat clock: $name}}
    proc get_pins {args} {lmap name [lindex $args end] {string cat pin: $name}}
    proc get_lib_cells {args} {}
    proc current_design {args} {}
    proc all_clocks {} {lmap name [clock_names] {string cat clock: $name}}
    foreach command {set_clock_uncertainty set_driving_cell set_load set_timing_derate
                     set_max_transition set_max_fanout set_propagated_clock} {
        proc $command {args} {}
    }
}
interp alias sdc clock_names {} sdc_clock_names

# The sign-off command's helper for mean arrivals is replaced by the stub
# above, and every other file is read as the tools would read it.
proc sdc_source {file} {
    if {[file tail $file] eq "sdc.tcl" && [file pathtype $file] eq "absolute"} {
        return
    }
    sdc eval [list tcl_source $file]
}
interp alias sdc source {} sdc_source
sdc_source $sdc_file

# Delays become one phrase a port, with its clock
proc budget {name} {
    global constraints delays
    set clock ""
    set phrases {}
    foreach kind {input output} {
        if {![info exists delays($name,$kind,max)]} {
            continue
        }
        lassign $delays($name,$kind,max) clock value reference
        set phrase "[group_digits $value] ps"
        if {$reference ne "from the mean clock arrival"} {
            append phrase " $reference"
        }
        lappend phrases $phrase
        if {[info exists delays($name,$kind,min)]} {
            set minimum [lindex $delays($name,$kind,min) 1]
            if {$minimum != 0} {
                lappend phrases "min [group_digits $minimum] ps"
            }
        }
    }
    if {[dict exists $constraints $name]} {
        lappend phrases {*}[dict get $constraints $name]
    }
    if {![llength $phrases]} {
        lappend phrases "none"
    }
    if {$clock eq "" && [lsearch -glob $phrases "clock source*"] >= 0} {
        set clock $name
    }
    list $clock [join $phrases ", "]
}

# ROWS
# Bits of a bus that follow one another along a side, one bit a step in
# either direction, with the same clock and budget, share a row.
set rows {}
foreach side $sides {
    set pins {}
    dict for {name pin} $signals {
        if {[dict get $pin side] eq $side} {
            lappend pins [list [dict get $pin order] $name]
        }
    }
    set row {}
    foreach entry [lsort -integer -index 0 $pins] {
        lassign $entry order name
        set pin [dict get $signals $name]
        lassign [budget $name] clock text
        set bit ""
        set bus $name
        regexp {^(.*)\[(\d+)\]$} $name -> bus bit
        if {[llength $row] && $bit ne "" && [dict get $row bus] eq $bus
                && [dict get $row last_order] == $order - 1
                && [dict get $row clock] eq $clock && [dict get $row budget] eq $text
                && [dict get $row direction] eq [dict get $pin direction]
                && abs($bit - [dict get $row last_bit]) == 1
                && ([dict get $row step] == 0 || $bit - [dict get $row last_bit] == [dict get $row step])} {
            dict set row step [expr {$bit - [dict get $row last_bit]}]
            dict set row last_bit $bit
            dict set row last_order $order
            dict set row last_position [dict get $pin position]
            if {[dict get $pin layer] ni [dict get $row layers]} {
                dict lappend row layers [dict get $pin layer]
            }
            continue
        }
        if {[llength $row]} {
            lappend rows $row
        }
        set row [dict create side $side bus $bus first_name $name first_bit $bit last_bit $bit step 0 \
                     direction [dict get $pin direction] layers [list [dict get $pin layer]] \
                     first_order $order last_order $order \
                     first_position [dict get $pin position] last_position [dict get $pin position] \
                     clock $clock budget $text]
    }
    if {[llength $row]} {
        lappend rows $row
    }
}

# OUTPUT
proc microns {value} {
    global units
    format %.3f [expr {double($value) / $units}]
}

proc table {title widths header body} {
    puts ".. list-table:: $title"
    puts "   :header-rows: 1"
    puts "   :widths: $widths"
    puts ""
    foreach line [concat [list $header] $body] {
        set lead "   * - "
        foreach cell $line {
            puts "$lead$cell"
            set lead "     - "
        }
    }
    puts ""
}

puts ".. Generated by scripts/integration_pins.tcl from the top's routed DEF and func SDC. To regenerate, run make integration-pins, which writes build/alnair_lsu/integration_pins.rst and fails while this copy differs from it, and copy that file here."
puts ""

set body {}
foreach side $sides {
    if {!$side_count($side)} {
        continue
    }
    set layers {}
    set positions {}
    dict for {name pin} $signals {
        if {[dict get $pin side] eq $side} {
            lappend layers [dict get $pin layer]
            lappend positions [dict get $pin position]
        }
    }
    set positions [lsort -real $positions]
    lappend body [list [string totitle $side] [group_digits $side_count($side)] \
                      [join [lsort -unique $layers] ", "] \
                      "[microns [lindex $positions 0]] to [microns [lindex $positions end]]"]
}
table "Signal pins by side" "15 15 20 50" {Side Pins Layers "Span (um)"} $body

set body {}
foreach row $rows {
    set name [dict get $row first_name]
    if {[dict get $row first_order] != [dict get $row last_order]} {
        append name " to \[[dict get $row last_bit]\]"
    }
    set order [dict get $row first_order]
    set position [microns [dict get $row first_position]]
    if {[dict get $row first_order] != [dict get $row last_order]} {
        append order " to [dict get $row last_order]"
        append position " to [microns [dict get $row last_position]]"
    }
    set clock [dict get $row clock]
    if {$clock eq ""} {
        set clock "none"
    }
    lappend body [list $name [dict get $row direction] [dict get $row side] \
                      [join [lsort [dict get $row layers]] ", "] $order $position $clock [dict get $row budget]]
}
table "Signal pins" "22 6 6 7 10 17 9 23" {Pins Dir Side Layer Order "Position (um)" Clock Budget} $body

set body {}
dict for {name shapes} $supplies {
    foreach layer [lsort -unique [lmap shape $shapes {lindex $shape 0}]] {
        set centres {}
        set widths {}
        set spans {}
        foreach shape $shapes {
            lassign $shape shape_layer x0 y0 x1 y1
            if {$shape_layer ne $layer} {
                continue
            }
            if {$x1 - $x0 < $y1 - $y0} {
                lappend centres [expr {($x0 + $x1) / 2.0}]
                lappend widths [expr {$x1 - $x0}]
                lappend spans "y [microns $y0] to [microns $y1]"
                set along x
            } else {
                lappend centres [expr {($y0 + $y1) / 2.0}]
                lappend widths [expr {$y1 - $y0}]
                lappend spans "x [microns $x0] to [microns $x1]"
                set along y
            }
        }
        set centres [lsort -real $centres]
        set pitch ""
        if {[llength $centres] > 1} {
            set pitch [microns [expr {([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1)}]]
        }
        lappend body [list $name $layer [llength $centres] [join [lsort -unique [lmap width $widths {microns $width}]] ", "] \
                          "$along [microns [lindex $centres 0]] to [microns [lindex $centres end]]" $pitch \
                          [join [lsort -unique $spans] ", "]]
    }
}
table "Supply pins" "8 8 8 12 26 10 28" {Net Layer Straps "Width (um)" "Centres (um)" "Pitch (um)" "Extent (um)"} $body

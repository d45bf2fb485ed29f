load_netlist $build_dir/synth.v

# OUTLINE
# The height is one slice under the strip; the width follows from the aspect
# ratio. The row of slices with its channels, the register port on the west
# and the register files on the east must fit across it.
set site_width 0.054
set row_height 0.27
set slice_master [[ord::get_db] findMaster lsu_slice]
set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set slice_width [expr {[$slice_master getWidth] / $units}]
set slice_height [expr {[$slice_master getHeight] / $units}]
set core_height [snap [expr {$slice_height + $strip_height}] [expr {8 * $row_height}]]
set core_width [snap [expr {$aspect * ($core_height + 2 * $core_margin) - 2 * $core_margin}] [expr {8 * $site_width}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set east_width [expr {$core_width - $west_width - 4 * $slice_width - 3 * $slice_channel}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, slices %.3f x %.3f um, east end %.1f um" \
          $core_width $core_height $die_width $die_height $slice_width $slice_height $east_width]
set regfile_width [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getWidth] / $units}]
if {$east_width < $regfile_width + 2 * $macro_halo} {
    error "no room for the register files at the east end"
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
run_hook tracks

# SLICES
# In a row along the south edge, slice 0 west, each under its own slot's pins.
for {set slice 0} {$slice < 4} {incr slice} {
    set x [expr {$core_margin + $west_width + $slice * ($slice_width + $slice_channel)}]
    place_macro -macro_name u_slice$slice -location [list $x $core_margin] -orientation R0
}

# The channels between the slices carry wires only. The slices close M1 to
# M6, so a cell placed down a channel reaches the rest of the die only around
# a slice.
set block [ord::get_db_block]
for {set slice 0} {$slice < 3} {incr slice} {
    set west [[[$block findInst u_slice$slice] getBBox] xMax]
    set east [[[$block findInst u_slice[expr {$slice + 1}]] getBBox] xMin]
    set top [[[$block findInst u_slice$slice] getBBox] yMax]
    odb::dbBlockage_create $block $west [[$block getCoreArea] yMin] $east $top
}

# REGISTER FILES
# One column against the east edge of the core, under the fabric pins, each
# facing west so that all four pin edges open onto the stream engines. The
# ingress pair is on top, next to the stream arbiter that reads it in the
# cycle of its pick, and the egress pair under it.
set regfiles [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] {get_full_name $cell}]]
if {[llength $regfiles] != 4} {
    error "expected 4 fakeregfile_128x64, found [llength $regfiles]"
}
set regfiles [concat [lsearch -all -inline $regfiles *ingress*] [lsearch -all -inline $regfiles *egress*]]
set regfile_height [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getHeight] / $units}]
set x [expr {$core_margin + floor(($core_width - $regfile_width) / $site_width) * $site_width}]
set top [expr {$core_margin + $core_height}]
set y_positions {}
foreach regfile $regfiles {
    set y [expr {$core_margin + floor(($top - $regfile_height - $core_margin) / $row_height) * $row_height}]
    lappend y_positions $y
    set top [expr {$y - 2 * $macro_halo}]
}
if {[lindex $y_positions end] < $core_margin} {
    error "the register files do not fit in one column"
}
# The pins stand every 144 nm, three M4 tracks, so each file sits where its
# pins fall on M4 tracks. Off the tracks, every pin wanted a jog, and the
# router left over a thousand spacing faults along the column.
set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_y [expr {[lindex [$grid getGridY] 0] / $units}]
set track_pitch [expr {([lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]) / $units}]
set pin_box [[[ord::get_db] findMaster fakeregfile_128x64] findMTerm {rdata_out[0]}]
set pin_y [expr {([[$pin_box getBBox] yMin] + [[$pin_box getBBox] yMax]) / 2.0 / $units}]
foreach regfile $regfiles y $y_positions {
    set off [expr {fmod($y + $pin_y - $track_y, $track_pitch)}]
    if {$off > 1e-6 && $track_pitch - $off > 1e-6} {
        set y [expr {$y - $off}]
    }
    place_macro -macro_name $regfile -location [list $x $y] -orientation R0
}

# Each register file has about 200 pins on its west edge, one every three M4
# tracks. Cells placed right against them left the router no way out, so a
# channel in front of the column stays free of cells. It starts west of the
# halo and of the end caps that the rows get at the halo.
set column_south [expr {round([lindex $y_positions end] * $units)}]
set column_north [expr {round(($core_margin + $core_height) * $units)}]
set column_west [expr {round(($x - $macro_halo - 0.54) * $units)}]
odb::dbBlockage_create $block [expr {$column_west - round($pin_channel * $units)}] $column_south \
    $column_west $column_north

# The mouths of the channels between the slices, where the pins of two
# slices and the wires through the channel meet, get a soft blockage, so
# that global placement leaves them to the wires.
for {set slice 0} {$slice < 3} {incr slice} {
    set west [[[$block findInst u_slice$slice] getBBox] xMax]
    set east [[[$block findInst u_slice[expr {$slice + 1}]] getBBox] xMin]
    set top [[[$block findInst u_slice$slice] getBBox] yMax]
    set reach [expr {round($mouth_band * $units)}]
    set mouth [odb::dbBlockage_create $block [expr {$west - $reach}] $top [expr {$east + $reach}] [expr {$top + $reach}]]
    $mouth setSoft
}

# NORTH PINS
# In the DSP core's order, bits ascending. Each slot's pins are spread over
# its own slice and the fabric's over the east end, so that a slot's port
# logic sits straight above its slice and the fabric port beside its buffers.
proc north_ports {groups} {
    global north_fields
    set ports {}
    foreach group $groups {
        regexp {^(slot|fab)} $group -> kind
        foreach field [dict get $north_fields $kind] {
            set bits [lsort -dictionary [lmap port [get_ports ${group}_$field*] {get_full_name $port}]]
            foreach bit $bits {
                if {[regexp "^${group}_${field}(\\\[\\d+\\\])?\$" $bit]} {
                    lappend ports $bit
                }
            }
        }
    }
    return $ports
}

proc spread_pins {ports west east} {
    global north_layer die_height
    set pitch [expr {($east - $west) / [llength $ports]}]
    set x [expr {$west + $pitch / 2}]
    foreach port $ports {
        place_pin -pin_name $port -layer $north_layer -location [list $x $die_height] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return $pitch
}

set north_count 0
for {set slot 0} {$slot < 4} {incr slot} {
    set box [[$block findInst u_slice$slot] getBBox]
    set ports [north_ports [lindex $north_groups $slot]]
    set pitch [spread_pins $ports [expr {[$box xMin] / $units}] [expr {[$box xMax] / $units}]]
    puts [format "north edge: slot%d, %d pins, one every %.3f um" $slot [llength $ports] $pitch]
    incr north_count [llength $ports]
}
set ports [north_ports [lrange $north_groups 4 end]]
set east_start [expr {[[[$block findInst u_slice3] getBBox] xMax] / $units}]
set pitch [spread_pins $ports $east_start [expr {$core_margin + $core_width}]]
puts [format "north edge: fabric, %d pins, one every %.3f um" [llength $ports] $pitch]
incr north_count [llength $ports]
if {$north_count != [llength [get_ports {slot* fab_*}]]} {
    error "north edge: $north_count pins placed, not every slot and fabric port"
}

# WEST PINS
place_pins -hor_layers $west_layers -ver_layers $north_layer \
    -exclude top:* -exclude right:* -exclude bottom:*

# SCAN FLOPS AND GATES
scan_swap_flops
scan_enable_gates

save_stage 1_floorplan

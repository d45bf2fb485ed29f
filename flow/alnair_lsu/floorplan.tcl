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
if {$east_width < 4 * ($regfile_width + $regfile_gap)} {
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
# The fabric buffers sit along the south edge at the east end, below the
# fabric pins, with their pins facing the stream engines to the west.
set regfiles [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] {get_full_name $cell}]]
if {[llength $regfiles] != 4} {
    error "expected 4 fakeregfile_128x64, found [llength $regfiles]"
}
set x [expr {$core_margin + $core_width - 4 * ($regfile_width + $regfile_gap) + $regfile_gap}]
foreach regfile $regfiles {
    place_macro -macro_name $regfile -location [list $x $core_margin] -orientation R0
    set x [expr {$x + $regfile_width + $regfile_gap}]
}

# NORTH PINS
# Spread evenly over the edge in the DSP core's order.
set north_ports {}
foreach group $north_groups {
    regexp {^(slot|fab)} $group -> kind
    set fields [dict get $north_fields $kind]
    foreach field $fields {
        set bits [lsort -dictionary [lmap port [get_ports ${group}_$field*] {get_full_name $port}]]
        foreach bit $bits {
            if {[regexp "^${group}_${field}(\\\[\\d+\\\])?\$" $bit]} {
                lappend north_ports $bit
            }
        }
    }
}
set pitch [expr {($core_width - 4.0) / [llength $north_ports]}]
set x [expr {$core_margin + 2.0 + $pitch / 2}]
foreach port $north_ports {
    place_pin -pin_name $port -layer $north_layer -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
puts "north edge: [llength $north_ports] pins, one every [format %.3f $pitch] um"

# WEST PINS
place_pins -hor_layers $west_layers -ver_layers $north_layer \
    -exclude top:* -exclude right:* -exclude bottom:*

# SCAN FLOPS AND GATES
scan_swap_flops
scan_enable_gates

save_stage 1_floorplan

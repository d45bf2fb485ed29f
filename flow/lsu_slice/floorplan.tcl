load_netlist $build_dir/synth.v

# OUTLINE
# The core holds the cells, with every flop counted as its scan twin, and the
# four SRAMs at the planned utilization. Width and height are rounded up to
# the site and row grid.
set site_width 0.054
set row_height 0.27
set area [planned_area]
set core_width [snap [expr {sqrt($area / $utilization * $aspect)}] [expr {8 * $site_width}]]
set core_height [snap [expr {$area / $utilization / $core_width}] [expr {8 * $row_height}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: %.1f um2 planned, core %.3f x %.3f um, die %.3f x %.3f um" \
          $area $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
run_hook tracks

# SRAMS
# Two banks of two fakeram_256x64 along the south edge, bank 0 west and bank 1
# east. The macros of a bank face each other: the west one is mirrored, so
# both rows of pins open onto the channel between them.
set rams [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] {get_full_name $cell}]]
if {[llength $rams] != 4} {
    error "expected 4 fakeram_256x64, found [llength $rams]"
}
set ram_master [[ord::get_db] findMaster fakeram_256x64]
set ram_width [expr {[$ram_master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set x_west $core_margin
set x_east [expr {$core_margin + $core_width - 2 * $ram_width - $bank_channel}]
set y $core_margin
foreach {ram_west ram_east} $rams x [list $x_west $x_east] {
    place_macro -macro_name $ram_west -location [list $x $y] -orientation MY
    place_macro -macro_name $ram_east \
        -location [list [expr {$x + $ram_width + $bank_channel}] $y] -orientation R0
}

# PINS
# Every port sits on the north edge. The clock enters in the middle, with the
# resolutions and cancels beside it, because a slice's resolution pins drive
# the cancel pins of the three other slices across the top.
set middle [expr {$die_width / 2}]
place_pin -pin_name clk_core -layer M5 -location [list $middle $die_height] -force_to_die_boundary
set cancel_pins [lmap port [get_ports {res_* squash_*}] {get_full_name $port}]
set_io_pin_constraint -pin_names $cancel_pins \
    -region top:[expr {$middle - 12}]-[expr {$middle + 12}]

# The four 128-bit buses are spread bit by bit along the rest of the edge,
# alternating between M3 and M5. Left to the pin placer, they gathered in 40
# um of the edge, and the top's wires leaving them overflowed M4 above the
# slice.
set data_pins {}
for {set bit 0} {$bit < 128} {incr bit} {
    foreach bus {req_a_data req_b_data rsp_a_data rsp_b_data} {
        lappend data_pins $bus\[$bit\]
    }
}
set half [expr {[llength $data_pins] / 2}]
foreach {pins west east} [list [lrange $data_pins 0 [expr {$half - 1}]] 1.0 [expr {$middle - 13}] \
                               [lrange $data_pins $half end] [expr {$middle + 13}] [expr {$die_width - 1.0}]] {
    set pitch [expr {($east - $west) / [llength $pins]}]
    set x [expr {$west + $pitch / 2}]
    set index 0
    foreach pin $pins {
        place_pin -pin_name $pin -layer [lindex $pin_layers [expr {$index % 2}]] \
            -location [list $x $die_height] -force_to_die_boundary
        set x [expr {$x + $pitch}]
        incr index
    }
}
place_pins -hor_layers M4 -ver_layers $pin_layers \
    -exclude left:* -exclude right:* -exclude bottom:*

# SCAN FLOPS AND GATES
scan_swap_flops
scan_enable_gates

save_stage 1_floorplan

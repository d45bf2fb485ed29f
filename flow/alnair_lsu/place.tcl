load_stage 2_pdn
source $grade_dir/$level.layers.tcl
set_routing_layers -signal $signal_layers -clock $grade_clock_layers

# Synthesis buffered high fanouts without knowing where the loads go. Repair
# builds those trees again once the cells are placed.
remove_buffers

# GUIDES
# Global placement keeps each unit in a box that follows the data flow, then
# the boxes go before repair and legalization, so that buffers and small
# moves are free to use any room nearby. Every box is kept clear of all other
# cells while it stands, so the boxes leave room between them for the logic
# that no box holds.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / $units}]
set core_top [expr {[$core yMax] / $units}]
set slice_top [expr {[[[$block findInst u_slice0] getBBox] yMax] / $units}]
set fabric_west [expr {[[[$block findInst u_slice3] getBBox] xMax] / $units}]
set fabric_east $fabric_west
set fabric_south $core_top
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set fabric_east [expr {[[$inst getBBox] xMin] / $units - $macro_halo}]
        set fabric_south [expr {min($fabric_south, [[$inst getBBox] yMin] / $units)}]
    }
}

proc slice_span {slice} {
    global block units
    set box [[$block findInst u_slice$slice] getBBox]
    list [expr {[$box xMin] / $units}] [expr {[$box xMax] / $units}]
}

proc add_guide {name box insts} {
    global block units
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "guide %-10s %5d cells in %6.1f %6.1f %6.1f %6.1f" $name [llength $insts] {*}$box]
}

# West and east ends, in microns, of the pins of a placed block that match a
# pattern.
proc slice_pins {name pattern} {
    global block units
    set west 1e9
    set east -1e9
    foreach iterm [[$block findInst $name] getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            set west [expr {min($west, $x / $units)}]
            set east [expr {max($east, $x / $units)}]
        }
    }
    list $west $east
}

# Standard cells whose names begin with the prefix. DEF escapes the brackets
# in instance names, so the names are compared without backslashes.
proc cells_matching {prefix} {
    global block
    set insts {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0 && ![[$inst getMaster] isBlock]} {
            lappend insts $inst
        }
    }
    return $insts
}

# The slice whose pins a register of the request crossbar drives, and the
# inverters on the way, or an empty list.
proc lane_outputs {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    set cells {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[regexp {^u_slice(\d)$} [$load getName] -> slice]} {
                return [list $slice $cells]
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                lappend cells $load
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    return {}
}

# Each lane register of a slice, its output inverter and the part of the lane
# selection that it alone reads. The logic that several registers read, the
# round robin and the grants back to the requesters above all, goes to the
# middle of the strip: a grant runs from every requester to every slice's
# round robin and back in one cycle, and only the middle is near enough to
# all of them.
set owner {}
set lanes {}
foreach inst [cells_matching u_xbar_request.] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set outputs [lane_outputs $inst]
    if {![llength $outputs]} continue
    lassign $outputs slice inverters
    dict lappend lanes $slice $inst {*}$inverters
    set pins [list [$inst findITerm D]]
    set seen {}
    while {[llength $pins]} {
        set pins [lassign $pins pin]
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set cell [$driver getInst]
        if {[dict exists $seen $cell] || ![string match u_xbar_request.* [$cell getName]] ||
            [string match SDFH* [[$cell getMaster] getName]]} continue
        dict set seen $cell 1
        if {![dict exists $owner $cell]} {
            dict set owner $cell [list $slice $inst]
        } elseif {[lindex [dict get $owner $cell] 1] ne $inst} {
            dict set owner $cell shared
        }
        foreach input [$cell getITerms] {
            if {[$input isInputSignal]} {
                lappend pins $input
            }
        }
    }
}
# A cell that also feeds anything besides its own register and that
# register's other logic is shared too, and so in turn are the cells behind it.
set changed 1
while {$changed} {
    set changed 0
    dict for {cell owned} $owner {
        if {$owned eq "shared"} continue
        set register [lindex $owned 1]
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                set other [$load getInst]
                if {$other eq $cell || $other eq $register} continue
                if {![dict exists $owner $other] || [dict get $owner $other] ne $owned} {
                    dict set owner $cell shared
                    set changed 1
                }
            }
            if {[llength [[$output getNet] getBTerms]]} {
                dict set owner $cell shared
                set changed 1
            }
        }
    }
}

set placed {}
dict for {slice cells} $lanes {
    foreach cell $cells {
        dict set placed $cell 1
    }
}
set arbitration {}
foreach inst [cells_matching u_xbar_request.] {
    if {[dict exists $placed $inst]} continue
    if {[dict exists $owner $inst] && [dict get $owner $inst] ne "shared"} {
        dict lappend lanes [lindex [dict get $owner $inst] 0] $inst
    } else {
        lappend arbitration $inst
    }
}

# Slot ports under their pins, each over its own slice.
for {set slot 0} {$slot < 4} {incr slot} {
    lassign [slice_span $slot] west east
    add_guide slot$slot [list $west [expr {$core_top - $slot_band}] $east $core_top] [cells_matching u_slot$slot.]
}

# Lane selection and registers over their slice, under the slot ports. The
# request buses then run along the upper half of the strip, clear of the
# slices' pins, and each lane register reaches its pins straight down.
for {set slice 0} {$slice < 4} {incr slice} {
    lassign [slice_span $slice] west east
    add_guide lanes$slice [list $west [expr {$core_top - $slot_band - $lane_band}] $east \
        [expr {$core_top - $slot_band}]] [dict get $lanes $slice]
}

# Each half of the response select on the slices' edge, centred between the
# response pins of its two slices, so that every lane reaches the selection
# of each requester in about half a slice.
for {set half 0} {$half < 2} {incr half} {
    set west_pins [slice_pins u_slice[expr {2 * $half}] rsp_*_data*]
    set east_pins [slice_pins u_slice[expr {2 * $half + 1}] rsp_*_data*]
    set middle [expr {([lindex $west_pins 0] + [lindex $west_pins 1] + [lindex $east_pins 0] + [lindex $east_pins 1]) / 4}]
    add_guide response$half [list [expr {$middle - $response_width / 2}] $slice_top \
        [expr {$middle + $response_width / 2}] [expr {$slice_top + $response_band}]] \
        [cells_matching "u_xbar_response.g_half\[$half\]."]
}

# Round robin and grants over the gap between slices 1 and 2, the middle of
# the requesters and clear of the slices' pins.
set middle [expr {([lindex [slice_span 1] 1] + [lindex [slice_span 2] 0]) / 2}]
add_guide arbitration [list [expr {$middle - $arbitration_width / 2}] $slice_top \
    [expr {$middle + $arbitration_width / 2}] [expr {$slice_top + $response_band}]] $arbitration

# Stream engines, their arbiter and the fabric port beside the register
# files, and the register port at the west end.
add_guide fabric [list $fabric_west $fabric_south $fabric_east $core_top] \
    [concat [cells_matching g_engine] [cells_matching u_stream_arbiter.] [cells_matching u_fabric_port.]]
add_guide register [list $core_west $slice_top [lindex [slice_span 0] 0] $core_top] \
    [cells_matching u_register_port.]

# FIRST PLACEMENT
# Placement weights nets by timing but leaves the netlist alone. Buffers that
# it chose while the guides stand would be pushed out of the boxes to any
# free room, so buffering waits for repair, once the guides are gone.
global_placement -timing_driven -density 0.6 -keep_resize_below_overflow 0

# SCAN CHAINS
# The slices' chains pass straight through the top. The top's own flops
# fill the remaining scan ports, one chain on clk_cfg and the rest on
# clk_core.
set cfg_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_ports {}
for {set chain $slice_scan_ports} {$chain < $cfg_chain} {incr chain} {
    lappend core_ports [list scan_in\[$chain\] scan_out\[$chain\]]
}
set lengths [scan_stitch clk_core $core_ports west $scan_avoid_last]
lappend lengths {*}[scan_stitch clk_cfg [list [list scan_in\[$cfg_chain\] scan_out\[$cfg_chain\]]] west $scan_avoid_last]
foreach length $lengths {
    if {$length > $scan_max_length} {
        error "scan chain of $length flops is over $scan_max_length"
    }
}

# The reset and request synchronizers sit side by side at the west pins, so
# a chain can end on two first stages in a row, and the stitch moves only
# the last of them away. The last flop that matches no pattern then moves to
# the end of its chain.
proc clear_chain_end {scan_out patterns} {
    set port [[ord::get_db_block] findBTerm $scan_out]
    set chain {}
    set net [$port getNet]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
            error "scan: the chain to $scan_out is broken"
        }
        set chain [linsert $chain 0 [$driver getInst]]
        set net [[[$driver getInst] findITerm SI] getNet]
        if {[lsearch -glob [lmap bterm [$net getBTerms] {$bterm getName}] scan_in*] >= 0} break
    }
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set avoided 0
        foreach pattern $patterns {
            if {[string match $pattern [[lindex $chain $index] getName]]} {
                set avoided 1
            }
        }
        if {!$avoided} break
    }
    if {$index < 0 || $index == [llength $chain] - 1} {
        return
    }
    set moved [lindex $chain $index]
    set tail [[[lindex $chain end] findITerm QN] getNet]
    [[lindex $chain [expr {$index + 1}]] findITerm SI] connect [[$moved findITerm SI] getNet]
    [$moved findITerm SI] connect $tail
    $port disconnect
    $port connect [[$moved findITerm QN] getNet]
    puts "scan: [$moved getName] moved to the end of the chain to $scan_out"
}

foreach pair [concat $core_ports [list [list scan_in\[$cfg_chain\] scan_out\[$cfg_chain\]]]] {
    clear_chain_end [lindex $pair 1] $scan_avoid_last
}

# The west pins move next to the ends of the chains.
place_pins -hor_layers $west_layers -ver_layers $north_layer \
    -exclude top:* -exclude right:* -exclude bottom:*

# SECOND PLACEMENT
# The second placement also swells cells where global routes crowd: on the
# 75.6 um and 86.4 um strips alike, the response crossbar's wires and their
# buffers overflowed M4 and M6 in columns over slice 1 and slice 2.
global_placement -incremental -timing_driven -routability_driven -density 0.6 -keep_resize_below_overflow 0

# The guides end here.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# CHECKS
check_macros
check_supplies floorplan
check_constraints

save_stage 3_place

set design alnair_lsu
set sdc_file constraints/alnair_lsu.func.sdc
set level_lefs [list $platform/lef/fakeregfile_128x64.lef build/lsu_slice/lsu_slice.lef]
set level_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib build/lsu_slice/lsu_slice_$corner.lib]

# FLOORPLAN
set aspect 3.5                      ;# width over height
set core_margin 1.08
set slice_channel 10.8              ;# at most 12 um between slices
set strip_height 102.6              ;# crossbar and response buses above the slices
set west_width 43.2                 ;# register port
set macro_halo 1.08

# PINS
# Wide interfaces on the north edge in the DSP core's order, bits ascending.
set north_groups {slot0 slot1 slot2 slot3 fab_in fab_out}
set north_fields {
    slot    {req_valid req_ready req_op req_queue req_data rsp_valid rsp_ready rsp_hit rsp_data}
    fab     {tvalid tready tdata tdest tlast}
}
set north_layer M5
set west_layers {M4 M6}

# PLACEMENT
# Sizes of the placement guides in the strip. The slot ports take its top,
# the lane selection the band under them, and the first response stage and
# the round robin the band along the slices.
set slot_band 27.0                  ;# slot ports, under the north pins
set lane_band 18.9                  ;# lane selection and registers
set response_band 51.3              ;# first response stage and round robin
set response_width 86.4             ;# first response stage, across a slice gap
set pin_channel 5.4                 ;# kept free of cells in front of the register files' pins
set mouth_band 5.4                  ;# soft blockage over the mouths of the slice channels
set arbitration_width 32.4          ;# round robin of the request crossbar

# ROUTING
set signal_layers M2-M7

# SCAN
# The first sixteen scan ports belong to the slices' chains and the last one
# to the clk_cfg chain; the rest are the top's clk_core chains.
set slice_scan_ports 16
set scan_max_length 1000
set scan_avoid_last {*.first_stage*}

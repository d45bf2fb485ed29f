set design lsu_slice
set sdc_file constraints/lsu_slice.func.sdc
set level_lefs [list $platform/lef/fakeram_256x64.lef]
set level_libs [list $platform/lib/NLDM/fakeram_256x64.lib]

# FLOORPLAN
set utilization 0.54                ;# cells and macros over the core
set aspect 1.2                      ;# width over height
set core_margin 1.08                ;# four rows
set bank_channel 10.8               ;# between the two macros of a bank
set macro_halo 1.08

# ROUTING
set signal_layers M2-M6
set pin_layers {M3 M5}

# SCAN
set scan_chains 4
set scan_max_length 1000

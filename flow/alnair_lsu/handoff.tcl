# The top reads the slice's hand-off views, so that its own views rest on
# what the integrator gets.
set level_lefs [list $platform/lef/fakeregfile_128x64.lef build/handoff/lsu_slice/lsu_slice.lef]
set level_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib build/handoff/lsu_slice/lsu_slice_$corner.lib]

source flow/handoff.tcl

load_stage 1_floorplan

# TAPS
# Row pieces under 14 um, down the slice channels and between the register
# files, are dropped: they hold no cells and would get no tap within reach.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails, M3 and M6 straps, then M7 up to the M8/M9 mesh that carries the
# supply pins. The slices block M1 to M6, so only M7 and above cross them.
# The rails are fed from M3 straps, not from M5 as in the slice. An M5
# strap needs a via stack down to every rail of its net, and each stack's
# M4 landing takes a horizontal track, so the gcells beside an M5 strap were
# where the strip's global route overflowed, one track each. An M3 strap
# reaches the rails with one via each and climbs to M6 only where it crosses
# an M6 strap, every 5.4 um. The M7 pairs stand clear of the slices' clock
# pins: a pair over slice 0's pin left its clock drop no way down, and global
# routing overflowed in the gcell row along the slice's edge. A second set of
# M7 pairs, 7.4 um east of the first and also clear of the four clock pins,
# halves the run of the slices' M6 pins and of the M6 straps over the
# register files to the nearest M7. With one set, sign-off's static drop was
# 2.2% at the register files and 1.6% in the slices, against 1.5%.
# M8 and M9 carry no signals and are as dense as the kit allows (2 um wide,
# the maximum, 1 um apart). Fed from bumps 50 um apart, straps of 1.6 um
# every 16.2 um dropped 2.5% to 2.9% in the slices, most of it in the mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 5.31 -pitch 10.8 -offset 0.333 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.01
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 9.41
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
# The kit's V6 and V8 spacing needs wider cut pitches than the defaults.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# The M7 straps drop onto the slices' M6 supply pins.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells lsu_slice -halo $macro_halo
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# REGISTER FILE GRID
# The register files' supply pins are M4 strips, joined to the M6 straps
# through M5 straps of their own.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo $macro_halo
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen
check_supplies floorplan

save_stage 2_pdn

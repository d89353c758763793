# =============================================================================
# pdn_top.tcl : top power grid, M1 to M9
# =============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails and M5 and M6 straps feed the top's own cells. M7 crosses the partitions
# to pick up their M6 pins, and M8 and M9 span the whole die. V6 and V7 cuts
# need 45 nm of space and V8 cuts 57 nm, more than the default via arrays keep.
# M8 and M9 carry no signal, so they are a dense mesh: each feed point's
# current spreads over it rather than along one strap. At 1.8 um the straps
# stay under the LEF's 2.0 um maximum and the 1.805 um width that asks for two
# cuts, and the pitch of 8.64 um puts a strap of each rail every 8.64 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.88 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 2.52 -pitch 8.64 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 2.52 -pitch 8.64 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are the M6 straps, joined by vias up to the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells sde_partition
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08

# Map banks
# Supply strips on M4 across each bank, crossed by the M5 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_256x256 \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid banks -layers {M4 M5}

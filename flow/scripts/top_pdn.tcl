# Top power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails in the rows, M7 to M9 straps over the whole die, supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch $::env(TOP_M7_STRAP_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch $::env(TOP_M8_STRAP_PITCH) -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch $::env(TOP_M9_STRAP_PITCH) -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 straps meet the M7 straps that cross them. Space the V6 cuts at
# 78 nm, because the stock via arrays break the cut spacing rule above M6.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells kvc_part
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply bars meet the M7 straps through via stacks
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256 fakeram7_256x256} \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid srams -layers {M4 M7} -cut_pitch 0.078

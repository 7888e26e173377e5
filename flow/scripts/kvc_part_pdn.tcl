# Partition power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails, M5 and M6 straps, supply pins on the M6 straps. The M5 straps stand
# clear of the side edges, where their via stacks to M2 would crowd the M4 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $::env(PART_M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PART_M6_STRAP_WIDTH) -spacing 0.096 \
  -pitch $::env(PART_M6_STRAP_PITCH) -offset $::env(PART_M6_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Banks: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid banks -layers {M4 M5}

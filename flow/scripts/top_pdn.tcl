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
foreach layer {M7 M8 M9} {
  set width $::env(TOP_${layer}_STRAP_WIDTH)
  set pitch $::env(TOP_${layer}_STRAP_PITCH)
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch \
    -offset $::env(TOP_${layer}_STRAP_OFFSET)
}
add_pdn_connect -grid core -layers {M1 M2}
# Space the cuts of V6 at 78 nm and of V8 at 114 nm, because the stock via arrays break the cut
# spacing rules above M6.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 straps meet the M7 straps that cross them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(TOP_PARTITION)
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply bars meet M5 straps, which M6 straps gather up to the M7 straps. A via
# stack from every bar to M7 would close a third of the M6 tracks over the SRAMs, and the stream
# outputs cross the sink SRAMs on M6 to the east edge.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256 fakeram7_256x256} \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

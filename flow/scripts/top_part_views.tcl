# Partition views for the top

# Load one corner and the placed partition
foreach lib_file $::env(TOP_VIEW_LIBS) {
  read_liberty $lib_file
}
read_db $::env(TOP_PART_DB)

# Estimate wires from the placement. The partition has no clock tree yet, so its arcs from clk
# count from an ideal clock.
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(TOP_VIEW_SDC)
estimate_parasitics -placement

# Write the timing view of this corner
write_timing_model -library_name [[ord::get_db_block] getName]_$::env(TOP_VIEW_CORNER) $::env(TOP_VIEW_LIB)
puts "Views: timing model of the $::env(TOP_VIEW_CORNER) corner in $::env(TOP_VIEW_LIB)"

# Write the mean clock arrival of the partition's registers, which the top's clock step reads
set mean_file [open [file rootname $::env(TOP_VIEW_LIB)].mean w]
puts $mean_file [format %.3f [mean_clock_arrival clk]]
close $mean_file

# Write the abstract once, with the slow corner
if {[info exists ::env(TOP_VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEW_LEF)
  puts "Views: abstract in $::env(TOP_VIEW_LEF)"
}

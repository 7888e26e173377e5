# Netlist and parasitic estimate of a level

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
if {[info exists ::env(VIEW_LIBS)]} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
}
if {![file exists $::env(VIEW_DEF)]} {
  puts "level_views: FAIL, no layout [string map [list [pwd]/ {}] $::env(VIEW_DEF)]"
  exit 1
}
read_def $::env(VIEW_DEF)
puts "level_views: read [file tail $::env(VIEW_DEF)], [llength [[ord::get_db_block] getInsts]] instances"

# Write the netlist without taps and fill, which have no signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
puts "level_views: netlist [string map [list [pwd]/ {}] $::env(VIEW_NETLIST)]"

# Estimate the wires from the placement, for development before extraction
if {[info exists ::env(VIEW_ESTIMATE_SPEF)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(VIEW_ESTIMATE_SPEF)
  puts "level_views: placement estimate of the parasitics in [string map [list [pwd]/ {}] $::env(VIEW_ESTIMATE_SPEF)]"
}

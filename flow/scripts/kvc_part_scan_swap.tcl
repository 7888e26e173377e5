# Scan flop swap

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flop by its scan twin under the same name and nets, and tie its enable to scan_en.
# The twin adds SE and SI (odb can't swap masters with other pins); SI stays open until the chains
# are stitched after the first global placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} continue
  set name [$inst getName]
  if {[string match $::env(PART_SCAN_EXCLUDE) $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped for scan flops, $kept left out as synchronizer stages"

# Fail on flops that have no scan twin
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name] && ![string match $::env(PART_SCAN_EXCLUDE) [$inst getName]]} {
    utl::error FLW 904 "[$inst getName] ($name) has no scan twin."
  }
}

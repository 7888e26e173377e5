# Layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(PART_LEFS) {
  read_lef $lef
}
read_def $::env(PART_DEF)

# Show cells, banks and pins; leave out supply nets, tracks and labels
set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Names Misc/Labels Tracks/Pref {Tracks/Non Pref}} {
  lappend options -display_option [list $control false]
}

# Save a small picture
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set resolution [expr {[info exists ::env(PART_PICTURE_RESOLUTION)] ? $::env(PART_PICTURE_RESOLUTION) : 0.27}]
save_image {*}$options -resolution $resolution \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] $::env(PART_PICTURE)
puts "Picture: $::env(PART_PICTURE), [file size $::env(PART_PICTURE)] bytes"

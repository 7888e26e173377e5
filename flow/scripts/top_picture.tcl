# Top placement picture

# Read the views and the placed DEF
read_lef $::env(TOP_PICTURE_TECH_LEF)
foreach lef $::env(TOP_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_PICTURE_DEF)

# Draw the cells without the supply straps, fine enough that each standard cell shows
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(TOP_PICTURE)
puts "Picture: $::env(TOP_PICTURE)"

# Top timing summary

# Print setup and hold slack and their negative totals at each corner, in ns, behind a label.
# Return the worst setup and hold slack over the corners.
proc top_timing_summary {label} {
  set worst_setup 1e9
  set worst_hold 1e9
  foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    set setup_total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    set hold_total [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
    puts [format "%s %-5s setup wns %7.3f tns %8.3f  hold wns %7.3f tns %8.3f" $label [$scene name] \
      $setup $setup_total $hold $hold_total]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  return [list $worst_setup $worst_hold]
}

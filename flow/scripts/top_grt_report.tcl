# Top global route judgement

source $::env(TOP_HOOKS)/top_summary.tcl

# The route reached this hook without overflow, since global routing stops on congestion.
# Stop here too when timing is not nearly met on the routes' parasitics, before detailed routing.
lassign [top_timing_summary "Global route:"] setup hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$setup < $::env(TOP_GRT_SETUP_LIMIT) || $hold < $::env(TOP_GRT_HOLD_LIMIT)} {
  utl::error FLW 990 [format "Global route: setup %.3f ns or hold %.3f ns is below its limit (%s, %s ns)." \
    $setup $hold $::env(TOP_GRT_SETUP_LIMIT) $::env(TOP_GRT_HOLD_LIMIT)]
}
puts [format "Global route: timing nearly met, setup %.3f ns and hold %.3f ns at worst" $setup $hold]

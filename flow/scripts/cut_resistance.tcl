# Cut resistances for extraction

# The platform's RC settings give each via layer's resistance (set_layer_rc -via, in the
# libraries' kilohms), but the extractor reads a cut's resistance from the technology database,
# in ohms, where the technology LEF gives none: without this, extracted wires carry no via
# resistance and long nets through many cuts look faster than they are.
proc set_cut_resistances {rc_file} {
  set handle [open $rc_file]
  set text [read $handle]
  close $handle
  set count 0
  foreach {match layer value} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      utl::error FLW 930 "No cut layer $layer in the technology."
    }
    $tech_layer setResistance [expr {$value * 1000.0}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 931 "No via resistance in $rc_file."
  }
  puts "Extraction: resistance of $count cut layers from [file tail $rc_file]"
}
set_cut_resistances $::env(PLATFORM_DIR)/setRC.tcl

# Clock tree preparation

# The project's options of timing repair, for the repair after the tree
source $::env(LAYPNR_REPAIR_TCL)

# Estimate clock wires as M5, where the tree is routed; the platform's average is far more resistive.
set_wire_rc -clock -layer M5

# Take the banks' clock pins off the clock before the tree is built. The tree builder would
# give them a macro tree of their own, clocked well apart from the registers that feed them;
# the post-tree hook hangs them on the register tree instead.
set ::part_bank_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend ::part_bank_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Clock tree: [llength $::part_bank_clocks] bank clock pins taken off the clock"

# Take the spare flops off the clock too. As sinks spread over every free row they lengthened the
# tree (mean register arrival 312 ps after the tree at the slow corner, 297 ps without them), and
# each picosecond there costs hold buffers at the bus inputs. The post-tree hook hangs each on the
# ungated leaf nearest to it.
set ::part_spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_c* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend ::part_spare_flops [$inst getName]
  [$inst findITerm CLK] disconnect
}
puts "Clock tree: [llength $::part_spare_flops] spare flop clock pins taken off the clock"

# Rebuild the feedthroughs with a repeater at each pin
source $::env(PART_FEEDTHROUGHS_TCL)

# Top metal-only ECO of release 1.5: DROPPED revision 3 (STATUS[2] ANY, DROPPED[8] AGAIN, ID
# 0x4B564303) built from the spare cells of release 1.4's routed top.
#
# No cell is added, removed, moved or resized. The change is a patch netlist, written below in the
# spare kinds that the clusters hold; each of its gates is bound to the nearest unused spare of its
# kind, and the spares' pins are taken off their cluster's tie net and wired to the patch. AGAIN is
# held in a spare flop, which keeps its clock, scan enable and place in its scan chain. The new and
# changed nets are routed on M1 to M4; every other net keeps its wires, and M5 to M9 are left as
# they are.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_start.odb 5_0_eco_start.sdc
source $::env(TOP_HOOKS)/top_summary.tcl
source $::env(TOP_HOOKS)/cut_resistance.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set_propagated_clock [all_clocks]

proc fail {message} {
  utl::error FLW 990 "ECO: $message"
}

# --- The start: every cell's master, place and status, and every net's pins -----------------------

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# Shapes of a net's wire: {layer x0 y0 x1 y1} for wires, {via name x y} for vias
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
    } else {
      lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}
proc shape_level {shape} {
  if {[lindex $shape 0] eq "via"} {
    set via [lindex $shape 1]
    set top 0
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set top [expr {max($top, [$layer getRoutingLevel])}]
      }
    }
    return $top
  }
  return [[lindex $shape 0] getRoutingLevel]
}

set start_shapes [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set start_shapes [$net getName] [wire_shapes [$net getWire]]
  }
}

proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}
extract_corners $results/5_0_eco_start.spef
top_timing_summary "ECO: start"

# --- Nets of the start design that the patch reads -------------------------------------------------

# Registers by their RTL names. The flops have QN alone, so a register is read inverted.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regsub {\$_[A-Z0-9_]*$} $name {} base]} {
    dict set registers $base $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    fail "no register $name in the start design."
  }
  return [dict get $::registers $name]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected."
  }
  return $net
}
proc inverted {name} {
  return [pin_net [register $name] QN]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets of the start's logic that carry a value the patch needs, by name, each with the master
# that drives it in release 1.4's layout; a layout that differs stops the ECO here. The values were
# found by evaluating each net's cone over the registers that it reads, and the equivalence checks
# against the new RTL prove the result.
set signals [dict create]
foreach {signal name master meaning} {
  execute    _15589_ AND3x1_ASAP7_75t_L {u_regfile state is S_EXECUTE}
  write_now  _15590_ AND2x2_ASAP7_75t_R {S_EXECUTE and req_write}
  hit_dropped _21484_ INVx1_ASAP7_75t_R {hit_dropped}
  reset_n    net4332 BUFx3_ASAP7_75t_R {u_regfile.reset_n}
  drop       _23862_ INVx1_ASAP7_75t_R {the ring controller drops the token in this cycle}
  hit_status _25363_ INVx1_ASAP7_75t_R {hit_status}
  decode_0   net5286 AND3x1_ASAP7_75t_R {token_layer is 0}
  decode_1   _17599_ AND3x1_ASAP7_75t_L {token_layer is 1}
  decode_2   _17602_ AND3x1_ASAP7_75t_R {token_layer is 2}
  decode_3   _17604_ AND3x1_ASAP7_75t_R {token_layer is 3}
  decode_4   net3488 INVx1_ASAP7_75t_R {token_layer is 4}
  decode_5   net5285 AND3x1_ASAP7_75t_R {token_layer is 5}
  decode_6   _17597_ AND3x1_ASAP7_75t_L {token_layer is 6}
  decode_7_n _17610_ OR3x1_ASAP7_75t_SL {token_layer is not 7}
} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name ($meaning) in the start design."
  }
  set driver [net_driver $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $master} {
    fail "net $name ($meaning) is not driven by $master as in release 1.4."
  }
  dict set signals $signal $net
}
foreach {signal register} {
  write_n       u_regfile.req_write
  hit_id_n      u_regfile.hit_id
  wstrb_1_n     u_regfile.req_wstrb[1]
  wdata_8_n     u_regfile.req_wdata[8]
} {
  dict set signals $signal [inverted $register]
}
for {set layer 0} {$layer < 8} {incr layer} {
  dict set signals dropped_n_$layer [inverted "u_regfile.dropped\[$layer\]"]
}

# --- The patch -------------------------------------------------------------------------------------
#
# The new RTL's next states that differ from release 1.4's (found by synthesizing it: cack_rdata
# bits 0, 2 and 8, and the new register again), in the kinds of the spare clusters. X is a read
# performed in this cycle (S_EXECUTE and not req_write); each read data bit gains a term that is 0
# outside X, so it is ORed onto the bit's old next state:
#   cack_rdata[0] |= X & hit_id                      (ID bit 0 of revision 3)
#   cack_rdata[2] |= X & hit_status & ANY            (STATUS[2])
#   cack_rdata[8] |= X & hit_dropped & again         (DROPPED[8])
#   again'        = reset_n & (set | again & ~clear)
#   set           = drop & dropped[token_layer]
#                 = drop & &(~(decode_L & ~dropped_L)), L = 0..7
# where decode_L & ~dropped_L (found_L below) is a drop of layer L that finds its bit at 0.
#   clear         = write_now & hit_dropped & req_wstrb[1] & req_wdata[8]
#   ANY           = |dropped = ~&dropped_n
# The clusters hold NAND2, NOR2, INV, AND2, AND3, AND4, OR2, AO21, AO22, OA21, XOR2 and BUF, one
# or two clusters' worth of each kind lie near the register file, and the patch is written in
# what the two nearest hold: the three-input ANDs with an inverted input are NOR2s of a NAND2,
# cack_rdata[8]'s OR is an AO22 with both B inputs on the old next state, a two-input AND is an
# OA21 with both A inputs on one net, and the last AND of set is a NOR2 of two inverters. The start
# nets that the patch reads carry no wire above M4, so that the ones routed anew stay below M5:
# decode 7 is taken inverted from the decoder's OR3, and hit_status from the inverter behind its
# flop. The gates are bound in the order below: first those at the end of the read data
# path, which has the least slack, so that they take the cluster nearest to the register file.
#
# output          kind   pins
set patch {
  rdata_next_8    AO22   {A1 read_again A2 hit_dropped B1 rdata_old_8 B2 rdata_old_8}
  rdata_next_2    AO21   {A1 read_status A2 any B rdata_old_2}
  rdata_next_0    OR2    {A rdata_old_0 B read_id}
  read_n          NAND2  {A execute B write_n}
  read_again      NOR2   {A read_n B again_n}
  read_status     NOR2   {A read_n B hit_status_n}
  hit_status_n    INV    {A hit_status}
  read_id         NOR2   {A read_n B hit_id_n}
  low_clear_n     AND4   {A dropped_n_0 B dropped_n_1 C dropped_n_2 D dropped_n_3}
  high_clear_n    AND4   {A dropped_n_4 B dropped_n_5 C dropped_n_6 D dropped_n_7}
  any             NAND2  {A low_clear_n B high_clear_n}
  again_next      OA21   {A1 set A2 hold B reset_n}
  hold            NOR2   {A again_n B clear}
  clear           AND3   {A write_now B hit_dropped C clear_bits}
  clear_bits      NOR2   {A wstrb_1_n B wdata_8_n}
  set             NOR2   {A layers_low_n B layers_high_n}
  layers_low_n    INV    {A layers_low}
  layers_high_n   INV    {A layers_high}
  layers_low      AND3   {A miss_0 B miss_1 C miss_2}
  layers_high     AND2   {A drop B miss_3_to_7}
  miss_3_to_7     OA21   {A1 miss_3_to_6 A2 miss_3_to_6 B miss_7}
  miss_3_to_6     NOR2   {A found_3_to_5 B found_6}
  miss_7          NAND2  {A decode_7 B dropped_n_7}
  decode_7        INV    {A decode_7_n}
  miss_0          NAND2  {A decode_0 B dropped_n_0}
  miss_1          NAND2  {A decode_1 B dropped_n_1}
  miss_2          NAND2  {A decode_2 B dropped_n_2}
  found_3_to_5    AO21   {A1 decode_5 A2 dropped_n_5 B found_3_4}
  found_3_4       AO22   {A1 decode_3 A2 dropped_n_3 B1 decode_4 B2 dropped_n_4}
  found_6         AND2   {A decode_6 B dropped_n_6}
}
# Register next states that the patch takes over: register, new next state, old next state
set next_states {
  u_regfile.cack_rdata[0] rdata_next_0 rdata_old_0
  u_regfile.cack_rdata[2] rdata_next_2 rdata_old_2
  u_regfile.cack_rdata[8] rdata_next_8 rdata_old_8
}
set functions {
  read_n {X, inverted} read_id {X & hit_id} rdata_next_0 {cack_rdata[0] next state}
  low_clear_n {DROPPED[3:0] all 0} high_clear_n {DROPPED[7:4] all 0} any {ANY}
  read_status {X & hit_status} rdata_next_2 {cack_rdata[2] next state}
  read_again {X & again} rdata_next_8 {cack_rdata[8] next state}
  clear_bits {req_wstrb[1] & req_wdata[8]} clear {clearing write of AGAIN} hold {again & ~clear}
  set {AGAIN set} again_next {AGAIN next state}
  layers_low_n {a layer 0 to 2 drop finds its bit 0} layers_high_n {no drop, or a layer 3 to 7 drop finds its bit 0}
  layers_low {no layer 0 to 2 drop finding its bit 0} layers_high {a drop, and none of layer 3 to 7 finding its bit 0}
  miss_3_to_7 {no layer 3 to 7 drop finding its bit 0} miss_3_to_6 {no layer 3 to 6 drop finding its bit 0}
  miss_7 {no layer 7 drop finding its bit 0} decode_7 {token_layer is 7} hit_status_n {hit_status, inverted}
  miss_0 {no layer 0 drop finding its bit 0} miss_1 {no layer 1 drop finding its bit 0}
  miss_2 {no layer 2 drop finding its bit 0} found_3_to_5 {a layer 3 to 5 drop finds its bit 0}
  found_3_4 {a layer 3 or 4 drop finds its bit 0} found_6 {a layer 6 drop finds its bit 0}
}

# --- The spares ------------------------------------------------------------------------------------

# The plan that the spare insertion wrote: name, cluster, master, place
set plan [dict create]
set plan_file [open $::env(ECO_SPARE_PLAN)]
gets $plan_file header
if {$header ne "name\tcluster\tmaster\tx_um\ty_um"} {
  fail "the spare plan $::env(ECO_SPARE_PLAN) has an unknown header."
}
while {[gets $plan_file line] >= 0} {
  lassign [split $line \t] name cluster master x y
  dict set plan $name [list $cluster $master]
}
close $plan_file

set kind_master {
  NAND2 NAND2x1_ASAP7_75t_R NOR2 NOR2x1_ASAP7_75t_R INV INVx1_ASAP7_75t_R AND2 AND2x2_ASAP7_75t_R
  AND3 AND3x1_ASAP7_75t_R AND4 AND4x1_ASAP7_75t_R OR2 OR2x2_ASAP7_75t_R AO21 AO21x1_ASAP7_75t_R
  AO22 AO22x1_ASAP7_75t_R OA21 OA21x2_ASAP7_75t_R XOR2 XOR2x1_ASAP7_75t_R BUF BUFx2_ASAP7_75t_R
  FLOP SDFHx1_ASAP7_75t_R
}
# Unused spares by master: each still has every input on its cluster's tie net
proc tie_net_of {name} {
  regsub {_[^_]+$} $name _tielo tie
  return $tie
}
set unused [dict create]
foreach name [dict keys $plan] {
  lassign [dict get $plan $name] cluster master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "spare $name of the plan is not in the layout."
  }
  if {[[$inst getMaster] getName] ne $master} {
    fail "spare $name is no longer a $master."
  }
  if {[string match TIELO* $master]} continue
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [tie_net_of $name]} {
        set tied 0
      }
    }
  }
  if {$tied} {
    dict lappend unused $master $inst
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc take_spare {master x y} {
  if {![dict exists $::unused $master] || ![llength [dict get $::unused $master]]} {
    fail "no unused spare $master is left."
  }
  set best ""
  set best_distance 1e30
  foreach inst [dict get $::unused $master] {
    lassign [center $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set ::unused $master [lsearch -all -inline -not -exact [dict get $::unused $master] $best]
  return [list $best [expr {$best_distance / $::dbu}]]
}

# AGAIN: the unused spare flop nearest to the register file's DROPPED flops
set xs {}
set ys {}
for {set layer 0} {$layer < 8} {incr layer} {
  lassign [center [register "u_regfile.dropped\[$layer\]"]] x y
  lappend xs $x
  lappend ys $y
}
set anchor_x [expr {[tcl::mathop::+ {*}$xs] / 8.0}]
set anchor_y [expr {[tcl::mathop::+ {*}$ys] / 8.0}]
lassign [take_spare [dict get $kind_master FLOP] $anchor_x $anchor_y] again_flop again_distance
set used [list [list [$again_flop getName] FLOP {AGAIN register} $again_distance]]
set again_n [[$again_flop findITerm QN] getNet]
if {$again_n eq "NULL"} {
  fail "spare flop [$again_flop getName] has no scan output net."
}
dict set signals again_n $again_n
puts "ECO: AGAIN in [$again_flop getName], [format %.1f $again_distance] um from the DROPPED flops"

# Old next states
foreach {register new old} $next_states {
  dict set signals $old [pin_net [register $register] D]
}

# Bind each gate, in the patch's order, to the nearest unused spare of its kind. A gate's place is
# the mean of the cells that it joins: the drivers of its inputs and the registers or bound gates
# that it feeds.
set bound [dict create]
proc joined_places {output pins} {
  set places {}
  foreach {pin signal} $pins {
    if {[dict exists $::bound $signal]} {
      lappend places [center [dict get $::bound $signal]]
    } elseif {[dict exists $::signals $signal]} {
      set driver [net_driver [dict get $::signals $signal]]
      if {$driver ne ""} {
        lappend places [center [$driver getInst]]
      }
    }
  }
  foreach {register new old} $::next_states {
    if {$new eq $output} {
      lappend places [center [register $register]]
    }
  }
  foreach {other kind other_pins} $::patch {
    if {$other ne $output && [dict exists $::bound $other]} {
      foreach {pin signal} $other_pins {
        if {$signal eq $output} {
          lappend places [center [dict get $::bound $other]]
        }
      }
    }
  }
  if {$output eq "again_next"} {
    lappend places [center $::again_flop]
  }
  return $places
}
foreach {output kind pins} $patch {
  set places [joined_places $output $pins]
  if {![llength $places]} {
    fail "gate $output joins no placed cell."
  }
  set x [expr {[tcl::mathop::+ {*}[lmap p $places { lindex $p 0 }]] / double([llength $places])}]
  set y [expr {[tcl::mathop::+ {*}[lmap p $places { lindex $p 1 }]] / double([llength $places])}]
  lassign [take_spare [dict get $kind_master $kind] $x $y] inst distance
  dict set bound $output $inst
  lappend used [list [$inst getName] $kind [dict get $functions $output] $distance]
}

# --- Rewire ----------------------------------------------------------------------------------------

global_route -start_incremental

foreach {output kind pins} $patch {
  dict set signals $output [odb::dbNet_create $block eco_$output]
}
# The spare gates and their tie nets are dont_touch, which keeps repairs off them; the mark is
# lifted while they are wired and set again after.
set marked {}
foreach inst [concat [dict values $bound] [list $again_flop]] {
  set tie [$block findNet [tie_net_of [$inst getName]]]
  foreach object [list $inst $tie] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
}
foreach {output kind pins} $patch {
  set inst [dict get $bound $output]
  foreach {pin signal} $pins {
    if {![dict exists $signals $signal]} {
      fail "gate $output reads $signal, which is not defined."
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[$inst getName] has no pin $pin."
    }
    $iterm disconnect
    $iterm connect [dict get $signals $signal]
  }
  set out [$inst findITerm Y]
  if {[$out getNet] ne "NULL"} {
    fail "spare [$inst getName] drives a net already."
  }
  $out connect [dict get $signals $output]
}
foreach {register new old} $next_states {
  set iterm [[register $register] findITerm D]
  $iterm disconnect
  $iterm connect [dict get $signals $new]
}
set d_pin [$again_flop findITerm D]
$d_pin disconnect
$d_pin connect [dict get $signals again_next]
foreach object [lsort -unique $marked] {
  $object setDoNotTouch 1
}

# --- Route -----------------------------------------------------------------------------------------

# Nets whose pins changed. Those that lost a pin lose their wires and are routed anew; those that
# only gained pins keep theirs and get a branch. Each is held to M1 to M4.
set lost {}
set gained {}
set created {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name]} {
    lappend created $net
    continue
  }
  set before [dict get $start_nets $name]
  set after [net_pins $net]
  if {$before eq $after} continue
  set missing 0
  foreach pin $before {
    if {$pin ni $after} {
      set missing 1
    }
  }
  if {$missing} {
    lappend lost $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  } else {
    lappend gained $net
  }
}
set routed [concat $lost $gained $created]
puts "ECO: [llength $created] new nets, [llength $lost] nets that lost a pin, [llength $gained] that gained one"

# The nets that are routed again must have had no wire above the ECO's top layer, or rerouting them
# would change the held masks.
regexp {^M(\d+)-M(\d+)$} $::env(ECO_ROUTING_LAYERS) -> low_level top_level
foreach net [concat $lost $gained] {
  set name [$net getName]
  if {![dict exists $start_shapes $name]} continue
  foreach shape [dict get $start_shapes $name] {
    if {[shape_level $shape] > $top_level} {
      fail "net $name, which the ECO routes again, has wire above M$top_level in the start."
    }
  }
}

# Hold every other net near the change: while the ECO's nets are routed, each such net is special,
# with its wires and vias copied into special wiring, so that the router routes round them and moves
# none. Afterwards the copies go and the nets are regular again, with their wires as they were.
set window_boxes {}
foreach net $routed {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend window_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set margin [expr {round($::env(ECO_HOLD_MARGIN) * $dbu)}]
set wx0 [expr {[tcl::mathfunc::min {*}[lmap b $window_boxes { lindex $b 0 }]] - $margin}]
set wy0 [expr {[tcl::mathfunc::min {*}[lmap b $window_boxes { lindex $b 1 }]] - $margin}]
set wx1 [expr {[tcl::mathfunc::max {*}[lmap b $window_boxes { lindex $b 2 }]] + $margin}]
set wy1 [expr {[tcl::mathfunc::max {*}[lmap b $window_boxes { lindex $b 3 }]] + $margin}]
puts [format "ECO: nets held in %.1f %.1f %.1f %.1f um" [expr {$wx0 / double($dbu)}] [expr {$wy0 / double($dbu)}] \
  [expr {$wx1 / double($dbu)}] [expr {$wy1 / double($dbu)}]]
set held {}
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $routed} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {$box eq "NULL" || [$box xMax] < $wx0 || [$box xMin] > $wx1 || [$box yMax] < $wy0 || [$box yMin] > $wy1} continue
  if {$::env(ECO_HOLD_COPIES)} {
    set swire [odb::dbSWire_create $net FIXED]
    foreach shape [dict get $start_shapes [$net getName]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
      incr held_shapes
    }
  }
  $net setSpecial
  lappend held $net
}
puts "ECO: [llength $held] nets held, $held_shapes shapes"

set_net_routing -layers $::env(ECO_ROUTING_LAYERS) [lmap net $routed { $net getName }]
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_spares_drc.rpt -droute_end_iter 64 -verbose 1
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
check_wiring

# Every net that the ECO does not route has the wire that it had
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $routed} continue
  set name [$net getName]
  set wire [$net getWire]
  set shapes [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
  set before [expr {[dict exists $start_shapes $name] ? [dict get $start_shapes $name] : {}}]
  if {$shapes ne $before} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  fail "the wires of [llength $changed] nets that the ECO does not route changed: [lrange $changed 0 9]"
}
set upper 0
foreach net $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net [$net getName] has no wire after routing."
  }
  foreach shape [wire_shapes $wire] {
    if {[shape_level $shape] > $top_level} {
      incr upper
    }
  }
}
puts "ECO: [llength $routed] nets routed, $upper of their shapes above M$top_level; every other net's wires as in the start"
if {$upper} {
  fail "the ECO's wires reach above M$top_level."
}

# --- Results ---------------------------------------------------------------------------------------

extract_corners $results/5_4_eco_spares.spef
top_timing_summary "ECO: routed"
set changed_pins [list "[$again_flop getName]/D"]
foreach {register new old} $next_states {
  lappend changed_pins "[[register $register] getName]/D"
}
foreach pin $changed_pins {
  puts [format "ECO: endpoint %s setup %.1f ps hold %.1f ps" $pin \
    [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -through [get_pins -of_objects [get_nets [lmap net $created { $net getName }]]] \
  -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -to [get_pins $changed_pins] -group_path_count 4 -digits 1

# Nothing added, removed, moved or resized
set added 0
set removed 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  lassign $state master x y orient status
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
}
puts "ECO: cells added $added, removed $removed, moved $moved, resized $resized"
if {$added || $removed || $moved || $resized} {
  fail "the ECO changed the cells."
}

# The used spares, for the spare check and the record
set out [open $::env(ECO_USED_SPARES) w]
puts $out "name\tcluster\tmaster\tfunction\tx_um\ty_um\tdistance_um"
foreach entry $used {
  lassign $entry name kind function distance
  set inst [$block findInst $name]
  lassign [center $inst] x y
  lassign [dict get $plan $name] cluster master
  puts $out [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.1f" $name $cluster $master $function \
    [expr {$x / $dbu}] [expr {$y / $dbu}] $distance]
  puts [format "ECO: used %-16s cluster %3s %-20s %5.1f um  %s" $name $cluster $master $distance $function]
}
close $out

orfs_write_db $results/5_route.odb
write_sdc $results/5_route.sdc

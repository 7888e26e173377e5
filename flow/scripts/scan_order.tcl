# Scan chains ordered by clock branch once the clock tree is built
#
# The chains are stitched by location after the first global placement, before the tree exists,
# so that neighbours in a chain may hang on distant leaves of the tree. Each link then needs hold
# delay for the skew and the derated clock paths below the point that the two flops share. This
# script takes the stitched chains and orders their flops again, over all chains at once, in the
# depth-first order of the clock tree: the flops of one leaf follow each other, and one leaf
# follows the nearest of its siblings, so that consecutive flops share a leaf wherever they can.
# Each chain keeps its scan input, its scan output driver and its length, so that the lengths
# stay balanced and each chain keeps its parity of inverting stages.
#
# scan_order_by_clock CHAINS ROOTS: CHAINS is a list of {scan_input_port scan_output_driver}, in
# the order in which the chains take their flops; ROOTS lists the clock ports, whose trees are
# walked one after the other.

namespace eval ::scan_order {}

# Non-inverting buffers, which the trace may pass through between a flop and the next
proc ::scan_order::is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc ::scan_order::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The SI pin or the scan output driver's input that a net reaches through buffers and inverters,
# which repair may have put between them, and whether an odd count of inverters stands between
proc ::scan_order::is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}
proc ::scan_order::next_link {net driver_name} {
  set start [$net getName]
  set nets [list [list $net 0 0]]
  set found {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net odd depth
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
        lappend found [list $iterm $odd]
      } elseif {[$inst getName] eq $driver_name} {
        lappend found [list $iterm $odd]
      } elseif {$depth < 8 && ([is_buffer $inst] || [is_inverter $inst])} {
        set out [[$inst findITerm Y] getNet]
        lappend ::scan_order::passed $inst
        if {$out ne "NULL"} {
          lappend nets [list $out [expr {$odd ^ [is_inverter $inst]}] [expr {$depth + 1}]]
        }
      }
    }
  }
  if {[llength $found] != 1 || [lindex $found 0 1]} {
    utl::error FLW 960 "Scan order: behind net $start [llength $found] scan links ([lmap f $found { list [[[lindex $f 0] getInst] getName] [lindex $f 1] }]), where one without inversion was expected."
  }
  return [lindex $found 0 0]
}

# The clock input of a cell in the clock tree
proc ::scan_order::clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

# The driving instance of a net, or an empty string
proc ::scan_order::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc scan_order_by_clock {chains root_ports} {
  set block [ord::get_db_block]
  set roots [lmap port $root_ports { [$block findBTerm $port] getNet }]

  # Trace each chain as it stands: its flops, and the net that feeds its first SI
  set ::scan_order::passed {}
  set lengths {}
  set heads {}
  set flops {}
  foreach chain $chains {
    lassign $chain port driver_name
    set link [::scan_order::next_link [[$block findBTerm $port] getNet] $driver_name]
    lappend heads [$link getNet]
    set count 0
    while {[$link getInst] ne [$block findInst $driver_name]} {
      set flop [$link getInst]
      lappend flops $flop
      incr count
      if {$count > 100000} { utl::error FLW 961 "Scan order: chain of $port does not end." }
      set link [::scan_order::next_link [[$flop findITerm QN] getNet] $driver_name]
    }
    lappend lengths $count
  }

  # Hang each flop under its leaf net, and each net under the net that feeds its driver
  set children [dict create]
  set leaves [dict create]
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    dict lappend leaves [$net getName] $flop
    while {$net ni $roots} {
      set inst [::scan_order::driver $net]
      if {$inst eq ""} { utl::error FLW 962 "Scan order: clock net [$net getName] has no driver." }
      set input [::scan_order::clock_input $inst]
      if {$input eq "NULL"} { utl::error FLW 963 "Scan order: no clock input on [$inst getName]." }
      set parent [$input getNet]
      set name [$net getName]
      if {[dict exists $children [$parent getName]] && $name in [dict get $children [$parent getName]]} break
      dict lappend children [$parent getName] $name
      set places($name) [::scan_order::centre $inst]
      set nets($name) $net
      set net $parent
    }
  }

  # Walk the tree depth first, each time to the nearest child or flop that is left, from the
  # first chain's scan input on
  set box [[lindex [[$block findBTerm [lindex $chains 0 0]] getBPins] 0] getBBox]
  set ::scan_order::at [list [$box xMin] [$box yMin]]
  set ::scan_order::sequence {}
  proc ::scan_order::nearest {items places_name} {
    upvar $places_name places
    lassign $::scan_order::at x y
    set best ""
    foreach item $items {
      lassign $places($item) ix iy
      set d [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best eq "" || $d < $best_d} { set best $item ; set best_d $d }
    }
    return $best
  }
  proc ::scan_order::walk {name children_name leaves_name places_name} {
    upvar $children_name children $leaves_name leaves $places_name places
    if {[dict exists $leaves $name]} {
      set left {}
      foreach flop [dict get $leaves $name] {
        set key "flop:[$flop getName]"
        set places($key) [::scan_order::centre $flop]
        set inst($key) $flop
        lappend left $key
      }
      while {[llength $left]} {
        set key [::scan_order::nearest $left places]
        set left [lsearch -all -inline -not -exact $left $key]
        lappend ::scan_order::sequence $inst($key)
        set ::scan_order::at $places($key)
      }
    }
    if {[dict exists $children $name]} {
      set left [dict get $children $name]
      while {[llength $left]} {
        set child [::scan_order::nearest $left places]
        set left [lsearch -all -inline -not -exact $left $child]
        ::scan_order::walk $child children leaves places
      }
    }
  }
  foreach root $roots {
    ::scan_order::walk [$root getName] children leaves places
  }
  set sequence $::scan_order::sequence
  if {[llength $sequence] != [llength $flops]} {
    utl::error FLW 964 "Scan order: the tree walk reached [llength $sequence] of [llength $flops] scan flops."
  }

  # Count the links whose two flops share a leaf, before and after
  proc ::scan_order::shared {order} {
    set shared 0
    for {set i 1} {$i < [llength $order]} {incr i} {
      if {[[[lindex $order $i] findITerm CLK] getNet] eq [[[lindex $order $i-1] findITerm CLK] getNet]} { incr shared }
    }
    return $shared
  }
  set before 0
  set start 0
  foreach length $lengths {
    incr before [::scan_order::shared [lrange $flops $start [expr {$start + $length - 1}]]]
    incr start $length
  }

  # Stitch the chains anew, each with its old length; buffers left without loads go
  set start 0
  set after 0
  foreach chain $chains head $heads length $lengths {
    lassign $chain port driver_name
    set order [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length
    incr after [::scan_order::shared $order]
    set previous $head
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set driver [$block findInst $driver_name]
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
    set last_box [[lindex $order end] getBBox]
    $driver setLocation [$last_box xMin] [$last_box yMin]
    $driver setPlacementStatus PLACED
    puts "Scan order: chain of $port, $length flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
  # Buffers and inverters that the old links passed through and that now drive nothing go
  set removed 0
  set candidates [lsort -unique $::scan_order::passed]
  set again 1
  while {$again} {
    set again 0
    set left {}
    foreach inst $candidates {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
        set again 1
      } else {
        lappend left $inst
      }
    }
    set candidates $left
  }
  set links [expr {[llength $flops] - [llength $chains]}]
  puts "Scan order: [llength $flops] flops under [dict size $leaves] leaf nets; links within one leaf $before of $links before, $after after; $removed buffers and inverters of the old links left without loads and removed"
}

# Partition abstract cut to its outline

# Usage: tclsh top_lef_outline.tcl INPUT.lef OUTPUT.lef
lassign $argv input output
set handle [open $input]
set lines [split [read $handle] \n]
close $handle

# Cut each obstruction rectangle back to the block's size. The partition's supply straps reach
# 23 nm past its edge, and an obstruction over that much hides the pins on the north edge from
# the top's router.
set width ""
set in_obstruction 0
set cut 0
set kept {}
foreach line $lines {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    lappend kept $line
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  if {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
    if {$width eq ""} {
      puts stderr "top_lef_outline: no SIZE ahead of the obstructions in $input"
      exit 1
    }
    set clipped [list [expr {max($x1, 0)}] [expr {max($y1, 0)}] [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
    if {$clipped ne [list $x1 $y1 $x2 $y2]} {
      incr cut
    }
    set line "$head[join $clipped { }]$tail"
  }
  lappend kept $line
}
if {$width eq ""} {
  puts stderr "top_lef_outline: no SIZE in $input"
  exit 1
}
set handle [open $output w]
puts -nonewline $handle [join $kept \n]
close $handle
puts "top_lef_outline: $cut obstruction rectangles cut to $width x $height in $output"

# CLOCK TRUNK PROCEDURES
# Shared by trunk_pre.tcl (the register trunk) and trunk.tcl (the block trunk). Every buffer
# made here is named clktrunk_* and listed in ::trunk_created.
if {![info exists ::trunk_created]} {
  set ::trunk_created {}
}

proc trunk_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc trunk_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc trunk_by_x {iterms} {
  return [lsort -real -index 1 [lmap iterm $iterms {
    list $iterm [lindex [trunk_centre [$iterm getBBox]] 0]
  }]]
}

# A buffer between the net of the given pins and the pins
proc trunk_buffer {iterms location name} {
  estimate_parasitics -placement
  set pins [lmap iterm $iterms {get_pins [trunk_pin_name $iterm]}]
  set buffer [insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -load_pins $pins \
    -location $location -buffer_name $name -net_name ${name}_net]
  set inst [sta::sta_to_db_inst $buffer]
  lappend ::trunk_created $inst
  return $inst
}

# Repeaters from a parent's location to a buffer's input, along the x run first and then
# the y run, no further apart than the segment
proc trunk_repeat {inst parent_location segment} {
  set input [$inst findITerm A]
  lassign $parent_location px py
  lassign [trunk_centre [$inst getBBox]] cx cy
  set dx [expr {$cx - $px}]
  set dy [expr {$cy - $py}]
  set length [expr {abs($dx) + abs($dy)}]
  set count [expr {int(ceil($length / $segment)) - 1}]
  for {set index $count} {$index >= 1} {incr index -1} {
    set run [expr {$length * $index / ($count + 1)}]
    if {$run <= abs($dx)} {
      set location [list [expr {$px + ($dx < 0 ? -$run : $run)}] $py]
    } else {
      set rest [expr {$run - abs($dx)}]
      set location [list $cx [expr {$py + ($dy < 0 ? -$rest : $rest)}]]
    }
    set input [[trunk_buffer [list $input] $location clktrunk_repeat] findITerm A]
  }
}

# A binary tree from the parent's net to the pins (pairs of pin and x, sorted by x): each
# node drives two halves and stands on the line at their middle. A block's pin gets a leaf
# buffer of its own just below it when leaf is set.
proc trunk_tree {entries parent_location line segment {leaf 0}} {
  if {[llength $entries] == 1} {
    set iterm [lindex $entries 0 0]
    if {$leaf} {
      lassign [trunk_centre [$iterm getBBox]] x y
      set inst [trunk_buffer [list $iterm] [list $x [expr {$y - 1.0}]] clktrunk_leaf]
    } else {
      set inst [$iterm getInst]
    }
    trunk_repeat $inst $parent_location $segment
    return
  }
  set half [expr {[llength $entries] / 2}]
  foreach part [list [lrange $entries 0 [expr {$half - 1}]] [lrange $entries $half end]] {
    if {[llength $part] == 1} {
      trunk_tree $part $parent_location $line $segment $leaf
      continue
    }
    set sum 0.0
    foreach entry $part {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set location [list [expr {$sum / [llength $part]}] $line]
    set node [trunk_buffer [lmap entry $part {lindex $entry 0}] $location clktrunk_node]
    trunk_tree $part $location $line $segment $leaf
    trunk_repeat $node $parent_location $segment
  }
}

proc trunk_mark_clock {} {
  foreach inst $::trunk_created {
    [[$inst findITerm Y] getNet] setSigType CLOCK
  }
}

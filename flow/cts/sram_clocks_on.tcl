# SRAM CLOCKS
# Each SRAM clock pin taken off before the tree (sram_clocks_off.tcl) joins the leaf net of
# its own clock whose driver stands nearest to the pin, so that it is balanced with the flops.
set block [ord::get_db_block]

proc leaf_nets {root_name} {
  set block [ord::get_db_block]
  set nets [list [$block findNet $root_name]]
  set leaves {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

set ::sram_clocks_on_gate 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  set pin_box [$iterm getBBox]
  set best NULL
  set best_distance inf
  foreach leaf [leaf_nets $root_name] {
    set location [driver_location $leaf]
    if {![llength $location]} continue
    lassign $location x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # A gated clock that reaches only SRAMs gets no tree, and the pin goes back on the gate's
  # own output.
  if {$best eq "NULL"} {
    set best [$block findNet $root_name]
    if {$best eq "NULL" || [driver_location $best] eq ""} {
      error "no register tree leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    incr ::sram_clocks_on_gate
  }
  $iterm connect $best
}
puts "SRAM clocks: [llength $::sram_clock_pins] pins hung on the register tree,\
  $::sram_clocks_on_gate of them straight on their clock gate"

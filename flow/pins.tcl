# PIN HELPERS
# South and north pins are on M5, west and east pins on M4. Both layers have their tracks at
# 0.012 um plus a multiple of 0.048 um from the die's origin.
proc pin_track {position} {
  return [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
}

# Bits of a port, by increasing index, or the scalar port itself
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set indexed {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend indexed [list $index [$bterm getName]]
    }
  }
  if {![llength $indexed]} {
    error "no port $name"
  }
  return [lmap entry [lsort -integer -index 0 $indexed] {lindex $entry 1}]
}

# Places pins in a row along one edge, from start (um along the edge) at a pitch, and returns
# the position after the last one.
proc place_pin_row {pins edge start pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set position $start
  foreach pin $pins {
    set along [pin_track $position]
    switch $edge {
      south {set location [list $along 0]; set layer M5; set size {0.024 0.24}}
      north {set location [list $along $height]; set layer M5; set size {0.024 0.24}}
      west {set location [list 0 $along]; set layer M4; set size {0.24 0.024}}
      east {set location [list $width $along]; set layer M4; set size {0.24 0.024}}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Start of a row of count pins centred on a position
proc centred_row {centre count pitch} {
  return [expr {$centre - ($count - 1) * $pitch / 2.0}]
}

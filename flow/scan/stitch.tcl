# SCAN CHAINS
# Stitched after global placement, by location. SDFH has only QN, so every flop inverts the
# shifted data: the chain's content arrives inverted at each odd stage.
#
# SCAN_CHAINS gives each chain as {clock head tail order}: the root clock port of its flops,
# the net or port that feeds the first SI, the port that the last QN drives, and the walk
# (columns: south to north in equal stripes west to east; rows: east to west in equal bands
# south to north). Chains with the same clock and order share that clock's flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Root clock port of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits flops into count groups of equal size along one axis (0 for x, 1 for y)
proc split_by {flops axis count} {
  set sorted [lsort -integer -index [expr {$axis + 1}] \
    [lmap inst $flops {list $inst {*}[flop_location $inst]}]]
  set groups {}
  set size [expr {double([llength $sorted]) / $count}]
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {round($group * $size)}]
    set last [expr {round(($group + 1) * $size) - 1}]
    lappend groups [lmap entry [lrange $sorted $first $last] {lindex $entry 0}]
  }
  return $groups
}

# Orders flops along bands of the given width across one axis, alternating direction
proc serpentine {flops axis band reverse} {
  set other [expr {1 - $axis}]
  set banded {}
  foreach inst $flops {
    set location [flop_location $inst]
    set band_index [expr {int([lindex $location $axis] / $band)}]
    lappend banded [list $inst $band_index [lindex $location $other]]
  }
  set ordered {}
  set bands [lsort -integer -unique [lmap entry $banded {lindex $entry 1}]]
  if {$reverse} {
    set bands [lreverse $bands]
  }
  set forward 1
  foreach band_index $bands {
    set members [lsort -integer -index 2 [lsearch -all -inline -index 1 $banded $band_index]]
    if {!$forward} {
      set members [lreverse $members]
    }
    lappend ordered {*}[lmap entry $members {lindex $entry 0}]
    set forward [expr {!$forward}]
  }
  return $ordered
}

# No chain may end on a synchroniser's first stage, whose output must reach its second stage
# alone. Such a flop is swapped with the nearest earlier one.
proc keep_off_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $::env(SCAN_NO_END) [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "every flop of a chain is a synchroniser's first stage"
  }
  set last [expr {[llength $chain] - 1}]
  set keeper [lindex $chain $index]
  set chain [lreplace $chain $index $index [lindex $chain $last]]
  return [lreplace $chain $last $last $keeper]
}

# A synchroniser's first stage is followed on its chain by its own second stage (the flop that
# its QN reaches through at most an inverter), so that the first stage feeds one flop only.
proc follow_synchronisers {chain} {
  foreach inst $chain {
    if {![string match $::env(SCAN_NO_END) [$inst getName]]} continue
    set second NULL
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D"} {
        set second $load
      } elseif {[regexp {^INV} [[$load getMaster] getName]]} {
        foreach next [[[$load findITerm Y] getNet] getITerms] {
          if {[[$next getMTerm] getName] eq "D"} {
            set second [$next getInst]
          }
        }
      }
    }
    set position [lsearch -exact $chain $second]
    if {$second eq "NULL" || $position < 0} continue
    set chain [lreplace $chain $position $position]
    set chain [linsert $chain [expr {[lsearch -exact $chain $inst] + 1}] $second]
  }
  return $chain
}

proc output_net {inst block} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# FLOPS BY CLOCK
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend flops_by_clock [clock_root [$inst findITerm CLK]] $inst
}
dict for {clock flops} $flops_by_clock {
  puts "Scan flops on [expr {$clock eq "" ? "no clock" : $clock}]: [llength $flops]"
}
if {[dict exists $flops_by_clock ""]} {
  error "[llength [dict get $flops_by_clock {}]] scan flops have no clock port"
}

# CHAIN MEMBERS
set chain_flops [dict create]
set groups_by_walk [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign $chain clock head tail order
  dict lappend groups_by_walk [list $clock $order] $tail
}
set band [expr {round(2.7 * $dbu)}]
dict for {walk tails} $groups_by_walk {
  lassign $walk clock order
  set flops [dict get $flops_by_clock $clock]
  if {$order eq "columns"} {
    set groups [split_by $flops 0 [llength $tails]]
    set groups [lmap group $groups {serpentine $group 1 $band 0}]
  } else {
    set groups [split_by $flops 1 [llength $tails]]
    set groups [lmap group $groups {serpentine $group 0 $band 1}]
  }
  foreach tail $tails group $groups {
    dict set chain_flops $tail $group
  }
  dict unset flops_by_clock $clock
}
if {[dict size $flops_by_clock]} {
  error "no chain for the scan flops on [dict keys $flops_by_clock]"
}

# STITCH
# Global placement has already buffered the ports and the long nets. A chain starts after
# the input buffer of its head port and ends at the input of the output buffer of its tail
# port, so that it does not run out to the pin and back. Where the RTL tied the tail port low,
# the tie cell goes.
proc port_buffer {net direction} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {$direction eq "input" && [$iterm isInputSignal]} {
      return $inst
    }
    if {$direction eq "output" && [$iterm isOutputSignal]} {
      return $inst
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

foreach chain $::env(SCAN_CHAINS) {
  lassign $chain clock head tail order
  set flops [keep_off_end [follow_synchronisers [dict get $chain_flops $tail]]]

  set tail_net [[$block findBTerm $tail] getNet]
  set tail_buffer [port_buffer $tail_net output]
  # A port that the RTL tied low gets no buffer from the placer, so the chain's end gets one
  # of its own at the pin.
  if {$tail_buffer eq "NULL"} {
    set port [$block findBTerm $tail]
    set tail_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] \
      "[regsub -all {[][]} $tail _]buffer"]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $tail_buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $tail_buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block "[regsub -all {[][]} $tail _]port"]
    $port connect $port_net
    [$tail_buffer findITerm Y] connect $port_net
    [$tail_buffer findITerm A] connect $tail_net
  }
  set tail_pin [$tail_buffer findITerm A]
  set source_net [$tail_pin getNet]
  $tail_pin disconnect

  # The placer's repeaters between the old source and the tail port have no load left, and
  # go back to the source itself (the last slice's scan_out, or the RTL's tie cell).
  while {![llength [loads_of $source_net]]} {
    set driver [driver_of $source_net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $source_net
    set source_net $input_net
  }

  set head_net [[$block findBTerm $head] getNet]
  if {$head eq $tail} {
    set head_net $source_net
  } elseif {[port_buffer $head_net input] ne "NULL"} {
    set head_net [[[port_buffer $head_net input] findITerm Y] getNet]
  }

  if {$source_net ne $head_net && ![llength [loads_of $source_net]]} {
    set driver [driver_of $source_net]
    if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $source_net
    }
  }

  set previous $head_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst $block]
  }
  $tail_pin connect $previous
  puts "Scan chain $head -> $tail: [llength $flops] flops on $clock"
}

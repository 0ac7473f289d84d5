# CLOCK TRUNK, BEFORE THE TREE
# At a level of hardened blocks in a row, the clock port drives two trunks of its own:
#  - the block trunk to every block's clock pin (built after the tree, trunk.tcl), and
#  - the register trunk to one tap above the row and one below it for each block, and one in
#    the west block, each tap at the middle of its region.
# A clock gate whose registers lie in several taps' regions is copied into each of them.
# Every register and clock gate on the port's net moves to its nearest tap, and the tree
# builder then builds only below the taps and the gates (CTS_ARGS -clk_nets). The trunks'
# nodes stand on lines across the strips, each at the middle of the taps below it, and the
# upper strip is reached by one riser in the channel at the port. The settings:
#   CTS_TRUNK_MASTER, CTS_TRUNK_PIN  the blocks and their clock pin
#   CTS_TRUNK_CELL  trunk buffer; CTS_TRUNK_SEGMENT  um between trunk buffers at most
source $::env(FLOW_DIR)/cts/sram_clocks_off.tcl
source $::env(FLOW_DIR)/cts/trunk_lib.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The blocks' clock pins come off the port's net until the block trunk is built.
set ::trunk_clock_pins {}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CTS_TRUNK_MASTER)} continue
  lappend blocks $inst
  set iterm [$inst findITerm $::env(CTS_TRUNK_PIN)]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "trunk: [$inst getName]/$::env(CTS_TRUNK_PIN) has no clock"
  }
  lappend ::trunk_clock_pins [list $iterm [[$iterm getNet] getName]]
}
if {![llength $blocks]} {
  error "trunk: no instance of $::env(CTS_TRUNK_MASTER) found"
}
set port_net [$block findNet [lindex $::trunk_clock_pins 0 1]]
set port [lindex [$port_net getBTerms] 0]
if {$port eq ""} {
  error "trunk: the blocks' clock net is not a port's net"
}
foreach entry $::trunk_clock_pins {
  [lindex $entry 0] disconnect
}
puts "TRUNK: [llength $::trunk_clock_pins] $::env(CTS_TRUNK_MASTER) clock pins taken off the tree builder"

# TAPS
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set blocks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $blocks]
set row_ly [expr {[[[lindex $blocks 0] getBBox] yMin] / double($dbu)}]
set row_uy [expr {[[[lindex $blocks 0] getBBox] yMax] / double($dbu)}]
set south_line [expr {($core_ly + $row_ly) / 2}]
set north_line [expr {($row_uy + $core_uy) / 2}]
set taps {}
foreach inst $blocks {
  set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
  lappend taps [list south_[$inst getName] $x $south_line]
  lappend taps [list north_[$inst getName] $x $north_line]
}
set west_ux [expr {[[[lindex $blocks 0] getBBox] xMin] / double($dbu)}]
lappend taps [list west [expr {($core_lx + $west_ux) / 2}] [expr {($core_ly + $core_uy) / 2}]]

proc trunk_nearest_tap {iterm taps} {
  lassign [trunk_centre [$iterm getBBox]] x y
  set best ""
  set best_distance inf
  foreach tap $taps {
    lassign $tap name tx ty
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# CLOCK GATES BY REGION
# A clock gate whose registers lie in more than one tap's region gets a copy in each further
# region, with the same enables, so that no gated branch spans strips (run-3: the window's
# command gate reached 13 registers from the south strip to the north strip, and clocked
# them up to 170 ps late).
set copies 0
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set regions {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} {
      dict lappend regions [trunk_nearest_tap $load $taps] $load
    }
  }
  if {[dict size $regions] < 2} continue
  set largest ""
  dict for {region loads} $regions {
    if {$largest eq "" || [llength $loads] > [llength [dict get $regions $largest]]} {
      set largest $region
    }
  }
  dict for {region loads} $regions {
    if {$region eq $largest} continue
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$region"]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [trunk_centre [$load getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $copy setLocation [expr {round($sum_x / [llength $loads] * $dbu)}] \
      [expr {round($sum_y / [llength $loads] * $dbu)}]
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block "[$gated getName]_$region"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    incr copies
  }
}
puts "TRUNK: $copies clock gate copies for registers in further regions"

# Each register and gate on the port's net goes to its nearest tap.
set sinks_of {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  dict lappend sinks_of [trunk_nearest_tap $iterm $taps] $iterm
}
set master [[ord::get_db] findMaster $::env(CTS_TRUNK_CELL)]
set tap_inputs {south {} north {} west {}}
set tap_nets {}
foreach tap $taps {
  lassign $tap name x y
  if {![dict exists $sinks_of $name]} continue
  set inst [odb::dbInst_create $block $master clktap_$name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clktap_${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach iterm [dict get $sinks_of $name] {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $port_net
  lappend tap_nets [$net getName]
  dict lappend tap_inputs [lindex [split $name _] 0] [$inst findITerm A]
  puts "TRUNK: tap $name at [format %.1f,%.1f $x $y] um, [llength [dict get $sinks_of $name]] sinks"
}
global_connect

# REGISTER TRUNK
lassign [trunk_centre [$port getBBox]] port_x port_y
set root_location [list $port_x [expr {max($port_y + 1.0, $core_ly + 0.5)}]]
set all_inputs [concat [dict get $tap_inputs south] [dict get $tap_inputs north] \
  [dict get $tap_inputs west]]
set register_root [trunk_buffer $all_inputs $root_location clktrunk_regroot]
if {[llength [dict get $tap_inputs south]]} {
  trunk_tree [trunk_by_x [dict get $tap_inputs south]] $root_location $south_line \
    $::env(CTS_TRUNK_SEGMENT)
}
if {[llength [dict get $tap_inputs north]]} {
  # The riser: one node at the top of the channel, reached without repeaters
  set riser [list $port_x $north_line]
  trunk_buffer [dict get $tap_inputs north] $riser clktrunk_riser
  trunk_tree [trunk_by_x [dict get $tap_inputs north]] $riser $north_line \
    $::env(CTS_TRUNK_SEGMENT)
}
foreach input [dict get $tap_inputs west] {
  trunk_repeat [$input getInst] $root_location $::env(CTS_TRUNK_SEGMENT)
}
trunk_mark_clock
global_connect

# The tree builder builds below the taps, the clock gates and the other clocks only.
set clk_nets $tap_nets
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} { lappend clk_nets [$net getName] }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    if {$net ne $port_net} { lappend clk_nets [$net getName] }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clk_nets " "]]
puts "TRUNK: register trunk of [llength $::trunk_created] buffers to [llength $tap_nets] taps;\
  the tree builder takes [llength $clk_nets] nets"

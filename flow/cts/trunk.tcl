# CLOCK TRUNK, AFTER THE TREE
# The blocks' clock pins (trunk_pre.tcl) get a trunk of their own from the clock port: a
# binary tree of CTS_TRUNK_CELL buffers along a line CTS_TRUNK_OFFSET um below the pins, each
# node at the middle of the pins below it, so that every pin sees the same stages and nearly
# the same wire, and each pin its own buffer just below it. The register trunk and the tree
# below it, and the block trunk, are then balanced against each other (clock_balance.tcl), counting
# each block's own insertion from its Liberty view.
source $::env(FLOW_DIR)/cts/trunk_lib.tcl
set block [ord::get_db_block]
set before [llength $::trunk_created]

set trunk_pins {}
foreach entry $::trunk_clock_pins {
  lassign $entry iterm net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "trunk: clock net $net_name is gone"
  }
  $iterm connect $net
  lappend trunk_pins $iterm
}
set port [lindex [[[lindex $trunk_pins 0] getNet] getBTerms] 0]
lassign [trunk_centre [$port getBBox]] port_x port_y
set pin_y [lindex [trunk_centre [[lindex $trunk_pins 0] getBBox]] 1]
set line [expr {$pin_y - $::env(CTS_TRUNK_OFFSET)}]
set dbu [$block getDbUnitsPerMicron]
set core_ly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set root_location [list $port_x [expr {max($port_y + 1.0, $core_ly + 0.5)}]]
set root [trunk_buffer $trunk_pins $root_location clktrunk_root]
set ::clock_trunk_root [$root getName]
trunk_tree [trunk_by_x $trunk_pins] $root_location $line $::env(CTS_TRUNK_SEGMENT) 1
trunk_mark_clock
puts "TRUNK: block trunk of [expr {[llength $::trunk_created] - $before}] $::env(CTS_TRUNK_CELL)\
  buffers to [llength $trunk_pins] block clock pins, line at y = [format %.2f $line] um"

source $::env(FLOW_DIR)/cts/clock_balance.tcl

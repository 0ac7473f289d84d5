# SLICE GEOMETRY
# Shared by the pin, macro and check scripts, so that pins face the SRAM columns that they
# feed. Lengths are in um from the die's origin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set centre_x [expr {($core_lx + $core_ux) / 2}]
set centre_y [expr {($core_ly + $core_uy) / 2}]

set sram_master [[ord::get_db] findMaster fakeregfile_128x64]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# SRAM COLUMNS
# Four columns of two, west to east: channel 0 half A on the west edge, channel 0 half B and
# channel 1 half A back to back in the middle, channel 1 half B on the east edge. The SRAM's
# pins are on its west edge, so the columns whose logic lies east of them are mirrored (MY).
# Each channel's logic region lies between its two halves' columns.
set columns [list \
  [list 0 a $core_lx east] \
  [list 0 b [expr {$centre_x - $sram_width}] west] \
  [list 1 a $centre_x east] \
  [list 1 b [expr {$core_ux - $sram_width}] west]]

# The table SRAM sits below its accumulator, because the table is read first and the
# accumulator last. The table is also flipped top to bottom, so that its read data and the
# accumulator's read and write data face each other across the 10.8 um band between them.
set middle_gap 10.8
set table_y [expr {$centre_y - $middle_gap / 2 - $sram_height}]
set acc_y [expr {$centre_y + $middle_gap / 2}]

# Logic regions, each between the pin edges of its channel's two columns
set region_0 [list [expr {$core_lx + $sram_width}] [expr {$centre_x - $sram_width}]]
set region_1 [list [expr {$centre_x + $sram_width}] [expr {$core_ux - $sram_width}]]

# The SRAM's pin edge with an orientation, and that orientation for a table (flipped) or an
# accumulator.
proc sram_orientation {kind facing} {
  if {$kind eq "table"} {
    return [expr {$facing eq "east" ? "R180" : "MX"}]
  }
  return [expr {$facing eq "east" ? "MY" : "R0"}]
}

# Channel, half and kind of an SRAM from its instance path, as the RTL names them
# (g_channel[C].u_channel/u_table_H/... or u_acc_H/...).
proc sram_lane {inst_name} {
  set name [string map {\\ ""} $inst_name]
  if {![regexp {g_channel\[([01])\]\.u_channel/u_(table|acc)_([ab])/} $name -> channel kind half]} {
    error "SRAM $inst_name is not in a known lane"
  }
  return [list $channel $half $kind]
}

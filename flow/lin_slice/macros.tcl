# SRAM PLACEMENT
source $::env(FLOW_DIR)/lin_slice/geometry.tcl

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  lassign [sram_lane [$inst getName]] channel half kind
  set column [lsearch -inline -regexp $columns "^$channel $half "]
  lassign $column - - x facing
  set y [expr {$kind eq "table" ? $table_y : $acc_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [sram_orientation $kind $facing]
  incr placed
}
if {$placed != 8} {
  error "expected 8 SRAMs, found $placed"
}

# HOLD CELL ROOM
# The SRAM inputs need about 50 ps of hold at every corner, which delay cells at the pin edge
# give later. A band of 2.16 um beside each pin edge is kept at half density for them through
# global placement.
set band 2.16
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation in {R0 MX}} {
    set x1 [expr {[$box xMin] - round($band * $dbu)}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + round($band * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setMaxDensity 50
}

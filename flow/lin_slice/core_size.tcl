# CORE SIZE
# The core holds the synthesised cells and the eight SRAMs at 52% and is 1.5 times as tall as
# wide. Its height is a whole number of rows and its width a multiple of 0.432 um (8 sites,
# 9 M5 tracks).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set utilisation 0.52
set aspect_ratio 1.5
set row_height 0.27
set column_grid 0.432
set core_area [expr {$cell_area / $utilisation}]
set core_height [expr {round(sqrt($core_area * $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $column_grid) * $column_grid}]

# The die keeps 1.08 um (20 sites, 4 rows) around the core for the pins and the edge taps.
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Core size: %.1f um2 of cells and SRAMs, core %.3f x %.3f um (%.1f%%, %.3f:1)" \
  $cell_area $core_width $core_height \
  [expr {100.0 * $cell_area / $core_width / $core_height}] [expr {$core_height / $core_width}]]

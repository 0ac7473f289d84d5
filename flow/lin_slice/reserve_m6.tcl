# M6 RESERVATION
# A third of the slice's M6 tracks over the die is left to the top, for the converter bus and
# the clock trunk. It is kept as one bundle midway between each pair of M6 supply straps, from
# the west to the east edge, so that every part of the slice keeps its M6 supply above it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[[ord::get_db] getTech] findLayer M6]
set track_pitch 0.064
set track_offset 0.016
set strap_period 5.4
set pair_top 1.041                   ;# above the VDD strap of a pair (pdn.tcl places strap centres)
set pair_gap [expr {$strap_period - 0.672}]
set core_ly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_uy [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set die_ux [[$block getDieArea] xMax]

# BUNDLE SIZE
# Only the whole strap periods of the core hold a bundle, so the bundles are sized for the
# tracks of the whole die.
set die_tracks [llength [[$block findTrackGrid $m6] getGridY]]
set periods [expr {int(($core_uy - $core_ly) / $strap_period + 1e-6)}]
set bundle_tracks [expr {int(ceil($die_tracks / 3.0 / $periods))}]

# The straps are wide metal, so a bundle keeps 0.072 um from each, with one track more for
# the snap to the grid.
set strap_spacing 0.072
if {($bundle_tracks + 1) * $track_pitch + 2 * $strap_spacing > $pair_gap} {
  error "M6 reservation: $bundle_tracks tracks do not fit between the strap pairs"
}

# BUNDLES
set bundles 0
for {set period_y $core_ly} {$period_y + $strap_period <= $core_uy + 1e-6} \
    {set period_y [expr {$period_y + $strap_period}]} {
  set start [expr {$period_y + $pair_top + ($pair_gap - $bundle_tracks * $track_pitch) / 2}]
  set first [expr {ceil(($start - $track_offset) / $track_pitch)}]
  set bottom [expr {$track_offset + $first * $track_pitch - $track_pitch / 2}]
  set top [expr {$bottom + $bundle_tracks * $track_pitch}]
  odb::dbObstruction_create $block $m6 0 [expr {round($bottom * $dbu)}] $die_ux \
    [expr {round($top * $dbu)}]
  incr bundles
}
puts [format "M6 reservation: %d bundles of %d tracks, %d of %d M6 tracks over the die (%.1f%%)" \
  $bundles $bundle_tracks [expr {$bundles * $bundle_tracks}] $die_tracks \
  [expr {100.0 * $bundles * $bundle_tracks / $die_tracks}]]

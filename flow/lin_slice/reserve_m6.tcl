# M6 RESERVATION
# A third of the M6 tracks belongs to the top, for the converter bus and the clock trunk that
# cross the slice. It is kept as a bundle of 30 tracks (of 84) midway between each pair of M6
# supply straps, from the west to the east edge, so that every part of the slice keeps its M6
# supply above it. A bundle is 30 tracks and not 28 because the die margins and the partial
# strap period at the top of the core hold none, and the bundles must give a third of the die's
# tracks (20 bundles, 600 of 1,780).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[[ord::get_db] getTech] findLayer M6]
set track_pitch 0.064
set track_offset 0.016
set bundle_tracks 30
set strap_period 5.4
set pair_top 1.185                   ;# above the VSS strap of a pair
set pair_gap [expr {$strap_period - 0.672}]
set core_ly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_uy [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set die_ux [[$block getDieArea] xMax]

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
puts "M6 reservation: $bundles bundles of $bundle_tracks tracks"

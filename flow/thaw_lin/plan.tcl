# TOP PLAN
# One row of eight slices at R0, with a south strip for C0, C1 and the clock trunk, a north
# strip for C2, C3 and the monitors, and a west block for the register port, sequencer and
# coefficient window. Slices stand on 1.728 um steps in x (8 sites, 9 M5 tracks, 27 M7 tracks)
# and 0.064 um steps in y (one M6 track), so that their pins and M6 bundles line up with the
# top's tracks.
set slice [[ord::get_db] findMaster lin_slice]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]

set margin 1.08
set west_block 20.0
set channel 6.0
set south_strip 10.0
set north_strip 12.0
set x_step 1.728
set y_step 0.064
set row_height 0.27

set slice_pitch [expr {ceil(($slice_width + $channel) / $x_step) * $x_step}]
set first_slice_x [expr {ceil(($margin + $west_block) / $x_step) * $x_step}]
set slice_y [expr {ceil(($margin + $south_strip) / $y_step) * $y_step}]
set core_ux [expr {$first_slice_x + 7 * $slice_pitch + $slice_width}]
set core_uy [expr {$margin + ceil(($slice_y + $slice_height + $north_strip - $margin) / $row_height) \
  * $row_height}]

set slice_x [lmap index {0 1 2 3 4 5 6 7} {expr {$first_slice_x + $index * $slice_pitch}}]
set core_lx $margin
set core_ly $margin
set centre_x [expr {($core_lx + $core_ux) / 2}]

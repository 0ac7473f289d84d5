# SLICE ABSTRACT
# One corner a session: with several corners loaded, every timing view would get the slow
# corner's clock-to-output, which hides hold misses at the top.
set platform $::env(PLATFORM_DIR)
set corner $::env(ABSTRACT_CORNER)
if {$corner ni {SS TT FF}} {
  error "unknown corner $corner"
}

# LIBRARIES
foreach vt {L SL} {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*.lib*] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*] 0]
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ABSTRACT_ODB)

# CONSTRAINTS
# The views are written from the flow's constraints without the port drivers, which
# write_timing_model would count into every arc.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_sdc constraints/lin_slice.flow.sdc
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
source flow/rc.tcl

# At placement the slice's clock is ideal, so its clock wires are estimated without resistance
# or capacitance. Otherwise the model would carry the unbuffered clock net's delay as an
# internal clock latency.
set_wire_rc -clock -resistance 0 -capacitance 0
estimate_parasitics -placement

file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name lin_slice_$corner -cell_name lin_slice \
  $::env(ABSTRACT_DIR)/lin_slice_$corner.lib

# LEF
# Every layer that the slice uses is blocked over the whole slice, except the M6 bundles that
# it keeps free for the top's wires. It is written once, with the slow view.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lef $::env(ABSTRACT_DIR)/lin_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set bundles {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bundles [list [$box yMin] [$box yMax]]
    }
  }
  set bundles [lsort -integer -index 0 $bundles]
  set die [$block getDieArea]
  set free_rects {}
  set bottom [$die yMin]
  foreach bundle $bundles {
    lassign $bundle low high
    lappend free_rects [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
      [expr {$bottom / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {$low / double($dbu)}]]
    set bottom $high
  }
  lappend free_rects [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
    [expr {$bottom / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

  set channel [open $lef r]
  set lines [split [read $channel] "\n"]
  close $channel
  set rewritten {}
  set in_obstruction 0
  set in_m6 0
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set in_m6 [expr {$layer eq "M6"}]
      lappend rewritten $line
      if {$in_m6} {
        lappend rewritten {*}$free_rects
        set replaced 1
      }
      continue
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set in_m6 0
    }
    if {$in_m6 && [regexp {^\s*RECT} $line]} {
      continue
    }
    lappend rewritten $line
  }
  if {!$replaced || ![llength $bundles]} {
    error "abstract: no M6 obstruction or no reserved bundle to keep free"
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $rewritten "\n"]
  close $channel
  puts "Abstract: [llength $bundles] M6 bundles kept free in $lef"
}

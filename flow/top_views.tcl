# TOP VIEWS
# The top's LEF and one Liberty model a corner, each corner in a session of its own, for the
# chip's integration.
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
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
read_liberty $::env(SLICE_VIEWS)/lin_slice_$corner.lib
read_lef $::env(SLICE_VIEWS)/lin_slice.lef
read_db $::env(VIEW_ODB)

# CONSTRAINTS
# Functional mode, without the port drivers, which write_timing_model would count into
# every arc.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_sdc constraints/thaw_lin.func.sdc
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
source flow/rc.tcl
read_spef $::env(VIEW_SPEF)

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name thaw_lin_$corner -cell_name thaw_lin $::env(VIEW_DIR)/thaw_lin_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/thaw_lin.lef
}

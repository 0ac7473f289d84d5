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
set view $::env(VIEW_DIR)/thaw_lin_$corner.lib
write_timing_model -library_name thaw_lin_$corner -cell_name thaw_lin $view

# SUPPLIES
# The top's M9 straps are its VDD and VSS pins, and write_timing_model writes them as signal
# input pins, which a timing tool would read as two unconnected inputs. They become supply
# pins (pg_pin) with the library's voltage map at the corner's nominal voltage, as in the
# slice's views (flow/abstract.tcl, SUPPLIES).
set channel [open $view r]
set text [read $channel]
close $channel
if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> indent voltage]} {
  error "top views: no nom_voltage in $view"
}
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pattern "\n(\\s*)pin\\(\"$net\"\\)\\s*\\{\[^\{\}\]*\\}"
  if {[regsub $pattern $text "\n\\1pg_pin(\"$net\") \{\n\\1  voltage_name : $net;\n\\1  pg_type : $type;\n\\1\}" text] != 1} {
    error "top views: $view has no signal pin $net to turn into a supply pin"
  }
}
regsub {\n(\s*)nom_voltage\s*:\s*[0-9.]+\s*;} $text \
  "&\n\\1voltage_map(VDD, $voltage);\n\\1voltage_map(VSS, 0.0);" text
set channel [open $view w]
puts -nonewline $channel $text
close $channel
puts "top views: VDD and VSS written as supply pins of $view at $voltage V"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/thaw_lin.lef
}

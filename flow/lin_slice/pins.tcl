# SLICE PINS
# Inputs and clk on the south edge, outputs on the north edge, all on M5. Each channel's codes
# enter below its logic region and its samples leave above it. In a region, half A's lane lies
# beside the west column and half B's beside the east one, and the level bits (11:5), which
# address the table, are placed nearest to that lane's SRAM.
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/lin_slice/geometry.tcl

set region_pitch 0.576
set dense_pitch 0.144

# Codes, south
foreach channel {0 1} region [list $region_0 $region_1] {
  lassign $region west east
  set middle [expr {($west + $east) / 2}]
  set code_a [lrange [port_bits code_a] [expr {12 * $channel}] [expr {12 * $channel + 11}]]
  set code_b [lrange [port_bits code_b] [expr {12 * $channel}] [expr {12 * $channel + 11}]]
  place_pin_row [lreverse $code_a] south [centred_row [expr {($west + $middle) / 2}] 12 $region_pitch] \
    $region_pitch
  place_pin_row $code_b south [centred_row [expr {($middle + $east) / 2}] 12 $region_pitch] \
    $region_pitch
}

# Clock at the south-edge centre, where the top's trunk taps it. Control and window inputs
# below the middle columns, which feed both regions.
place_pin_row clk south $centre_x 0
set controls {}
foreach port {rst_n scan_en ctl_window ctl_update ctl_mu_offset ctl_mu_slope coef_valid coef_write
    coef_lane coef_level} {
  lappend controls {*}[port_bits $port]
}
set coef_wdata [port_bits coef_wdata]
set half_word [expr {[llength $coef_wdata] / 2}]
set west_inputs [concat [lrange $coef_wdata 0 [expr {$half_word - 1}]] $controls]
set gap 0.96
place_pin_row $west_inputs south \
  [expr {$centre_x - $gap - ([llength $west_inputs] - 1) * $dense_pitch}] $dense_pitch
place_pin_row [lrange $coef_wdata $half_word end] south [expr {$centre_x + $gap}] $dense_pitch

# Chain inputs below the west column
place_pin_row [port_bits scan_in] south [expr {$core_lx + 1.0}] $region_pitch

# Samples and errors, north
foreach channel {0 1} region [list $region_0 $region_1] {
  lassign $region west east
  set outputs [concat \
    [lrange [port_bits out_sample] [expr {14 * $channel}] [expr {14 * $channel + 13}]] \
    [lrange [port_bits out_error] [expr {12 * $channel}] [expr {12 * $channel + 11}]]]
  place_pin_row $outputs north [centred_row [expr {($west + $east) / 2}] [llength $outputs] $region_pitch] \
    $region_pitch
}

# Flags and read data above the middle columns, chain outputs above the east column
set coef_rdata [port_bits coef_rdata]
set west_outputs [concat [lrange $coef_rdata 0 [expr {$half_word - 1}]] {out_valid out_window stat_ready}]
place_pin_row $west_outputs north \
  [expr {$centre_x - $gap - ([llength $west_outputs] - 1) * $dense_pitch}] $dense_pitch
place_pin_row [lrange $coef_rdata $half_word end] north [expr {$centre_x + $gap}] $dense_pitch
place_pin_row [port_bits scan_out] north [expr {$core_ux - $sram_width + 1.0}] $region_pitch

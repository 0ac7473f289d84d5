# TOP PINS
# Converter halves on the south edge, half A west and half B east of the clock at the
# centre, channel 0 westmost in each half. Each channel's output bits lie on the north edge
# above its own slice. The register port, resets and scan access are on the west edge.
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/thaw_lin/plan.tcl

set clock_gap 4.0
place_pin_row clk south $centre_x 0

set adc_a [port_bits adc_a_code]
set west_start [expr {$first_slice_x}]
set west_pitch [expr {($centre_x - $clock_gap - $west_start) / [llength $adc_a]}]
place_pin_row $adc_a south $west_start $west_pitch
set adc_b [port_bits adc_b_code]
set east_end [expr {$core_ux - 1.0}]
set east_pitch [expr {($east_end - $centre_x - $clock_gap) / [llength $adc_b]}]
place_pin_row $adc_b south [expr {$centre_x + $clock_gap + $east_pitch}] $east_pitch

set sample_bits [port_bits dout_sample]
set output_pitch 0.576
foreach index {0 1 2 3 4 5 6 7} {
  set bits [lrange $sample_bits [expr {28 * $index}] [expr {28 * $index + 27}]]
  set centre [expr {[lindex $slice_x $index] + $slice_width / 2}]
  place_pin_row $bits north [centred_row $centre 28 $output_pitch] $output_pitch
}
place_pin_row dout_valid north [expr {[lindex $slice_x 3] + $slice_width + $channel / 2}] 0

set west_pins {}
foreach port {scan_in scan_out test_mode scan_en rst_n reg_rst_n reg_clk csr_req csr_write
    csr_addr csr_wdata csr_ack csr_rdata} {
  lappend west_pins {*}[port_bits $port]
}
place_pin_row $west_pins west [expr {$core_ly + 2.0}] 0.96

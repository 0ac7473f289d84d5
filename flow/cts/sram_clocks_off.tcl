# SRAM CLOCKS
# The tree builder puts SRAM clock pins on a macro tree of their own, clocked apart from the
# flops, which costs hold buffers on every SRAM input. They are taken off their clock net
# here and hung on the register tree once it is built (sram_clocks_on.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin has no clock"
    }
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clocks: [llength $::sram_clock_pins] pins taken off the tree builder"

# CLOCK GATES
# Every clock_gate wrapper becomes one LVT ICG, with the test enable on SE. The wrapper's own
# latch model is for simulation only. The frontend gives each instance a module of its own
# (clock_gate$PATH), so those types are first renamed to clock_gate.
foreach module [tee -q -s result.string select -list-mod {clock_gate*}] {
  if {$module ne "clock_gate"} {
    chtype -map $module clock_gate
  }
}
techmap -map $::env(FLOW_DIR)/synth/clock_gate_icg.v t:clock_gate
if {[llength [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_L]] == 0} {
  error "no clock_gate instance was mapped to an ICG"
}

# HARDENED BLOCKS
# A black-box instance keeps no parameter, because the netlist readers downstream take none.
# The frontend also copies the block's local names (W, channel) onto it. The slice is hardened
# with its default ACC_WIDTH, which the top passes unchanged.
set parameters {}
foreach line [split [tee -q -s result.string dump t:lin_slice] "\n"] {
  if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
    lappend parameters $name
  }
}
foreach name [lsort -unique $parameters] {
  setparam -unset $name t:lin_slice
}

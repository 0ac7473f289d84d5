# CLOCK BALANCE
# The register tree, the gated branches, the SRAM clock pins and a level's trunk brought to one
# arrival after the tree builder. This is the slice's balance (balance.tcl) with the terms that
# a level of hardened blocks needs: the blocks' own insertion and a trunk balanced as one
# branch. With none of those settings given it does what balance.tcl does; the signed-off
# slice of run-2 was built with balance.tcl, and the slice moves here at its next rebuild.
#
# The limits, the clocks balanced and the hardened blocks whose own tree counts into their
# pins' arrival come from the level's configuration:
#   CTS_BALANCE_SKEW_LIMIT, CTS_BALANCE_INSERTION_LIMIT  ps, defaults 50 and 300
#   CTS_BALANCE_CLOCKS  clocks to balance (default all)
#   CTS_BALANCE_BLOCKS  masters whose clock pin carries the Liberty clock tree path
# A trunk built ahead of the balance (::clock_trunk_root, its root buffer) stays as built
# and is balanced as one branch, by pads at its root only.
namespace eval clock_balance {
  variable corners {slow fast}
  variable skew_limit [expr {[info exists ::env(CTS_BALANCE_SKEW_LIMIT)] ? $::env(CTS_BALANCE_SKEW_LIMIT) : 50.0}]
  variable insertion_limit [expr {[info exists ::env(CTS_BALANCE_INSERTION_LIMIT)] ? $::env(CTS_BALANCE_INSERTION_LIMIT) : 300.0}]
  variable clock_names [expr {[info exists ::env(CTS_BALANCE_CLOCKS)] ? $::env(CTS_BALANCE_CLOCKS) : ""}]
  variable blocks [expr {[info exists ::env(CTS_BALANCE_BLOCKS)] ? $::env(CTS_BALANCE_BLOCKS) : ""}]
  variable block_insertion {}
  variable trunk_root [expr {[info exists ::clock_trunk_root] ? $::clock_trunk_root : ""}]
  variable reach 60.0
  variable pad_cell BUFx4f_ASAP7_75t_L ;# about 25 ps at the slow corner
  variable sram_cell [lindex $::env(CTS_BUF_LIST) end]
  variable created {}
  variable rewired 1
  variable retimed 1
}

# BLOCK INSERTION
# The mean of a block clock pin's min and max clock tree path in the level's Liberty views,
# rising edge, by corner, in ps. A listed block without both paths stops the balance.
proc clock_balance::liberty_tree_path {files master pin} {
  foreach file [lsearch -all -inline $files *$master*] {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {![regexp "cell *\\(\"?$master\"?\\)" $text]} continue
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      error "clock balance: $file has no pin $pin in $master"
    }
    set end [string first "pin(" $text [expr {$start + 5}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set found {}
    foreach kind {min max} {
      if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[-0-9.eE\]+)\"\\)" \
          $body -> value]} {
        error "clock balance: $file gives $master/$pin no ${kind}_clock_tree_path"
      }
      lappend found $value
    }
    return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
  }
  error "clock balance: no Liberty view of $master in $files"
}

proc clock_balance::block_offset {iterm corner} {
  variable blocks
  variable block_insertion
  set master [[$iterm getInst] getMaster]
  if {[lsearch -exact $blocks [$master getName]] < 0} {
    return 0.0
  }
  set key [list [$master getName] [[$iterm getMTerm] getName] $corner]
  if {![dict exists $block_insertion $key]} {
    set files [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
    dict set block_insertion $key \
      [liberty_tree_path $files [$master getName] [[$iterm getMTerm] getName]]
  }
  return [dict get $block_insertion $key]
}

proc clock_balance::is_listed_block {inst} {
  variable blocks
  return [expr {[lsearch -exact $blocks [[$inst getMaster] getName]] >= 0}]
}

proc clock_balance::is_trunk {inst} {
  return [string match clktrunk_* [$inst getName]]
}

# TREE WALK
proc clock_balance::is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc clock_balance::is_gate {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

proc clock_balance::input_of {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}

proc clock_balance::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_balance::driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_balance::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The walk's nets in the order of their names. The array's own order follows the text of the
# net handles, which holds the objects' addresses and changes from one session to the next, so
# that two runs of the same inputs would prune and tap in different orders.
proc clock_balance::branch_nets {} {
  variable branch_of_net
  set named [lmap net [array names branch_of_net] {list [$net getName] $net}]
  return [lmap entry [lsort -index 0 $named] {lindex $entry 1}]
}

# Nets, sinks and clock gate pins from the clock ports down, each net and sink with the gate
# above it ("" for none). A buffer or inverter without an output is one of the tree
# builder's dummy loads and no sink.
proc clock_balance::walk {} {
  variable branch_of_net
  variable sinks
  variable gates
  array unset branch_of_net
  set sinks {}
  set gates {}
  set block [ord::get_db_block]
  set queue {}
  variable clock_names
  set clocks [expr {[llength $clock_names] ? [get_clocks $clock_names] : [all_clocks]}]
  foreach clock $clocks {
    foreach source [get_property $clock sources] {
      set net [[$block findBTerm [get_full_name $source]] getNet]
      set branch_of_net($net) ""
      lappend queue $net
    }
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_buffer $inst] && ![is_gate $inst]} {
        lappend sinks [list $iterm $branch_of_net($net)]
        continue
      }
      set output [driver_output $inst]
      if {$output eq "NULL" || [info exists branch_of_net($output)]} continue
      if {[is_gate $inst]} {
        lappend gates $iterm
        set branch_of_net($output) [$inst getName]
      } else {
        set branch_of_net($output) $branch_of_net($net)
      }
      lappend queue $output
    }
  }
}

proc clock_balance::sinks_below {inst} {
  set found {}
  set queue [list [driver_output $inst]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {![is_buffer $load] && ![is_gate $load]} {
        lappend found $iterm
      } elseif {[driver_output $load] ne "NULL"} {
        lappend queue [driver_output $load]
      }
    }
  }
  return $found
}

# ARRIVALS
# Latest arrival of the rising clock at a pin, in ps, by corner. Both corners are read from
# the pin's own path list, so one timing update serves both. The path list is filled only
# by a timing update, which every change to the tree calls for.
proc clock_balance::refresh {} {
  variable rewired
  variable retimed
  if {$rewired || $retimed} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set rewired 0
    set retimed 0
  }
}

proc clock_balance::arrival {pin_name} {
  refresh
  set found {}
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} continue
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

# A listed block's pin counts with its own tree's insertion.
proc clock_balance::sink_arrival {iterm} {
  set times [arrival [pin_name $iterm]]
  dict for {corner time} $times {
    dict set times $corner [expr {$time + [block_offset $iterm $corner]}]
  }
  return $times
}

proc clock_balance::slow_arrival {iterm} {
  variable corners
  set times [sink_arrival $iterm]
  if {![dict exists $times [lindex $corners 0]]} {
    error "clock balance: no clock arrives at [pin_name $iterm]"
  }
  return [dict get $times [lindex $corners 0]]
}

# Arrival that a new load of the net would see
proc clock_balance::net_arrival {net} {
  set earliest inf
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set earliest [expr {min($earliest, [slow_arrival $iterm])}]
    }
  }
  return $earliest
}

proc clock_balance::mean_arrival {inst} {
  set iterms [sinks_below $inst]
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [slow_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# A register leaf counts with the registers on its own net only. A clock gate on the same net
# leads a branch that is balanced on its own, and its registers, a gate's delay later, would
# hide the leaf's registers from the trim (run-5's first tree: the register port's request
# synchroniser, two flops on a leaf with the read data gate, stayed 73 ps early).
proc clock_balance::leaf_arrival {inst} {
  set sum 0.0
  set count 0
  foreach iterm [[driver_output $inst] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_buffer $load] || [is_gate $load]} continue
    set sum [expr {$sum + [slow_arrival $iterm]}]
    incr count
  }
  if {!$count} {
    return [mean_arrival $inst]
  }
  return [expr {$sum / $count}]
}

# FIGURES
proc clock_balance::report {label} {
  variable corners
  variable sinks
  variable gates
  walk
  set times {}
  foreach entry $sinks {
    lassign $entry iterm branch
    if {[is_listed_block [$iterm getInst]]} {
      set group "[[[$iterm getInst] getMaster] getName] clock pins, with the block's insertion"
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      set group "SRAM clock pins"
    } elseif {$branch eq ""} {
      set group "ungated flops"
    } else {
      set group "behind [string map {\\ {}} $branch]"
    }
    dict for {corner time} [sink_arrival $iterm] {
      dict lappend times [list $group $corner] $time
      dict lappend times [list "all sinks" $corner] $time
    }
  }
  foreach iterm $gates {
    dict for {corner time} [arrival [pin_name $iterm]] {
      dict lappend times [list "clock gate pins" $corner] $time
    }
  }

  puts "CLOCK BALANCE $label: latest arrival of clk (ps)"
  puts [format "  %-62s %5s  %-20s  %-20s" group sinks "slow min/mean/max" "fast min/mean/max"]
  set figures {}
  foreach group [lsort -unique [lmap key [dict keys $times] {lindex $key 0}]] {
    set line [format "  %-62s" $group]
    foreach corner $corners {
      if {![dict exists $times [list $group $corner]]} {
        error "clock balance: no arrival of clk at the $corner corner for $group"
      }
      set values [lsort -real [dict get $times [list $group $corner]]]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      if {$corner eq [lindex $corners 0]} {
        append line [format " %5d " [llength $values]]
      }
      append line [format " %6.1f %6.1f %6.1f" [lindex $values 0] $mean [lindex $values end]]
      if {$group eq "all sinks"} {
        dict set figures $corner [list [lindex $values 0] [lindex $values end]]
      }
    }
    puts $line
  }
  foreach corner $corners {
    lassign [dict get $figures $corner] earliest latest
    puts [format "CLOCK BALANCE %s %s: skew %.1f ps, insertion %.1f ps" $label $corner \
      [expr {$latest - $earliest}] $latest]
  }
  return $figures
}

# EDITS
proc clock_balance::location {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clock_balance::distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc clock_balance::is_created {inst} {
  variable created
  return [expr {[lsearch -exact $created [$inst getName]] >= 0}]
}

# The resizer stops (EST-0104) unless the parasitics are estimated again after a connection
# has changed, so that is done ahead of the next buffer.
proc clock_balance::new_buffer {cell iterms location name} {
  variable created
  variable rewired
  variable retimed
  if {$rewired} {
    estimate_parasitics -placement
    set rewired 0
  }
  set pins [lmap iterm $iterms {get_pins [pin_name $iterm]}]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
    -buffer_name $name -net_name ${name}_net]
  set inst [sta::sta_to_db_inst $buffer]
  lappend created [$inst getName]
  set retimed 1
  return $inst
}

proc clock_balance::pad {iterm count} {
  variable pad_cell
  set location [location [$iterm getInst]]
  for {set index 0} {$index < $count} {incr index} {
    new_buffer $pad_cell [list $iterm] $location clkbal_pad
  }
}

proc clock_balance::retap {iterm net} {
  variable rewired
  if {[$iterm getNet] eq $net} return
  $iterm disconnect
  $iterm connect $net
  set rewired 1
}

proc clock_balance::unpad {iterm count} {
  set removed 0
  while {$removed < $count} {
    set net [$iterm getNet]
    set source [driver $net]
    if {$source eq "NULL" || ![is_created [$source getInst]] || [llength [$net getITerms]] != 2} break
    set pad [$source getInst]
    retap $iterm [[input_of $pad] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

proc clock_balance::pads_before {iterm} {
  set count 0
  set net [$iterm getNet]
  while {[set source [driver $net]] ne "NULL" && [is_created [$source getInst]]} {
    incr count
    set net [[input_of [$source getInst]] getNet]
  }
  return $count
}

# Buffers left with only dummy loads
proc clock_balance::prune {} {
  variable branch_of_net
  variable rewired
  set removed 0
  while 1 {
    walk
    set idle {}
    foreach net [branch_nets] {
      set source [driver $net]
      if {$source eq "NULL" || ![is_buffer [$source getInst]]} continue
      set loads {}
      set needed 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        lappend loads $load
        if {![is_buffer $load] || [driver_output $load] ne "NULL"} {
          set needed 1
        }
      }
      if {!$needed} {
        lappend idle [list [$source getInst] $net $loads]
      }
    }
    if {![llength $idle]} break
    foreach entry $idle {
      lassign $entry inst net loads
      foreach load $loads {
        odb::dbInst_destroy $load
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    set rewired 1
  }
  return $removed
}

# TAPS
# A branch may hang on any ungated net of the tree builder's own buffers.
proc clock_balance::taps {} {
  variable branch_of_net
  walk
  set found {}
  foreach net [branch_nets] {
    if {$branch_of_net($net) ne ""} continue
    set source [driver $net]
    if {$source eq "NULL" || [is_created [$source getInst]] || [is_trunk [$source getInst]]} continue
    lappend found [list $net [net_arrival $net] [location [$source getInst]]]
  }
  return $found
}

# Median pad delay at the slow corner
proc clock_balance::pad_delay {} {
  variable created
  set delays {}
  foreach name $created {
    if {![string match *clkbal_pad* $name]} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    set loads [lmap iterm [[driver_output $inst] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $loads] == 1} {
      lappend delays [expr {[slow_arrival $loads] - [slow_arrival [input_of $inst]]}]
    }
  }
  if {![llength $delays]} {
    return 20.0
  }
  return [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
}

proc clock_balance::lag {inst} {
  return [expr {[mean_arrival $inst] - [slow_arrival [input_of $inst]]}]
}

# The tap and pad count that bring a branch's sinks nearest the target. Pads cost a little
# and distance more, so that a branch hangs on a nearby net where it can.
proc clock_balance::choose {inst target taps step} {
  variable reach
  set wanted [expr {$target - [lag $inst]}]
  set here [location $inst]
  set best {}
  set best_cost inf
  foreach tap $taps {
    lassign $tap net time place
    set span [distance $here $place]
    if {$span > $reach || $time > $wanted + $step / 2} continue
    set count [expr {max(0, round(($wanted - $time) / $step))}]
    set cost [expr {abs($wanted - $time - $count * $step) + 2.0 * $count + 0.2 * $span}]
    if {$cost < $best_cost} {
      set best [list $net $count]
      set best_cost $cost
    }
  }
  if {![llength $best]} {
    error "clock balance: no tap within $reach um of [$inst getName] is early enough"
  }
  return $best
}

proc clock_balance::earliest {inst taps} {
  variable reach
  set here [location $inst]
  set time inf
  foreach tap $taps {
    if {[distance $here [lindex $tap 2]] <= $reach} {
      set time [expr {min($time, [lindex $tap 1])}]
    }
  }
  return [expr {$time + [lag $inst]}]
}

# BEFORE
set_propagated_clock [all_clocks]
suppress_message RSZ 69
set balance_start [clock seconds]
set balance_before [clock_balance::report before]

# SRAM DRIVERS
# An SRAM's two clock pins load 50 fF, as much as 80 flops, and slow the whole leaf that
# they join. Each SRAM gets a buffer of its own beside its clock pins.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set srams {}
foreach entry $clock_balance::sinks {
  set iterm [lindex $entry 0]
  if {[[[$iterm getInst] getMaster] isBlock] && ![clock_balance::is_listed_block [$iterm getInst]]} {
    dict lappend srams [$iterm getInst] $iterm
  }
}
set sram_drivers {}
dict for {sram pins} $srams {
  foreach iterm $pins {
    clock_balance::retap $iterm [[lindex $pins 0] getNet]
  }
  set box [[lindex $pins 0] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  lappend sram_drivers \
    [clock_balance::new_buffer $clock_balance::sram_cell $pins $location clkbal_sram]
}

# REGISTER TREE ROOT
# The tree builder delays the whole register tree to match its own estimate of the gated
# branches. The tree's root goes back to the clock port, and the branches are brought to
# its latest leaf instead.
clock_balance::walk
set common {}
set first 1
foreach entry $clock_balance::sinks {
  lassign $entry iterm branch
  if {$branch ne "" || [[[$iterm getInst] getMaster] isBlock]} continue
  set chain {}
  set net [$iterm getNet]
  while {[set source [clock_balance::driver $net]] ne "NULL"} {
    set chain [linsert $chain 0 [$source getInst]]
    set net [[clock_balance::input_of [$source getInst]] getNet]
  }
  if {$first} {
    set common $chain
    set first 0
  }
  set length 0
  while {$length < [llength $common] && [lindex $chain $length] eq [lindex $common $length]} {
    incr length
  }
  set common [lrange $common 0 [expr {$length - 1}]]
}
if {![llength $common]} {
  error "clock balance: the ungated flops share no buffer below the clock port"
}
set register_root [lindex $common end]
set port_net [[clock_balance::input_of [lindex $common 0]] getNet]
clock_balance::retap [clock_balance::input_of $register_root] $port_net
puts "CLOCK BALANCE register tree root [$register_root getName] moved to [$port_net getName],\
  [clock_balance::prune] idle buffers removed"

# TARGET
# The latest register leaf can only be padded, never made earlier, so it sets the target
# unless a branch cannot reach that early.
clock_balance::walk
set leaves {}
foreach entry $clock_balance::sinks {
  lassign $entry iterm branch
  if {$branch eq "" && ![[[$iterm getInst] getMaster] isBlock]} {
    dict set leaves [[clock_balance::driver [$iterm getNet]] getInst] 1
  }
}
set leaves [dict keys $leaves]
set branches [concat [lmap iterm $clock_balance::gates {$iterm getInst}] $sram_drivers]
set taps [clock_balance::taps]
set latest_leaf 0.0
foreach leaf $leaves {
  set latest_leaf [expr {max($latest_leaf, [clock_balance::leaf_arrival $leaf])}]
}
set target $latest_leaf
foreach inst $branches {
  set target [expr {max($target, [clock_balance::earliest $inst $taps])}]
}
set trunk {}
if {$clock_balance::trunk_root ne ""} {
  set trunk [[ord::get_db_block] findInst $clock_balance::trunk_root]
  if {$trunk eq "NULL"} {
    error "clock balance: trunk root $clock_balance::trunk_root is missing"
  }
  set trunk_mean [clock_balance::mean_arrival $trunk]
  puts [format "CLOCK BALANCE trunk %s: mean arrival %.1f ps with the blocks' insertion" \
    $clock_balance::trunk_root $trunk_mean]
  set target [expr {max($target, $trunk_mean)}]
}
set step [clock_balance::pad_delay]
puts [format "CLOCK BALANCE target %.1f ps at the slow corner, latest register leaf %.1f ps" \
  $target $latest_leaf]

# BRANCHES
set choices [lmap inst $branches {clock_balance::choose $inst $target $taps $step}]
foreach inst $branches choice $choices {
  clock_balance::retap [clock_balance::input_of $inst] [lindex $choice 0]
}
clock_balance::pad [clock_balance::input_of $register_root] \
  [expr {max(0, round(($target - $latest_leaf) / $step))}]
if {$trunk ne ""} {
  clock_balance::pad [clock_balance::input_of $trunk] \
    [expr {max(0, round(($target - $trunk_mean) / $step))}]
}
foreach inst $branches choice $choices {
  clock_balance::pad [clock_balance::input_of $inst] [lindex $choice 1]
}
clock_balance::prune

# TRIM
# Branches and register leaves more than half a pad off the target gain or lose pads, and a
# late branch without pads moves to an earlier tap. A register leaf that the branches have
# made late without pads raises the target.
for {set round 1} {$round <= 8} {incr round} {
  set step [clock_balance::pad_delay]
  set tolerance [expr {$step / 2 + 1}]
  foreach leaf [concat $leaves $trunk] {
    if {![clock_balance::pads_before [clock_balance::input_of $leaf]]} {
      set arrival [expr {$leaf in $leaves ? [clock_balance::leaf_arrival $leaf] :
        [clock_balance::mean_arrival $leaf]}]
      set target [expr {max($target, $arrival - $tolerance)}]
    }
  }
  set moves {}
  foreach inst [concat $branches $leaves $trunk] {
    set arrival [expr {$inst in $leaves ? [clock_balance::leaf_arrival $inst] :
      [clock_balance::mean_arrival $inst]}]
    set offset [expr {$arrival - $target}]
    set count [expr {max(1, round(abs($offset) / $step))}]
    set input [clock_balance::input_of $inst]
    if {$offset < -$tolerance} {
      lappend moves [list pad $input $count]
    } elseif {$offset > $tolerance && [clock_balance::pads_before $input]} {
      lappend moves [list unpad $input $count]
    } elseif {$offset > $tolerance && $inst in $branches} {
      set choice [clock_balance::choose $inst $target [clock_balance::taps] $step]
      if {[lindex $choice 0] ne [$input getNet]} {
        lappend moves [list retap $input {*}$choice]
      }
    }
  }
  puts [format "CLOCK BALANCE round %d: %d moves, target %.1f ps, pad %.1f ps" \
    $round [llength $moves] $target $step]
  if {![llength $moves]} break
  foreach move $moves {
    lassign $move action input argument
    if {$action eq "unpad"} {
      clock_balance::unpad $input $argument
    } elseif {$action eq "retap"} {
      clock_balance::retap $input $argument
    }
  }
  foreach move $moves {
    lassign $move action input argument count
    if {$action eq "pad"} {
      clock_balance::pad $input $argument
    } elseif {$action eq "retap"} {
      clock_balance::pad $input $count
    }
  }
  clock_balance::prune
}

# AFTER
# Buffers from insert_buffer come without supply connections.
detailed_placement
global_connect
unsuppress_message RSZ 69
set clock_balance::rewired 1
set balance_after [clock_balance::report after]
set added 0
foreach name $clock_balance::created {
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    incr added
  }
}
puts "CLOCK BALANCE $added buffers added, [expr {[clock seconds] - $balance_start}] s"
foreach corner $clock_balance::corners {
  lassign [dict get $balance_after $corner] earliest latest
  if {$latest - $earliest > $clock_balance::skew_limit || $latest > $clock_balance::insertion_limit} {
    error [format "clock balance: %s corner skew %.1f ps and insertion %.1f ps, against %.0f and %.0f" \
      $corner [expr {$latest - $earliest}] $latest $clock_balance::skew_limit \
      $clock_balance::insertion_limit]
  }
}

set failures {}
proc verdict {name passed detail} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    lappend failures $name
  }
}

set odb_file $::env(RESULTS_DIR)/$::env(STAGE_ODB)
foreach input [list $odb_file $::env(SDC_FILE)] {
  if {![file exists $input]} {
    puts "FAIL inputs: missing $input"
    exit 1
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# The committed SDC is read afresh, with every object query recording the patterns that
# find nothing (a -quiet query excepted). The flow's own copy has already dropped them.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename sdc_$query $query
}
verdict "constraints match" [expr {![llength $unmatched]}] \
  [expr {[llength $unmatched] ? [join [lrange $unmatched 0 4] "; "] : "every query in $::env(SDC_FILE) finds its objects"}]

# UNCONSTRAINED ENDPOINTS
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
verdict "timing setup" [expr {$setup_report eq ""}] \
  [expr {$setup_report eq "" ? "no unconstrained endpoint, unclocked register, loop or clock fault" \
    : [join [lrange [split $setup_report "\n"] 0 5] " | "]}]

# MACROS
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  set orientation [$inst getOrient]
  if {($orientation in {MX R180} && ![$master getSymmetryX]) \
      || ($orientation in {MY R180} && ![$master getSymmetryY]) \
      || ($orientation ni {R0 MX MY R180} && ![$master getSymmetryR90])} {
    lappend faults "$name at $orientation breaks its symmetry"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] \
        && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      lappend faults "$name lies on row [$row getName]"
      break
    }
  }
}
verdict "macro placement" [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "[llength $macros] macros fixed, inside the core, on grid, apart and off the rows"}]

# SUPPLIES
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins" [expr {![llength $open_pins]}] \
  [expr {[llength $open_pins] ? "[llength $open_pins] open, such as [join [lrange $open_pins 0 2] {, }]" : "every supply pin on a net of its kind"}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set grid_fault [catch {check_power_grid -net [$net getName] -floorplanning} message]
  verdict "grid [$net getName]" [expr {!$grid_fault}] \
    [expr {$grid_fault ? $message : "every strap, rail and macro pin reaches the grid's pins"}]
}

puts "[expr {[llength $failures] ? "FAIL" : "PASS"}]: [llength $failures] placement checks failed"
if {[llength $failures]} {
  exit 1
}

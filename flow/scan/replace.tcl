# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and Vt, with SE on scan_en and SI open until
# the chains are stitched after global placement. The two masters differ in their pins, so each
# flop is created anew under its own name. scan_replace is not used, because it fails on ASAP7.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_S?L$} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

foreach inst $plain_flops {
  set name [$inst getName]
  set scan_master [[ord::get_db] findMaster [string map {DFFHQN SDFH} [[$inst getMaster] getName]]]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
if {$remaining} {
  error "$remaining flops have no scan twin"
}
puts "Scan flops: [llength $plain_flops] replaced by SDFH"

# SCAN SWAP
# Every flop of the band becomes its scan twin of the same size and flavor (DFFHQN to SDFH), with
# the same D, CLK and QN. Until the chains are stitched after global placement, SI takes the
# flop's own QN, so that no scan input floats.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 141 "The scan_en port has no net."
}

# The reset synchronizer's two flops have an asynchronous clear, and no scan flop has one, so
# they keep their cells and stay off the chains.
set swapped 0
set kept {}
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set master_name [$master getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> size flavor] } {
    if { [string match ICG* $master_name] || ![$master isSequential] } {
      continue
    }
    if { [string match DFFASRHQN* $master_name] \
      && [string match {u_control.u_reset_sync.*} [$inst getName]] } {
      lappend kept [$inst getName]
    } else {
      lappend other "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets [dict create]
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {term net} $nets {
    [$scan_flop findITerm $term] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

if { [llength $other] > 0 } {
  utl::error FLW 142 "Sequential cells without a scan twin: [join $other {, }]"
}
if { [llength $kept] != 2 } {
  utl::error FLW 143 "Expected the reset synchronizer's two flops off the chains, found: $kept"
}
puts "Swapped $swapped flops for scan flops, kept [join $kept {, }] off the chains."

# SCAN CHAINS OF THE BAND
# Chain 16 takes the band's clk flops and chain 17 its hclk flops, stitched by location once the
# cells have their places. Both chains start and end at their ports on the west edge: a chain
# runs east through the northern half of the band and comes back west through the southern half.
# Each half is cut into columns of TOP_SCAN_COLUMN um, walked north and south in turn. Inside a
# column the flops of one clock branch (a clock gate's output or the free clock) are taken
# together, since a hop between branches meets the skew between them and needs hold buffers.
source [file join [file dirname [info script]] plan.tcl]
global plan
plan_derive

set block [ord::get_db_block]
set column_width [ord::microns_to_dbu $::env(TOP_SCAN_COLUMN)]
set middle_y [ord::microns_to_dbu [expr { $plan(band_y) + 0.5 * $plan(band_h) }]]

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin traces back to.
source [file join [file dirname [info script]] clock_trace.tcl]

set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set branch [[$inst findITerm CLK] getNet]
  set domain [clock_port_of $branch]
  if { ![dict exists $flops $domain] } {
    utl::error FLW 151 "Scan flop [$inst getName] is clocked from '$domain', not clk or hclk."
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst $x $y [$branch getName]]
}

# ORDER
# Flops of one column grouped by branch, branches ordered by their mean height in the direction
# of the walk, each branch walked in that direction too.
proc column_order { members north } {
  set branches [dict create]
  foreach flop $members {
    dict lappend branches [lindex $flop 3] $flop
  }
  set ranked {}
  dict for {branch in_branch} $branches {
    set mean [expr { [tcl::mathop::+ {*}[lmap flop $in_branch { lindex $flop 2 }]] \
      / double([llength $in_branch]) }]
    lappend ranked [list $mean $branch]
  }
  set direction [expr { $north ? "-increasing" : "-decreasing" }]
  set order {}
  foreach entry [lsort -real $direction -index 0 [lsort -index 1 $ranked]] {
    set in_branch [lsort -integer $direction -index 2 [dict get $branches [lindex $entry 1]]]
    lappend order {*}[lmap flop $in_branch { lindex $flop 0 }]
  }
  return $order
}

proc half_order { members column_width east } {
  set columns [dict create]
  foreach flop $members {
    dict lappend columns [expr { [lindex $flop 1] / $column_width }] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if { !$east } {
    set keys [lreverse $keys]
  }
  set order {}
  set north 1
  foreach key $keys {
    lappend order {*}[column_order [dict get $columns $key] $north]
    set north [expr { !$north }]
  }
  return $order
}

# A synchronizer's second stage follows its first stage in the chain, so that the first stage
# drives the second alone and no chain ends on a first stage.
proc keep_synchronizers_together { order } {
  set seconds [dict create]
  foreach inst $order {
    if { [regexp {^(.*_sync)\.second_stage} [$inst getName] -> sync] } {
      dict set seconds $sync $inst
    }
  }
  set result {}
  foreach inst $order {
    set name [$inst getName]
    if { [regexp {^(.*_sync)\.second_stage} $name] } {
      continue
    }
    lappend result $inst
    if { [regexp {^(.*_sync)\.first_stage} $name -> sync] } {
      if { ![dict exists $seconds $sync] } {
        utl::error FLW 152 "Synchronizer $sync has no second stage among the scan flops."
      }
      lappend result [dict get $seconds $sync]
      dict unset seconds $sync
    }
  }
  if { [dict size $seconds] > 0 } {
    utl::error FLW 153 "Second stages without a first stage: [dict keys $seconds]"
  }
  return $result
}

proc chain_order { members column_width middle_y } {
  set north_half {}
  set south_half {}
  foreach flop $members {
    if { [lindex $flop 2] >= $middle_y } {
      lappend north_half $flop
    } else {
      lappend south_half $flop
    }
  }
  set order [concat [half_order $north_half $column_width 1] \
    [half_order $south_half $column_width 0]]
  return [keep_synchronizers_together $order]
}

# STITCHING
# SDFH has only QN, so every hop inverts the shifted data. Each scan port gets a buffer of its
# own next to its pin, as the other ports have, so that no chain hop drives a port directly.
proc port_net { block name } {
  set port [$block findBTerm $name]
  if { $port == "NULL" } {
    utl::error FLW 154 "The top has no port $name."
  }
  return [$port getNet]
}

proc add_port_buffer { block port_name name input_net output_net } {
  set master [[ord::get_db] findMaster $::env(TOP_SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set pin [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth])) }]
  set y [expr { max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight])) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set report [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
foreach domain {clk hclk} chain {16 17} {
  set order [chain_order [dict get $flops $domain] $column_width $middle_y]

  # Scan input: the RTL leaves scan_in[16] and scan_in[17] unread.
  set input_net [port_net $block "scan_in\[$chain\]"]
  if { [llength [$input_net getITerms]] > 0 } {
    utl::error FLW 155 "scan_in\[$chain\] already has loads."
  }
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  add_port_buffer $block "scan_in\[$chain\]" "scan_in_buffer_$chain" $input_net $previous

  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $report "$chain [$flop getName]"
  }

  # Scan output: the tie cell that held it low makes way for the port buffer.
  set output_net [port_net $block "scan_out\[$chain\]"]
  set terms [$output_net getITerms]
  if { [llength $terms] != 1 \
    || ![string match TIELO* [[[[lindex $terms 0] getInst] getMaster] getName]] } {
    utl::error FLW 156 "scan_out\[$chain\] is not driven by a tie cell alone."
  }
  odb::dbInst_destroy [[lindex $terms 0] getInst]
  add_port_buffer $block "scan_out\[$chain\]" "scan_out_buffer_$chain" $previous $output_net
  puts "Chain $chain ($domain): [llength $order] flops."
}
close $report

# SUPPLIES OF THE NEW BUFFERS
global_connect

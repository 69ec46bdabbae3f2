# Flat timing of begonia_csc with every tile linked as its routed netlist, in one mode at one corner a session.
# Settings come from the environment: FLAT_MODE (func or shift), FLAT_CORNER (SS or FF), FLAT_ROOT (project root,
# where the SDCs are read from), FLAT_LIBERTY (the corner's Liberty files), FLAT_TOP_NETLIST, FLAT_TOP_SPEF,
# FLAT_TILE_NETLIST, FLAT_TILE_SPEF, FLAT_TILES (tile instance names), FLAT_SIGNOFF, the top's sign-off
# folder whose timing by the tile views is printed beside ours (optional), FLAT_SDC_STEM, the name of the
# grade's mode files (begonia_csc for 800 MHz, as without it), and FLAT_TILE_SPARE_FLOPS and FLAT_TOP_SPARE_FLOPS,
# the spare pool's unused flip-flops in each tile and at the top.

set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "FLAT ERROR $text"
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    problem "setting $name is not given"
    return ""
  }
  return [string trim $::env($name)]
}

proc finish {} {
  if {[llength $::problems]} {
    puts "FLAT $::mode $::corner FAIL ([llength $::problems] problems)"
    exit 1
  }
  puts "FLAT $::mode $::corner PASS"
  exit 0
}

proc readable {path} {
  if {![file readable $path] || [file size $path] == 0} {
    problem "cannot read $path"
    return 0
  }
  return 1
}

# SETTINGS
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set root [setting FLAT_ROOT]
set liberty [setting FLAT_LIBERTY]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set tile_netlist [setting FLAT_TILE_NETLIST]
set tile_spef [setting FLAT_TILE_SPEF]
set tiles [setting FLAT_TILES]
set signoff_dir [expr {[info exists ::env(FLAT_SIGNOFF)] ? $::env(FLAT_SIGNOFF) : ""}]
set tile_spare_flops [setting FLAT_TILE_SPARE_FLOPS]
set top_spare_flops [setting FLAT_TOP_SPARE_FLOPS]
if {$mode ni {func shift}} { problem "mode '$mode' is neither func nor shift" }
foreach spare_setting [list $tile_spare_flops $top_spare_flops] {
  if {$spare_setting ne "" && ![string is integer -strict $spare_setting]} { problem "spare flop count '$spare_setting' is no number" }
}
if {$corner ni {SS FF}} { problem "corner '$corner' is neither SS nor FF" }
if {[llength $problems]} { finish }
set sdc_stem [expr {[info exists ::env(FLAT_SDC_STEM)] ? $::env(FLAT_SDC_STEM) : "begonia_csc"}]
set sdc [file join $root constraints ${sdc_stem}_$mode.sdc]

set start [clock seconds]
proc elapsed {} { expr {[clock seconds] - $::start} }

# LIBERTY
# The kit's files repeat timing groups on output pins, which OpenSTA skips with a warning.
suppress_msg 1212
set liberty_count 0
foreach file $liberty {
  if {![readable $file]} continue
  if {[catch {read_liberty $file} message]} {
    problem "read_liberty $file: $message"
  } else {
    incr liberty_count
  }
}
foreach cell {fakeram_256x128 fakeregfile_64x64 ICGx1_ASAP7_75t_R} {
  if {[get_lib_cells -quiet */$cell] eq ""} { problem "no Liberty cell $cell among the files read" }
}
if {[get_lib_cells -quiet */csc_tile] ne ""} { problem "a csc_tile Liberty view is loaded, so the tiles would not be flat" }
puts "FLAT $mode $corner liberty_files $liberty_count"

# NETLISTS
foreach file [list $top_netlist $tile_netlist] {
  if {![readable $file]} continue
  if {[catch {read_verilog $file} message]} { problem "read_verilog $file: $message" }
}
if {[llength $problems]} { finish }
if {[catch {link_design -no_black_boxes begonia_csc} message]} {
  problem "link_design begonia_csc: $message"
  finish
}

# Each tile instance must be the netlist's hierarchy, and every leaf must be a Liberty cell.
foreach tile $tiles {
  set instance [get_cells -quiet $tile]
  if {$instance eq ""} {
    problem "no instance $tile in the top"
  } elseif {![get_property $instance is_hierarchical]} {
    problem "$tile is not linked to the tile's netlist"
  }
  set count($tile) 0
}
set leaves [get_cells -hierarchical -filter "is_hierarchical==0" *]
set unlinked 0
set tile_cells 0
foreach leaf $leaves {
  if {[get_property $leaf liberty_cell] eq ""} { incr unlinked }
  set parent [lindex [split [get_full_name $leaf] /] 0]
  if {[info exists count($parent)]} {
    incr count($parent)
    incr tile_cells
  }
}
foreach tile $tiles {
  if {$count($tile) == 0} { problem "$tile holds no cells" }
}
if {$unlinked} { problem "$unlinked instances have no Liberty cell" }
puts "FLAT $mode $corner cells [llength $leaves]"
puts "FLAT $mode $corner tile_cells $tile_cells"
puts "FLAT $mode $corner link_s [elapsed]"

# SPARE POOL
# The pool's unused flip-flops have their clock pin on a pool tie net (spare_gNN_lo). They are counted apart in
# each tile and at the top and must number the pool's unused flops there; no other register may have such a clock.
set registers [all_registers -clock_pins]
set unused_spares [dict create]
foreach owner [concat top $tiles] {
  set spare_count($owner) 0
}
set strays {}
foreach pin $registers {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || ![regexp {^(?:([^/]+)/)?spare_g\d+_lo$} [get_full_name $net] -> owner]} continue
  if {$owner eq ""} { set owner top }
  set name [get_full_name $pin]
  if {![info exists spare_count($owner)] || ![regexp {(^|/)spare_g\d+_DFF\d+/[^/]+$} $name]} {
    lappend strays $name
    continue
  }
  incr spare_count($owner)
  dict set unused_spares $name 1
}
puts "FLAT $mode $corner registers [llength $registers]"
puts "FLAT $mode $corner unused_spare_flops [dict size $unused_spares] (tiles [lmap tile $tiles {set spare_count($tile)}],\
  top $spare_count(top))"
if {[llength $strays]} { problem "registers of no pool flop with their clock on a pool tie net: [lrange $strays 0 9]" }
foreach owner [concat top $tiles] {
  set expected [expr {$owner eq "top" ? $top_spare_flops : $tile_spare_flops}]
  if {$spare_count($owner) != $expected} {
    problem "$owner holds $spare_count($owner) unused spare flops, its pool $expected"
  }
}
if {[llength $problems]} { finish }

# PARASITICS
# Both SPEF files name hierarchy with '/', and the tiles' files are read into each instance.
if {[readable $top_spef] && [catch {read_spef $top_spef} message]} { problem "read_spef $top_spef: $message" }
foreach tile $tiles {
  if {[readable $tile_spef] && [catch {read_spef -path $tile $tile_spef} message]} {
    problem "read_spef -path $tile $tile_spef: $message"
  }
}
# A driver whose net has no load (an unused carry, a port that nothing reads) needs no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  problem "report_parasitic_annotation gave no count of unannotated drivers"
}
set unloaded {}
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    problem "no net on the unannotated driver $name"
  } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
    lappend loaded $name
  } else {
    lappend unloaded $name
  }
}
puts "FLAT $mode $corner unannotated_unloaded [llength $unloaded] [lrange $unloaded 0 19]"
if {[llength $loaded]} { problem "[llength $loaded] loaded drivers without parasitics: [lrange $loaded 0 9]" }
puts "FLAT $mode $corner spef_s [elapsed]"
if {[llength $problems]} { finish }

# CONSTRAINTS
# The mode's SDC sources its other files from the project root, and counts budgets from the built tree.
set ::clock_tree_built 1
cd $root
if {[catch {read_sdc $sdc} message]} {
  problem "read_sdc $sdc: $message"
  finish
}
set_propagated_clock [all_clocks]
puts "FLAT $mode $corner clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Every register that no clock of the mode reaches must be an unused spare flop.
set clocked [dict create]
foreach pin [all_registers -clock [all_clocks] -clock_pins] {
  dict set clocked [get_full_name $pin] 1
}
set unclocked {}
foreach pin $registers {
  set name [get_full_name $pin]
  if {![dict exists $clocked $name] && ![dict exists $unused_spares $name]} { lappend unclocked $name }
}
puts "FLAT $mode $corner unclocked_registers [llength $unclocked] besides the unused spare flops"
if {[llength $unclocked]} { problem "[llength $unclocked] registers without a clock: [lrange $unclocked 0 9]" }

# SLACK
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  # An unconstrained design reports an infinite slack.
  if {$wns eq "" || $wns > 1e-6} {
    problem "no $check slack found"
    continue
  }
  puts "FLAT $mode $corner ${check}_wns_ns [ns $wns]"
  puts "FLAT $mode $corner ${check}_tns_ns [ns $tns]"
  if {$wns < 0} {
    problem "$check slack [ns $wns] ns is negative"
    # The failing ends, and the worst path in full
    report_checks -path_delay $side -slack_max 0 -group_path_count 40 -format end
    report_checks -path_delay $side -digits 1
  }
}
puts "FLAT $mode $corner timing_s [elapsed]"

# TILE BOUNDARY
# Beats and result credits enter the tiles, results, beat credits and node counts leave them.
set inputs {}
set outputs {}
foreach tile $tiles {
  foreach port {beat_valid beat_index[*] beat_data[*] result_credit} {
    lappend inputs {*}[get_pins -quiet $tile/$port]
  }
  foreach port {result_valid result_data[*] beat_credit node_done} {
    lappend outputs {*}[get_pins -quiet $tile/$port]
  }
}
set expected_inputs [expr {[llength $tiles] * (1 + 2 + 192 + 1)}]
set expected_outputs [expr {[llength $tiles] * (1 + 48 + 1 + 1)}]
if {[llength $inputs] != $expected_inputs || [llength $outputs] != $expected_outputs} {
  problem "boundary pins: [llength $inputs] in and [llength $outputs] out, against $expected_inputs and $expected_outputs"
}

foreach {direction pins} [list into $inputs out_of $outputs] {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    set worst_end ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end $end
      }
    }
    if {$worst eq ""} {
      problem "no $check path $direction the tiles"
      continue
    }
    # get_property reports in the user's time unit, which the first Liberty file sets (ps on ASAP7).
    set worst_ns [format %.4f [expr {$worst * [sta::time_ui_sta 1.0] * 1e9}]]
    puts "FLAT $mode $corner boundary_${direction}_${check}_ns $worst_ns"
    if {$worst_ns < 0} { problem "$check slack $worst_ns ns on a path $direction the tiles" }
    report_checks -through $pins -path_delay $side -group_path_count 1 -fields {fanout cap slew} -digits 1
  }
}
puts "FLAT $mode $corner boundary_s [elapsed]"

# SIGN-OFF BY THE TILE VIEWS
# The top's own run times each tile as its Liberty view, so its paths stop at the tile pins.
if {$signoff_dir ne ""} {
  set facts [file join $signoff_dir timing $mode $corner sta.tsv]
  if {[readable $facts]} {
    set channel [open $facts]
    set found 0
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "worst"} {
        set check [expr {[lindex $fields 1] eq "max" ? "setup" : "hold"}]
        puts "FLAT $mode $corner views_${check}_wns_ns [format %.4f [lindex $fields 2]]"
        incr found
      }
    }
    close $channel
    if {$found != 2} { problem "$facts holds $found worst slacks, not 2" }
  }
}

finish

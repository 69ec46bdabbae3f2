# Hold at FF and setup at SS through each net that a change in metal alone routed again
# (run record Release 1.5: metal change of the TILE_EN guard), on a final database with the
# flow's extraction read for each corner, in one mode. A session on the start's database
# writes its figures; a session on the changed database writes its own, prints them beside the
# start's and judges.
#   CHANGE_HOLD_ODB, CHANGE_HOLD_SPEF     the final database and its extraction
#   CHANGE_HOLD_MODE, CHANGE_HOLD_SDC     the mode's name and its constraints
#   CHANGE_HOLD_NETS                      the change's list: net, kind and reason a line
#   CHANGE_HOLD_FIGURES                   the figures file that the session writes
#   CHANGE_HOLD_START                     on the changed database only: the start's figures file
#   CHANGE_HOLD_ROUTES                    on the changed database only: the DEF comparison's report
#   CHANGE_HOLD_BAR_PS, CHANGE_SETUP_BAR_PS   least hold and setup slack through a listed net
# Each check prints a PASS or FAIL line, and the session exits 1 on any failure.
source $::env(SCRIPTS_DIR)/util.tcl

set failed 0
set passed 0
proc check { name ok detail } {
  if { $ok } {
    puts "PASS  $name: $detail"
    incr ::passed
  } else {
    puts "FAIL  $name: $detail"
    incr ::failed
  }
}

proc finish {} {
  puts "change hold: $::passed passed, $::failed failed"
  exit [expr { $::failed ? 1 : 0 }]
}

# SETTINGS
set judging [expr { [info exists ::env(CHANGE_HOLD_START)] && $::env(CHANGE_HOLD_START) != "" }]
set names {CHANGE_HOLD_ODB CHANGE_HOLD_SPEF CHANGE_HOLD_MODE CHANGE_HOLD_SDC CHANGE_HOLD_NETS CHANGE_HOLD_FIGURES}
if { $judging } {
  lappend names CHANGE_HOLD_ROUTES CHANGE_HOLD_BAR_PS CHANGE_SETUP_BAR_PS
}
foreach name $names {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    check "settings" 0 "$name is not set"
  }
}
if { $failed } {
  finish
}
# The flow's constraints lie beside its database.
set flow_sdc [file rootname $::env(CHANGE_HOLD_ODB)].sdc
set inputs [list $::env(CHANGE_HOLD_ODB) $flow_sdc $::env(CHANGE_HOLD_SPEF) $::env(CHANGE_HOLD_SDC) \
  $::env(CHANGE_HOLD_NETS)]
if { $judging } {
  lappend inputs $::env(CHANGE_HOLD_START) $::env(CHANGE_HOLD_ROUTES)
  foreach name {CHANGE_HOLD_BAR_PS CHANGE_SETUP_BAR_PS} {
    if { ![string is double -strict $::env($name)] } {
      check "settings" 0 "$name '$::env($name)' is no number"
    }
  }
}
foreach file $inputs {
  if { ![file readable $file] } {
    check "settings" 0 "cannot read $file"
  }
}
foreach corner {slow fast} {
  if { $corner ni $::env(CORNERS) } {
    check "settings" 0 "the flow loads no $corner corner (CORNERS $::env(CORNERS))"
  }
}
if { $failed } {
  finish
}
set mode $::env(CHANGE_HOLD_MODE)

# LIST
# One net a line: its name, its kind (scripts/route_diff.py's: new, branch, cut, moved or whole)
# and a reason; a reason is required where the net was routed whole. '#' starts a comment.
set kinds {new branch cut moved whole}
set listed {}
set faults {}
set stream [open $::env(CHANGE_HOLD_NETS)]
set line_number 0
while { [gets $stream line] >= 0 } {
  incr line_number
  set text [string trim [lindex [split $line #] 0]]
  if { $text == "" } {
    continue
  }
  if { ![regexp {^(\S+)\s+(\S+)\s*(.*)$} $text -> net kind reason] || $kind ni $kinds \
    || ($kind == "whole" && $reason == "") } {
    lappend faults "line $line_number '$text'"
  } elseif { [dict exists $listed $net] } {
    lappend faults "line $line_number: $net listed again"
  } else {
    dict set listed $net $kind
  }
}
close $stream
check "list" [expr { [dict size $listed] > 0 && [llength $faults] == 0 }] \
  "[dict size $listed] nets in $::env(CHANGE_HOLD_NETS), kinds {$kinds}, a reason for each net routed whole;\
  [llength $faults] lines unread {[join [lrange $faults 0 4] {; }]}"

# DESIGN
# The flow's constraints and extraction first, since the mode's port budgets count from the clock
# arrivals on the extracted tree; then the mode's constraints, and the extraction again, since
# they set port loads.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHANGE_HOLD_ODB)
read_sdc $flow_sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CHANGE_HOLD_SPEF)
}
read_sdc $::env(CHANGE_HOLD_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CHANGE_HOLD_SPEF)
}
set block [ord::get_db_block]
puts [format "CHANGE %s design: setup at SS %.1f ps, hold at FF %.1f ps" $mode \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# SLACK THROUGH EACH NET
# The worst path through any pin of the net, in ps. A net driven by a tie cell carries a constant,
# one without loads ends no path, and one that the mode's case analysis holds constant has no
# path in that mode: each is recorded as such. Any other net on no timed path cannot be judged.
proc worst_through { net delay corner } {
  set worst ""
  foreach end [find_timing_paths -through $net -path_delay $delay -corner $corner -group_path_count 1 \
    -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc net_state { db_net } {
  set loads 0
  foreach port [$db_net getBTerms] {
    if { [$port getIoType] != "INPUT" } {
      incr loads
    }
  }
  foreach term [$db_net getITerms] {
    set mterm [$term getMTerm]
    if { [$mterm getIoType] == "OUTPUT" } {
      if { [regexp {^TIE(HI|LO)} [[$mterm getMaster] getName]] } {
        return constant
      }
    } else {
      incr loads
    }
  }
  return [expr { $loads ? "timed" : "unloaded" }]
}

# A loaded net whose every pin the mode's case analysis holds at 0 or 1 (the scan enable tree in
# mode func) carries no timed path in that mode; the other mode times it.
proc held_by_case { net } {
  set pins [get_pins -quiet -of_objects $net]
  if { [llength $pins] == 0 } {
    return 0
  }
  foreach pin $pins {
    if { [sta::pin_sim_logic_value $pin] ni {0 1} } {
      return 0
    }
  }
  return 1
}

set figures [dict create]
dict for {name kind} $listed {
  set db_net [$block findNet $name]
  if { $db_net == "NULL" } {
    dict set figures $name [list absent - -]
    continue
  }
  set state [net_state $db_net]
  set net [get_nets -quiet $name]
  if { [llength $net] != 1 || [get_full_name $net] != $name } {
    dict set figures $name [list untimed - -]
    continue
  }
  set hold [worst_through $net min fast]
  set setup [worst_through $net max slow]
  if { $hold == "" || $setup == "" } {
    if { $state == "timed" && [held_by_case $net] } {
      set state case
    } else {
      set state [expr { $state == "timed" ? "untimed" : $state }]
    }
  }
  dict set figures $name [list $state [expr { $hold == "" ? "-" : $hold }] [expr { $setup == "" ? "-" : $setup }]]
}
set stream [open $::env(CHANGE_HOLD_FIGURES) w]
dict for {name values} $figures {
  puts $stream "$name [join $values { }]"
}
close $stream
if { !$judging } {
  puts "CHANGE $mode figures of [dict size $figures] nets written to $::env(CHANGE_HOLD_FIGURES)"
  finish
}

# START
set start [dict create]
set unread {}
set stream [open $::env(CHANGE_HOLD_START)]
while { [gets $stream line] >= 0 } {
  if { [regexp {^(\S+) (absent|constant|case|unloaded|untimed|timed) (\S+) (\S+)$} $line -> name state hold setup] } {
    dict set start $name [list $state $hold $setup]
  } else {
    lappend unread $line
  }
}
close $stream
set missing_start {}
dict for {name kind} $listed {
  if { ![dict exists $start $name] } {
    lappend missing_start $name
  }
}
check "start figures" [expr { [llength $unread] == 0 && [llength $missing_start] == 0 }] \
  "[dict size $start] nets on the start's database; [llength $unread] lines unread, listed nets without\
  figures {[join [lrange $missing_start 0 4] {; }]}"

# ROUTED NETS
# Every net whose wiring or pins differ between the start's DEF and the changed one must be listed,
# so that none goes unjudged, and every listed net must differ.
set differing {}
set summary 0
set stream [open $::env(CHANGE_HOLD_ROUTES)]
while { [gets $stream line] >= 0 } {
  if { [regexp {^net (\S+) pins } $line -> name] } {
    lappend differing $name
  } elseif { [regexp {^nets \d+, rerouted (\d+)$} $line -> count] } {
    set summary 1
    set expected $count
  }
}
close $stream
set unlisted {}
foreach name $differing {
  if { ![dict exists $listed $name] } {
    lappend unlisted $name
  }
}
set unchanged {}
dict for {name kind} $listed {
  if { $name ni $differing } {
    lappend unchanged $name
  }
}
check "routed nets" [expr { $summary && [llength $differing] == $expected && [llength $differing] > 0 \
  && [llength $unlisted] == 0 && [llength $unchanged] == 0 }] \
  "[llength $differing] nets differ from the start's DEF; not listed {[join [lrange $unlisted 0 9] {; }]},\
  listed but unchanged {[join [lrange $unchanged 0 4] {; }]}"

# TABLE
puts "CHANGE $mode net slack in ps: hold at FF and setup at SS, now and at the start"
puts [format "CHANGE %-5s %-28s %-6s %9s %9s %9s %9s  %s" $mode net kind hold hold_start setup setup_start state]
set not_found {}
set untimed {}
set short_hold {}
set short_setup {}
set wrong_start {}
dict for {name kind} $listed {
  lassign [dict get $figures $name] state hold setup
  lassign {- - -} start_state start_hold start_setup
  if { [dict exists $start $name] } {
    lassign [dict get $start $name] start_state start_hold start_setup
  }
  puts [format "CHANGE %-5s %-28s %-6s %9s %9s %9s %9s  %s" $mode $name $kind \
    [expr { $hold == "-" ? "-" : [format %.1f $hold] }] \
    [expr { $start_hold == "-" ? "-" : [format %.1f $start_hold] }] \
    [expr { $setup == "-" ? "-" : [format %.1f $setup] }] \
    [expr { $start_setup == "-" ? "-" : [format %.1f $start_setup] }] \
    [expr { $state == $start_state ? $state : "$state, start $start_state" }]]
  switch $state {
    absent { lappend not_found $name }
    untimed { lappend untimed $name }
    timed {
      if { $hold < $::env(CHANGE_HOLD_BAR_PS) } {
        lappend short_hold [format "%s %.1f ps" $name $hold]
      }
      if { $setup < $::env(CHANGE_SETUP_BAR_PS) } {
        lappend short_setup [format "%s %.1f ps" $name $setup]
      }
    }
  }
  # A new net is not in the start, every other kind is.
  if { ($kind == "new") != ($start_state == "absent") } {
    lappend wrong_start "$name ($kind, $start_state at the start)"
  }
}
check "nets" [expr { [llength $not_found] == 0 && [llength $untimed] == 0 }] \
  "[dict size $listed] listed nets; not in the design {[join [lrange $not_found 0 4] {; }]},\
  loaded but on no timed path {[join [lrange $untimed 0 4] {; }]}"
check "kinds" [expr { [llength $wrong_start] == 0 }] \
  "new nets absent from the start, all others in it; wrong {[join [lrange $wrong_start 0 4] {; }]}"
check "hold" [expr { [llength $short_hold] == 0 }] \
  "hold at FF through every listed net at least $::env(CHANGE_HOLD_BAR_PS) ps;\
  [llength $short_hold] short {[join [lrange $short_hold 0 4] {; }]}"
check "setup" [expr { [llength $short_setup] == 0 }] \
  "setup at SS through every listed net at least $::env(CHANGE_SETUP_BAR_PS) ps;\
  [llength $short_setup] short {[join [lrange $short_setup 0 4] {; }]}"
finish

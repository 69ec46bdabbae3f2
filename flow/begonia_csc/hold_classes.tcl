source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_HOLD_ODB) $::env(TOP_HOLD_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted, as in the final report.
source $::env(PRE_FINAL_REPORT_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# HOLD BUFFERS BY CLASS
# Each hold buffer is followed through the buffers and inverters after it to the pins that it feeds,
# and takes the class of those pins: memory write data, memory address and enables, tile pins,
# scan hops of the band's chains, band flop data, or other. Flop data that comes from an input
# port through buffers alone counts as port data.
set block [ord::get_db_block]

# Buffers and inverters, which the hold buffers are followed through
proc is_buffer { inst } {
  set master_name [[$inst getMaster] getName]
  return [expr { [string match BUF* $master_name] || [string match HB* $master_name] \
    || [string match INV* $master_name] }]
}

proc end_pins { inst } {
  set result {}
  set net [[$inst findITerm Y] getNet]
  if { $net == "NULL" } {
    return $result
  }
  foreach term [$net getITerms] {
    if { [$term getIoType] != "INPUT" } {
      continue
    }
    set sink [$term getInst]
    if { [is_buffer $sink] } {
      set result [concat $result [end_pins $sink]]
    } else {
      lappend result $term
    }
  }
  foreach port [$net getBTerms] {
    lappend result $port
  }
  return $result
}

# Whether a buffer's input comes from an input port through buffers alone
proc from_port { inst } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      return 0
    }
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term getIoType] == "OUTPUT" } {
        set driver [$term getInst]
      }
    }
    if { $driver == "" || ![is_buffer $driver] } {
      return 0
    }
    set inst $driver
  }
  return 0
}

# A block terminal has no instance.
proc class_of_pin { term } {
  if { [catch { $term getInst } inst] } {
    return other
  }
  set master_name [[$inst getMaster] getName]
  regsub {\[[0-9]+\]$} [[$term getMTerm] getName] {} pin
  switch -glob $master_name {
    fakeram_256x128 {
      return [expr { $pin == "wd_in" ? "bank_data" : "bank_control" }]
    }
    fakeregfile_64x64 {
      return [expr { $pin == "wdata_in" || $pin == "wmask_in" ? "queue_data" : "queue_control" }]
    }
    csc_tile {
      return tile
    }
    SDF* -
    DFF* {
      if { $pin == "SI" } {
        return scan
      }
      if { $pin == "SE" } {
        return other
      }
      return flop
    }
  }
  return other
}

set order {queue_data queue_control bank_data bank_control port flop scan tile other}
set buffers [dict create]
set endpoints [dict create]
foreach class $order {
  dict set buffers $class 0
  dict set endpoints $class {}
}
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  set pins [end_pins $inst]
  set endpoint_class([$inst getName]) {}
  set rank [llength $order]
  foreach term $pins {
    set class [class_of_pin $term]
    set rank [expr { min($rank, [lsearch $order $class]) }]
    if { ![catch { $term getInst }] } {
      set pin_name [[$term getInst] getName]/[[$term getMTerm] getName]
      dict set endpoint_class([$inst getName]) $pin_name $class
    }
  }
  if { $rank == [llength $order] } {
    set rank [lsearch $order other]
  }
  set class [lindex $order $rank]
  if { $class == "flop" && [from_port $inst] } {
    set class port
  }
  dict incr buffers $class
  foreach {pin pin_class} $endpoint_class([$inst getName]) {
    if { $pin_class == $class || ($class == "port" && $pin_class == "flop") } {
      dict incr seen($class) $pin
    }
  }
}

# SKEW AND REQUIREMENT BY CLASS
# For every pin behind a hold buffer, the worst hold path at FF: clock arrival at the capturing
# pin less that at the launching register's or memory's clock pin, the time that the check
# requires after the capturing clock (library hold, uncertainty, less the common path credit),
# and the delay from the launching clock pin to the pin. Pins fed from ports count apart, and so
# do pins whose launching and capturing clocks come through different clock gates.
proc clock_pin_of { inst } {
  foreach name {CLK clk wclk} {
    set term [$inst findITerm $name]
    if { $term != "NULL" } {
      return [get_pins [$inst getName]/$name]
    }
  }
  return ""
}

# The clock gate, or the clock port, that a clock pin hangs from
proc clock_branch_of { pin } {
  set net [[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] \
    findITerm [get_property $pin lib_pin_name]]
  set net [$net getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set port [lindex [$net getBTerms] 0]
    if { $port != "" } {
      return [$port getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term getIoType] == "OUTPUT" } {
        set driver [$term getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if { ![string match BUF* $master_name] && ![string match INV* $master_name] } {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set summary [open $::env(TOP_HOLD_REPORT) w]
if { [info exists ::env(TOP_HOLD_PINS)] } {
  set ::pin_file [open $::env(TOP_HOLD_PINS) w]
}
proc record { channel text } {
  puts $text
  puts $channel $text
}
proc mean { values } {
  return [expr { [llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0 }]
}
record $summary [format "%-14s %7s %5s %5s %5s %24s %9s %9s %7s" class buffers pins ports \
  gated "skew mean (min, max)" required delay slack]
set total 0
set block [ord::get_db_block]
foreach class $order {
  set count [dict get $buffers $class]
  incr total $count
  set skews {}
  set requirements {}
  set data_delays {}
  set slacks {}
  set ports 0
  set gated 0
  set pins {}
  if { [info exists seen($class)] } {
    set pins [dict keys $seen($class)]
  }
  foreach name $pins {
    set pin [get_pins $name]
    set path [find_timing_paths -to $pin -path_delay min -corner fast]
    if { $path == "" } {
      continue
    }
    set start [get_property $path startpoint]
    set capture_pin [get_property $path endpoint_clock_pin]
    if { $capture_pin == "" } {
      continue
    }
    lappend slacks [get_property $path slack]
    if { [string first / [get_full_name $start]] < 0 } {
      if { [info exists ::env(TOP_HOLD_PINS)] } {
        puts $::pin_file [format "%s %s %s - - 0 %.1f %d" $class $name [get_full_name $start] \
          [get_property $path slack] [dict get $seen($class) $name]]
      }
      incr ports
      continue
    }
    set launch_pin [clock_pin_of [$block findInst [get_full_name [get_property $start instance]]]]
    if { $launch_pin == "" } {
      continue
    }
    set launch [get_property $launch_pin arrival_min_rise]
    set capture [get_property $capture_pin arrival_min_rise]
    if { [clock_branch_of $launch_pin] != [clock_branch_of $capture_pin] } {
      incr gated
    }
    if { [info exists ::env(TOP_HOLD_PINS)] } {
      puts $::pin_file [format "%s %s %s %s %s %.1f %.1f %d" $class $name \
        [get_full_name $launch_pin] \
        [clock_branch_of $launch_pin] [clock_branch_of $capture_pin] [expr { $capture - $launch }] \
        [get_property $path slack] [dict get $seen($class) $name]]
    }
    lappend skews [expr { $capture - $launch }]
    lappend requirements [expr { [get_property $path required] - $capture }]
    lappend data_delays [expr { [get_property $path arrival] - $launch }]
  }
  if { [llength $skews] == 0 } {
    record $summary [format "%-14s %7d %5d %5d" $class $count [llength $pins] $ports]
    continue
  }
  record $summary [format "%-14s %7d %5d %5d %5d %8.1f (%6.1f, %6.1f) %9.1f %9.1f %7.1f" $class \
    $count [llength $pins] $ports $gated [mean $skews] [tcl::mathfunc::min {*}$skews] \
    [tcl::mathfunc::max {*}$skews] [mean $requirements] [mean $data_delays] \
    [tcl::mathfunc::min {*}$slacks]]
}
record $summary [format "%-14s %7d" total $total]

# PINS OF THE CLASS OTHER
set kinds [dict create]
if { [info exists seen(other)] } {
  foreach name [dict keys $seen(other)] {
    set inst [$block findInst [file dirname $name]]
    set kind [expr { $inst == "NULL" ? "port" : "[[$inst getMaster] getName]/[file tail $name]" }]
    regsub {_ASAP7_75t_[LRS]+} $kind {} kind
    regsub {\[[0-9]+\]$} $kind {} kind
    dict incr kinds $kind
  }
}
record $summary "other pins: [lsort -stride 2 -index 1 -integer -decreasing $kinds]"
close $summary

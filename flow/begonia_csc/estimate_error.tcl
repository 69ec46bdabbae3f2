# ESTIMATE AGAINST EXTRACTION
# Times one routed database twice at FF: first with the global routes' estimates, as the repair
# after global routing sees them, then with the flow's extraction, as the final report and
# sign-off see it. For each group of pins it gives the early clock arrival at the clock pins and
# the hold slack at the data pins, and the estimate's error (estimate less extraction).
# TOP_ESTIMATE_SETTINGS, where given, is sourced ahead of the estimate, as the flow's stages
# source it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_ESTIMATE_ODB) $::env(TOP_ESTIMATE_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(PRE_FINAL_REPORT_TCL)
if { [info exists ::env(TOP_ESTIMATE_SETTINGS)] && $::env(TOP_ESTIMATE_SETTINGS) != "" } {
  source $::env(TOP_ESTIMATE_SETTINGS)
}

set block [ord::get_db_block]

# GROUPS OF PINS
# Clock pins: the job and fill input registers and the fill stage after them, the band's other
# registers, the memories, the tiles. Data pins: the memories' write data and their address and
# enables, the port registers' data, the band registers' data and scan inputs.
proc clock_group { inst_name master_name } {
  if { [string match fakeram* $master_name] || [string match fakeregfile* $master_name] } {
    return memory
  }
  if { $master_name == "csc_tile" } {
    return tile
  }
  if { [string match u_job_port.in_* $inst_name] || [string match u_fill.input_* $inst_name] \
    || [string match u_fill.stage0_* $inst_name] } {
    return port_register
  }
  return band_register
}

set clock_pins [dict create]
set data_pins [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set inst_name [$inst getName]
  set group [clock_group $inst_name $master_name]
  foreach term [$inst getITerms] {
    if { [$term getIoType] != "INPUT" || [$term getNet] == "NULL" } {
      continue
    }
    set pin [[$term getMTerm] getName]
    regsub {\[[0-9]+\]$} $pin {} base
    set sig [[$term getNet] getSigType]
    switch -glob $master_name {
      fakeram* - fakeregfile* {
        if { $base in {clk wclk rclk} } {
          dict lappend clock_pins memory $inst_name/$pin
        } elseif { $base in {wd_in wdata_in wmask_in} } {
          dict lappend data_pins memory_write_data $inst_name/$pin
        } elseif { $sig == "SIGNAL" } {
          dict lappend data_pins memory_control $inst_name/$pin
        }
      }
      csc_tile {
        if { $base == "clk" } {
          dict lappend clock_pins tile $inst_name/$pin
        }
      }
      SDF* - DFF* {
        if { $base == "CLK" } {
          dict lappend clock_pins $group $inst_name/$pin
        } elseif { $base == "D" } {
          dict lappend data_pins [expr { $group == "port_register" ? "port_register_data" : \
            "band_register_data" }] $inst_name/$pin
        } elseif { $base == "SI" } {
          dict lappend data_pins scan_in $inst_name/$pin
        }
      }
    }
  }
}

# Early arrival at the clock pins and hold slack at the data pins, by pin name
proc take_values { clock_pins data_pins } {
  set values [dict create]
  dict for {group names} $clock_pins {
    foreach name $names {
      set pin [get_pins $name]
      dict set values $name [get_property $pin arrival_min_rise]
    }
  }
  dict for {group names} $data_pins {
    foreach name $names {
      set pin [get_pins $name]
      set slack [get_property $pin slack_min]
      if { $slack != "" && $slack < 1e6 } {
        dict set values $name $slack
      }
    }
  }
  return $values
}

estimate_parasitics -global_routing
set estimate [take_values $clock_pins $data_pins]
report_clock_skew
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set extraction [take_values $clock_pins $data_pins]
report_clock_skew

proc stats { values } {
  set n [llength $values]
  if { $n == 0 } {
    return [list 0 0 0 0 0]
  }
  set sorted [lsort -real $values]
  set sum 0.0
  set abs_sum 0.0
  foreach v $values {
    set sum [expr { $sum + $v }]
    set abs_sum [expr { $abs_sum + abs($v) }]
  }
  return [list $n [expr { $sum / $n }] [expr { $abs_sum / $n }] [lindex $sorted 0] \
    [lindex $sorted end]]
}

set report [open $::env(TOP_ESTIMATE_REPORT) w]
proc record { channel text } {
  puts $text
  puts $channel $text
}
record $report "estimate $::env(TOP_ESTIMATE_ODB) against extraction, FF, ps"
record $report [format "%-20s %-12s %6s %9s %9s %9s %9s %9s" group value pins estimate \
  extracted "error" "abs error" "min, max"]
foreach {kind pins_of label} [list clock $clock_pins "clock early" data $data_pins "hold slack"] {
  dict for {group names} $pins_of {
    set errors {}
    set est_values {}
    set ext_values {}
    foreach name $names {
      if { ![dict exists $estimate $name] || ![dict exists $extraction $name] } {
        continue
      }
      set est [dict get $estimate $name]
      set ext [dict get $extraction $name]
      lappend est_values $est
      lappend ext_values $ext
      lappend errors [expr { $est - $ext }]
    }
    lassign [stats $errors] n mean abs_mean low high
    lassign [stats $est_values] - est_mean
    lassign [stats $ext_values] - ext_mean
    record $report [format "%-20s %-12s %6d %9.1f %9.1f %9.1f %9.1f %6.1f, %5.1f" $group $label $n \
      $est_mean $ext_mean $mean $abs_mean $low $high]
  }
}
close $report

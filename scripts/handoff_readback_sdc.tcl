set problems {}

proc problem { text } {
  lappend ::problems $text
  puts "READBACK problem: $text"
}

proc setting { name } {
  if { ![info exists ::env($name)] } {
    problem "setting $name is not given"
    return ""
  }
  return [string trim $::env($name)]
}

proc finish {} {
  if { [llength $::problems] } {
    puts "READBACK sdc $::label FAIL ([llength $::problems] problems)"
    exit 1
  }
  puts "READBACK sdc $::label LOADED"
  exit 0
}

proc readable { path } {
  if { ![file readable $path] || [file size $path] == 0 } {
    problem "cannot read $path"
    return 0
  }
  return 1
}

# Runs a command and counts each warning that it prints as a problem.
proc quiet { what command } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $command } message]
  set printed [string trim [sta::redirect_string_end]]
  if { $failed } {
    problem "$what: $message"
  }
  set warnings 0
  foreach line [split $printed "\n"] {
    if { [string match -nocase *warning* $line] } {
      incr warnings
      if { $warnings <= 20 } {
        problem "$what: $line"
      }
    }
  }
  if { $warnings > 20 } {
    problem "$what: [expr { $warnings - 20 }] more warnings"
  }
  return $warnings
}

# SETTINGS
set label [setting READBACK_LABEL]
set design [setting READBACK_DESIGN]
set liberty [setting READBACK_LIBERTY]
set netlist [setting READBACK_NETLIST]
set spef [setting READBACK_SPEF]
set sdc [setting READBACK_SDC]
foreach file [concat $liberty [list $netlist $spef $sdc]] {
  readable $file
}
if { [llength $problems] } {
  finish
}

# LIBERTY AND NETLIST
# The kit's files repeat timing groups on output pins, which the timer skips with a warning.
suppress_msg 1212
foreach file $liberty {
  if { [catch { read_liberty $file } message] } {
    problem "read_liberty $file: $message"
  }
}
quiet "read_verilog" { read_verilog $netlist }
quiet "link_design" { link_design $design }
if { [llength $problems] } {
  finish
}

# CONSTRAINTS
# An object that the SDC names and the netlist lacks is a warning of the timer, and fails here.
set warnings [quiet "read_sdc [file tail $sdc]" { read_sdc $sdc }]
quiet "read_spef [file tail $spef]" { read_spef $spef }

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
if { [llength $clocks] == 0 } {
  problem "[file tail $sdc] defines no clock"
}
puts [format "READBACK sdc %s: %d warnings, clocks %s, setup slack %.1f ps, hold slack %.1f ps at %s" \
  [file tail $sdc] $warnings [lsort $clocks] [worst_slack -max] [worst_slack -min] [file tail $spef]]

finish

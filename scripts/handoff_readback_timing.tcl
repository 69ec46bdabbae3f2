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
    puts "READBACK timing $::label FAIL ([llength $::problems] problems)"
    exit 1
  }
  puts "READBACK timing $::label LOADED"
  exit 0
}

proc readable { path } {
  if { ![file readable $path] || [file size $path] == 0 } {
    problem "cannot read $path"
    return 0
  }
  return 1
}

# SETTINGS
set label [setting READBACK_LABEL]
set design [setting READBACK_DESIGN]
set corner [setting READBACK_CORNER]
set kit_lefs [setting READBACK_KIT_LEFS]
set view_lefs [setting READBACK_VIEW_LEFS]
set kit_liberty [setting READBACK_KIT_LIBERTY]
set view_liberty [setting READBACK_VIEW_LIBERTY]
set netlist [setting READBACK_NETLIST]
set spef [setting READBACK_SPEF]
set sdc [setting READBACK_SDC]
foreach file [concat $kit_lefs $view_lefs $kit_liberty $view_liberty [list $netlist $spef $sdc]] {
  readable $file
}
if { [llength $problems] } {
  finish
}
set_thread_count 1

# LAYOUT VIEWS
# Each hand-off LEF must add one block macro with an outline.
foreach file $kit_lefs {
  if { [catch { read_lef $file } message] } {
    problem "read_lef $file: $message"
  }
}
set view_masters {}
foreach file $view_lefs {
  set libraries_before [[ord::get_db] getLibs]
  if { [catch { read_lef $file } message] } {
    problem "read_lef $file: $message"
    continue
  }
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    if { [lsearch -exact $libraries_before $library] < 0 } {
      lappend masters {*}[$library getMasters]
    }
  }
  if { [llength $masters] != 1 } {
    problem "$file holds [llength $masters] macros, not one"
    continue
  }
  set master [lindex $masters 0]
  set width [expr { [$master getWidth] / double([[ord::get_db] getDbuPerMicron]) }]
  set height [expr { [$master getHeight] / double([[ord::get_db] getDbuPerMicron]) }]
  if { ![$master isBlock] || $width <= 0 || $height <= 0 } {
    problem "$file: macro [$master getName] is no block with an outline"
    continue
  }
  lappend view_masters $master
  puts [format "READBACK lef %s: macro %s, block %.3f x %.3f um, %d pins" [file tail $file] [$master getName] \
    $width $height [llength [$master getMTerms]]]
}

# LIBERTY
# The kit's files repeat timing groups on output pins, which the timer skips with a warning.
suppress_message STA 1212
foreach file [concat $kit_liberty $view_liberty] {
  if { [catch { read_liberty $file } message] } {
    problem "read_liberty $file: $message"
  }
}

# NETLIST
if { [catch { read_verilog $netlist } message] } {
  problem "read_verilog $netlist: $message"
  finish
}
if { [catch { link_design $design } message] } {
  problem "link_design $design: $message"
  finish
}

# Every master in use needs a timing view and a layout view.
set references {}
foreach instance [get_cells *] {
  dict incr references [get_property $instance ref_name]
}
set unresolved {}
foreach reference [dict keys $references] {
  if { [llength [get_lib_cells -quiet */$reference]] == 0 || [[ord::get_db] findMaster $reference] eq "NULL" } {
    lappend unresolved "$reference ([dict get $references $reference])"
  }
}
if { [llength $unresolved] } {
  problem "unresolved masters: [join $unresolved {, }]"
}
puts [format "READBACK link %s: %d instances of %d masters, %d unresolved" $design \
  [llength [get_cells *]] [dict size $references] [llength $unresolved]]

# PINS OF THE LAYOUT VIEWS
# The level's own macro must have the netlist's ports; a block inside it must have the pins that its
# timing view gives its instances. Supply pins are left out on both sides.
proc lef_pins { master } {
  set pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    lappend pins "[$mterm getName] [string map {INPUT input OUTPUT output INOUT bidirect} [$mterm getIoType]]"
  }
  return [lsort $pins]
}

proc compare_pins { what expected found } {
  set missing {}
  set extra {}
  foreach pin $expected {
    if { [lsearch -exact $found $pin] < 0 } {
      lappend missing $pin
    }
  }
  foreach pin $found {
    if { [lsearch -exact $expected $pin] < 0 } {
      lappend extra $pin
    }
  }
  if { [llength $missing] || [llength $extra] } {
    problem "$what: missing [lrange $missing 0 4] ([llength $missing]), extra [lrange $extra 0 4] ([llength $extra])"
    return
  }
  puts "READBACK pins $what: [llength $expected] equal"
}

foreach master $view_masters {
  set name [$master getName]
  set expected {}
  if { $name eq $design } {
    foreach port [get_ports *] {
      lappend expected "[get_full_name $port] [get_property $port direction]"
    }
    compare_pins "$name LEF against the netlist's ports" [lsort $expected] [lef_pins $master]
    continue
  }
  set cells [get_lib_cells -quiet */$name]
  if { [llength $cells] != 1 } {
    problem "[llength $cells] Liberty cells $name, not one"
    continue
  }
  # A bus stands beside its bits; only the bits are compared.
  set names {}
  foreach pin [get_lib_pins -of_objects $cells] {
    dict set names [get_name $pin] [get_property $pin direction]
  }
  dict for {pin direction} $names {
    if { [llength [dict keys $names "$pin\\\[*"]] == 0 } {
      lappend expected "$pin $direction"
    }
  }
  compare_pins "$name LEF against its Liberty view" [lsort $expected] [lef_pins $master]
}

# CONSTRAINTS AND PARASITICS
# The SDC's port loads must come before the parasitics, or they are timed wrongly.
if { [catch { read_sdc $sdc } message] } {
  problem "read_sdc $sdc: $message"
}
if { [llength [all_clocks]] == 0 } {
  problem "$sdc defines no clock"
}
if { [catch { read_spef $spef } message] } {
  problem "read_spef $spef: $message"
}

# Drivers without parasitics may stand only on nets without loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set unloaded 0
foreach line [split $annotation "\n"] {
  set pin_name [string trim $line]
  if { $pin_name eq "" || [string match Found* $pin_name] } {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $pin_name]
  }
  if { $pin eq "" } {
    problem "annotation report names $pin_name, which is no pin"
    continue
  }
  incr unannotated
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if { $net ni {"" NULL} } {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if { [llength $loads] == 0 } {
    incr unloaded
  }
}
if { $unannotated != $unloaded } {
  problem "[expr { $unannotated - $unloaded }] drivers with loads have no parasitics from $spef"
}
puts "READBACK spef [file tail $spef]: $unannotated drivers without parasitics, $unloaded of them without loads"

# TIMING AT THIS CORNER
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
puts [format "READBACK timing %s: clocks %s, setup slack %.1f ps (TNS %.1f), hold slack %.1f ps (TNS %.1f)" \
  $corner [lsort $clocks] [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
  [total_negative_slack -min]]

finish

# DATABASES
# Taken by name from the environment only
foreach name {PATCH_START_ODB PATCH_TCL PATCH_OUT_ODB} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "patch_netlist.tcl: $name is not set"
  }
}
if { [file normalize $::env(PATCH_OUT_ODB)] == [file normalize $::env(PATCH_START_ODB)] } {
  error "patch_netlist.tcl: PATCH_OUT_ODB would overwrite the start"
}
read_db $::env(PATCH_START_ODB)
set block [ord::get_db_block]

# DEAD CELLS
# Registers, clock gates, blocks, taps, fillers and clock tree cells never count.
proc is_dead { inst } {
  set master [$inst getMaster]
  if { [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master isSequential] } {
    return 0
  }
  set outputs 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getSigType] == "CLOCK" } {
      return 0
    }
    if { [$term getIoType] != "OUTPUT" } {
      continue
    }
    incr outputs
    if { [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1 } {
      return 0
    }
  }
  return [expr { $outputs > 0 }]
}

proc dead_cells { block } {
  set dead {}
  foreach inst [$block getInsts] {
    if { [is_dead $inst] } {
      lappend dead [$inst getName]
    }
  }
  return [lsort $dead]
}

# The start has two dead repair inverters of its own. They stay, so that the sweep removes only
# what the patch left dead.
set start_dead [dead_cells $block]
puts "Dead in the start, left as they stand: [llength $start_dead] ([join $start_dead {, }])"
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# PATCH
source $::env(PATCH_TCL)

# SWEEP
# Drivers of a swept cell's inputs are tried in turn, and nets left without pins go too.
set waiting {}
foreach name [dead_cells $block] {
  if { $name ni $start_dead } {
    lappend waiting $name
  }
}
set swept {}
while { [llength $waiting] > 0 } {
  set name [lindex $waiting end]
  set waiting [lrange $waiting 0 end-1]
  set inst [$block findInst $name]
  if { $inst == "NULL" || $name in $start_dead || ![is_dead $inst] } {
    continue
  }
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    lappend nets $net
    if { [$term getIoType] == "OUTPUT" } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getIoType] == "OUTPUT" } {
        lappend waiting [[$other getInst] getName]
      }
    }
  }
  odb::dbInst_destroy $inst
  lappend swept $name
  foreach net [lsort -unique $nets] {
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}

# CHECKS
set left {}
foreach name [dead_cells $block] {
  if { $name ni $start_dead } {
    lappend left $name
  }
}
if { [llength $left] > 0 } {
  error "patch_netlist.tcl: dead after the sweep: [join $left {, }]"
}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] } {
    lappend added "$name [[$inst getMaster] getName]"
  } elseif { [dict get $start_cells $name] != [[$inst getMaster] getName] } {
    error "patch_netlist.tcl: start cell $name changed from [dict get $start_cells $name]"
  }
}
set removed {}
foreach name [lsort $swept] {
  if { [dict exists $start_cells $name] } {
    lappend removed "$name [dict get $start_cells $name]"
  }
}

# REPORT
puts "Cells added: [llength $added]"
foreach line [lsort -dictionary $added] {
  puts "  added $line"
}
puts "Cells removed: [llength $removed]"
foreach line $removed {
  puts "  removed $line"
}

write_db $::env(PATCH_OUT_ODB)

# START LAYOUT RECORD
# Every cell of a database with its master, place, orientation and status, and every net with its
# pins, one line each, sorted. The ECO's stages compare their databases with the start's record:
# a net whose pins differ is routed again, and a start cell must keep its master and its place.
proc patch_layout_lines { block } {
  set lines {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set kind [expr { [[$inst getMaster] isFiller] ? "filler" : "cell" }]
    lappend lines [list $kind [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port/[$bterm getName]"
    }
    lappend lines [list net [$net getName] {*}[lsort $pins]]
  }
  return [lsort $lines]
}

proc patch_write_layout { block file_name } {
  set stream [open $file_name w]
  foreach line [patch_layout_lines $block] {
    puts $stream $line
  }
  close $stream
}

proc patch_read_layout { file_name } {
  set cells [dict create]
  set nets [dict create]
  set stream [open $file_name]
  while { [gets $stream line] >= 0 } {
    switch [lindex $line 0] {
      cell { dict set cells [lindex $line 1] [lrange $line 2 end] }
      net { dict set nets [lindex $line 1] [lrange $line 2 end] }
    }
  }
  close $stream
  return [list $cells $nets]
}

# Nets of the block whose pins differ from the start's, new nets included
proc patch_changed_nets { block start_nets } {
  set changed {}
  foreach line [patch_layout_lines $block] {
    if { [lindex $line 0] != "net" } {
      continue
    }
    set name [lindex $line 1]
    if { ![dict exists $start_nets $name] || [dict get $start_nets $name] != [lrange $line 2 end] } {
      lappend changed $name
    }
  }
  return $changed
}

# Start cells that are gone, moved or of another master; fillers are not start cells here
proc patch_start_changes { block start_cells } {
  set changes {}
  dict for {name start} $start_cells {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      lappend changes "$name removed"
      continue
    }
    lassign [$inst getLocation] x y
    set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    if { $now != $start } {
      lappend changes "$name $start -> $now"
    }
  }
  return $changes
}

# Every start cell that the patch kept is locked, and no other. Returns those cells as they stand,
# for patch_start_changes after the stage.
proc patch_lock_start { block start_cells } {
  set kept [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start_cells $name] } {
      $inst setPlacementStatus LOCKED
      dict set kept $name [dict get $start_cells $name]
    }
  }
  return $kept
}

# A database and constraints named by path, with the flow's libraries
proc patch_load { odb_file sdc_file } {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb_file
  read_sdc $sdc_file
}

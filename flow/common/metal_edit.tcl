# METAL-ONLY EDIT
# Carries out a planned change of function in spare cells (Begonia-CSC specification, section Change
# of function in metal alone) on a loaded routed database, in OpenROAD's odb commands only. The
# routing stage sources it inside its session of edits and routes the nets that it lists. The plan
# (METAL_EDIT, written by scripts/metal_plan.py) has one statement a line:
#   net NAME               a new net
#   use SPARE FUNCTION     a spare of the pool that the change takes: unused, of that function
#   join CELL PIN NET      the pin leaves its net (for a spare, its group's tie net) for NET
# Every input of a spare that is used must leave its tie net, and its output must be joined. No cell
# is added, moved or removed. dont_touch comes off each spare used while it is wired, and goes back
# on. Outputs:
#   ::metal_changed_nets   every net that gained or lost a pin
#   METAL_USED_OUT         the spares used, one a line
#   METAL_REPORT           the change's report: each statement with the net that a pin left
foreach name {METAL_EDIT METAL_REPORT METAL_USED_OUT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "metal_edit.tcl: $name is not set"
  }
}
set metal_block [ord::get_db_block]

proc metal_function { inst } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^([A-Z0-9]+?)x[0-9p]+_} $master -> function] } {
    error "metal_edit.tcl: no function in the master name $master"
  }
  return $function
}

proc metal_signal_terms { inst direction } {
  set terms {}
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if { [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] == $direction } {
      lappend terms $term
    }
  }
  return $terms
}

proc metal_spare_unused { inst } {
  foreach term [metal_signal_terms $inst INPUT] {
    set net [$term getNet]
    if { $net == "NULL" || ![string match spare_g*_lo [$net getName]] } {
      return 0
    }
  }
  foreach term [metal_signal_terms $inst OUTPUT] {
    if { [$term getNet] != "NULL" } {
      return 0
    }
  }
  return 1
}

# PLAN
# Words are split on blanks and never evaluated, so names keep their brackets and dollars.
set statements {}
set stream [open $::env(METAL_EDIT)]
set number 0
while { [gets $stream line] >= 0 } {
  incr number
  set line [string trim $line]
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set kind [lindex $words 0]
  set counts [dict create net 2 use 3 join 4]
  if { ![dict exists $counts $kind] || [llength $words] != [dict get $counts $kind] } {
    close $stream
    error "metal_edit.tcl: line $number of $::env(METAL_EDIT) is not a statement: $line"
  }
  lappend statements $words
}
close $stream
if { [llength $statements] == 0 } {
  error "metal_edit.tcl: $::env(METAL_EDIT) holds no statement"
}

# EDIT
set changed [dict create]
set used {}
set log {}
foreach words $statements {
  switch [lindex $words 0] {
    net {
      set name [lindex $words 1]
      if { [$metal_block findNet $name] != "NULL" } {
        error "metal_edit.tcl: net $name exists already"
      }
      odb::dbNet_create $metal_block $name
      dict set changed $name new
      lappend log "net $name"
    }
    use {
      lassign $words - name function
      set spare [$metal_block findInst $name]
      if { $spare == "NULL" || ![string match spare_g* $name] } {
        error "metal_edit.tcl: $name is no spare of the pool"
      }
      if { [metal_function $spare] != $function } {
        error "metal_edit.tcl: $name is a [metal_function $spare], the plan wants a $function"
      }
      if { ![metal_spare_unused $spare] } {
        error "metal_edit.tcl: $name is in use already"
      }
      if { $name in $used } {
        error "metal_edit.tcl: $name is used twice"
      }
      $spare setDoNotTouch 0
      lappend used $name
      lappend log "use $name [[$spare getMaster] getName]"
    }
    join {
      lassign $words - cell pin target
      set inst [$metal_block findInst $cell]
      if { $inst == "NULL" } {
        error "metal_edit.tcl: no cell $cell"
      }
      if { [string match spare_g* $cell] && $cell ni $used } {
        error "metal_edit.tcl: $cell is joined before the plan uses it"
      }
      if { [$inst isDoNotTouch] } {
        error "metal_edit.tcl: $cell is dont_touch"
      }
      set term [$inst findITerm $pin]
      if { $term == "NULL" } {
        error "metal_edit.tcl: $cell has no pin $pin"
      }
      set net [$metal_block findNet $target]
      if { $net == "NULL" } {
        error "metal_edit.tcl: no net $target"
      }
      set old [$term getNet]
      set old_name -
      if { $old != "NULL" } {
        set old_name [$old getName]
        if { $old_name == $target } {
          error "metal_edit.tcl: $cell/$pin is on $target already"
        }
        $term disconnect
        if { ![dict exists $changed $old_name] } {
          dict set changed $old_name lost
        }
      }
      $term connect $net
      if { ![dict exists $changed $target] } {
        dict set changed $target gained
      }
      lappend log "join $cell $pin $target from $old_name"
    }
  }
}

# CHECKS OF THE EDIT
# Each spare used is off its tie on every input and drives a net with a load; dont_touch goes back.
foreach name $used {
  set spare [$metal_block findInst $name]
  foreach term [metal_signal_terms $spare INPUT] {
    set net [$term getNet]
    if { $net == "NULL" || [string match spare_g*_lo [$net getName]] } {
      error "metal_edit.tcl: $name/[[$term getMTerm] getName] is still on its tie or on no net"
    }
  }
  foreach term [metal_signal_terms $spare OUTPUT] {
    set net [$term getNet]
    if { $net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      error "metal_edit.tcl: $name/[[$term getMTerm] getName] drives no load"
    }
  }
  $spare setDoNotTouch 1
}
# Every net keeps one driver, and every new net has a load
dict for {name kind} $changed {
  set net [$metal_block findNet $name]
  set drivers 0
  set loads 0
  foreach term [$net getITerms] {
    if { [[$term getMTerm] getIoType] == "OUTPUT" } {
      incr drivers
    } else {
      incr loads
    }
  }
  set ports [llength [$net getBTerms]]
  if { $drivers + $ports == 0 || $drivers > 1 } {
    error "metal_edit.tcl: net $name has $drivers drivers and $ports ports after the edit"
  }
  if { $kind == "new" && $loads == 0 } {
    error "metal_edit.tcl: new net $name has no load"
  }
}

set ::metal_changed_nets [lsort [dict keys $changed]]
set ::metal_used_spares $used
set ::metal_new_nets {}
set ::metal_gained_nets {}
dict for {name kind} $changed {
  if { $kind == "new" } {
    lappend ::metal_new_nets $name
  } elseif { $kind == "gained" } {
    lappend ::metal_gained_nets $name
  }
}
set stream [open $::env(METAL_USED_OUT) w]
puts $stream [join $used \n]
close $stream
set stream [open $::env(METAL_REPORT) w]
puts $stream [join $log \n]
foreach name $::metal_changed_nets {
  puts $stream "changed_net $name [dict get $changed $name]"
}
close $stream
puts "Metal edit: [llength $used] spares used, [llength $statements] statements,\
  [llength $::metal_changed_nets] nets changed"

# CLOCK SOURCE OF A NET
# The clock port that a clock net traces back to through clock gates, buffers and inverters, or
# an empty string.
proc clock_port_of { net } {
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
    set input [$driver findITerm CLK]
    if { $input == "NULL" } {
      set input [$driver findITerm A]
    }
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The clock port that a net traces back to through buffers and inverters alone, or an empty
# string when a clock gate or other logic stands on the way.
proc free_clock_port_of { net } {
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
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

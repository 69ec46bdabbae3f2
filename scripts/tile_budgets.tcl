# Holds the routed top to the tile's port budgets: the band's arrival at each tile input pin, and the time by
# which the band needs each tile output, both counted from the mean clock arrival at that tile's registers.
# The top is read with its parasitics and each tile as its Liberty view, whose pins are where the band ends,
# under the flow's SDC, so that scan_en and test_mode are timed too. SS checks the late side, FF the early side.
# A tile's reference is the clock arrival at its clock pin plus the mean latency inside, from its views' report.
# Settings come from the environment: BUDGET_CORNER (SS or FF), BUDGET_ROOT (project root), BUDGET_LIBERTY (the
# corner's Liberty files, the tile's view among them), BUDGET_TOP_NETLIST, BUDGET_TOP_SPEF, BUDGET_TILE_REPORT
# (the views' report of that corner), BUDGET_FILE (the SDC that sets the budgets in ps), BUDGET_TILES and
# BUDGET_SDC, the grade's flow SDC (constraints/begonia_csc.sdc for 800 MHz, as without it).

set problems {}

proc problem {text} {
  lappend ::problems $text
  if {[llength $::problems] <= 20} { puts "BUDGET ERROR $text" }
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
    puts "BUDGET $::corner FAIL ([llength $::problems] problems)"
    exit 1
  }
  puts "BUDGET $::corner PASS"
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
set corner [setting BUDGET_CORNER]
set root [setting BUDGET_ROOT]
set liberty [setting BUDGET_LIBERTY]
set top_netlist [setting BUDGET_TOP_NETLIST]
set top_spef [setting BUDGET_TOP_SPEF]
set tile_report [setting BUDGET_TILE_REPORT]
set budget_file [setting BUDGET_FILE]
set tiles [setting BUDGET_TILES]
if {$corner ni {SS FF}} { problem "corner '$corner' is neither SS nor FF" }
if {[llength $problems]} { finish }
set late [expr {$corner eq "SS"}]

# BUDGETS
set budget_names {tile_input_max tile_input_min tile_test_input_max tile_output_max tile_output_min}
foreach name $budget_names {
  unset -nocomplain $name
}
if {[readable $budget_file] && [catch {source $budget_file} message]} {
  problem "source $budget_file: $message"
}
# A grade's flow SDC sets the same names from its own values when it is read below, so the budget file's
# values are kept apart.
foreach name $budget_names {
  if {![info exists $name] || ![string is double -strict [set $name]]} {
    problem "$budget_file sets no number $name"
  } else {
    set budget($name) [set $name]
  }
}

# MEAN LATENCY INSIDE THE TILE
set inside ""
if {[readable $tile_report]} {
  set channel [open $tile_report]
  set text [read $channel]
  close $channel
  if {![regexp "corner $corner: mean clock latency (\[0-9.\]+) ps over (\[0-9\]+) registers" $text -> inside registers]} {
    problem "$tile_report gives no mean clock latency at $corner"
  }
}
if {[llength $problems]} { finish }
puts [format "BUDGET %s budgets input %s to %s, test input %s to %s, output %s to %s ps" $corner \
  $budget(tile_input_min) $budget(tile_input_max) $budget(tile_input_min) $budget(tile_test_input_max) \
  $budget(tile_output_min) $budget(tile_output_max)]
puts [format "BUDGET %s tile mean clock latency %.1f ps over %d registers" $corner $inside $registers]

# DESIGN
suppress_msg 1212
foreach file $liberty {
  if {[readable $file] && [catch {read_liberty $file} message]} { problem "read_liberty $file: $message" }
}
if {[get_lib_cells -quiet */csc_tile] eq ""} { problem "no Liberty view of csc_tile among the files read" }
if {[readable $top_netlist] && [catch {read_verilog $top_netlist} message]} { problem "read_verilog: $message" }
if {[llength $problems]} { finish }
if {[catch {link_design -no_black_boxes begonia_csc} message]} {
  problem "link_design begonia_csc: $message"
  finish
}
foreach tile $tiles {
  set instance [get_cells -quiet $tile]
  if {$instance eq "" || [get_property $instance ref_name] ne "csc_tile"} { problem "$tile is no csc_tile instance" }
}
if {[readable $top_spef] && [catch {read_spef $top_spef} message]} { problem "read_spef $top_spef: $message" }
set ::clock_tree_built 1
cd $root
set flow_sdc [expr {[info exists ::env(BUDGET_SDC)] ? $::env(BUDGET_SDC) : "constraints/begonia_csc.sdc"}]
if {[catch {read_sdc $flow_sdc} message]} { problem "read_sdc: $message" }
if {[llength $problems]} { finish }
set_propagated_clock [all_clocks]

# Times are in the first Liberty file's unit, ps on ASAP7.
set unit_ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
set period [expr {[get_property [get_clocks clk] period] * $unit_ps}]
set setup_uncertainty 40.0

proc edge_times {pin side} {
  set values {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    set slack [get_property $pin slack_${side}_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
    if {![string is double -strict $slack] || abs($slack) > 1e20} { set slack "" }
    lappend values [list [expr {$arrival * $::unit_ps}] [expr {$slack eq "" ? "" : $slack * $::unit_ps}]]
  }
  return $values
}

# REFERENCES
sta::worst_slack_cmd max
foreach tile $tiles {
  set clock_pin [get_pins $tile/clk]
  set early [get_property $clock_pin arrival_min_rise]
  set latest [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $latest]} {
    problem "no clock arrival at $tile/clk"
    continue
  }
  set reference($tile) [expr {($early + $latest) / 2.0 * $unit_ps + $inside}]
  puts [format "BUDGET %s %s clock pin %.1f ps, reference %.1f ps" $corner $tile \
    [expr {($early + $latest) / 2.0 * $unit_ps}] $reference($tile)]
}
if {[llength $problems]} { finish }

# PORTS
# Inputs: the band's delay to the pin. Outputs: the band's need after the pin, from the required time that its
# registers set there; the setup uncertainty is charged once, in the tile's own check, so it is added back.
set input_ports {beat_valid beat_index[*] beat_data[*] result_credit rst_n}
set test_input_ports {scan_en test_mode}
set output_ports {beat_credit result_valid result_data[*] node_done}
set checked 0
set misses 0
foreach group {input test_input output} {
  set worst ""
  set worst_pin ""
  foreach tile $tiles {
    foreach port [set ${group}_ports] {
      set pins [get_pins -quiet $tile/$port]
      if {$pins eq ""} {
        problem "no pin $tile/$port"
        continue
      }
      foreach pin $pins {
        set name [get_full_name $pin]
        set used {}
        foreach pair [edge_times $pin [expr {$late ? "max" : "min"}]] {
          lassign $pair arrival slack
          if {$group ne "output"} {
            lappend used [expr {$arrival - $reference($tile)}]
          } elseif {$slack ne "" && $late} {
            lappend used [expr {$reference($tile) + $period - $setup_uncertainty - ($arrival + $slack)}]
          } elseif {$slack ne ""} {
            lappend used [expr {$reference($tile) - ($arrival - $slack)}]
          }
        }
        if {![llength $used]} {
          problem "no timed path through $name"
          continue
        }
        incr checked
        # Late: the band may use at most the budget. Early: the band's least delay is at least the budget.
        if {$late} {
          set used [tcl::mathfunc::max {*}$used]
          set limit $budget(tile_${group}_max)
          set within [expr {$used <= $limit}]
        } else {
          set used [tcl::mathfunc::min {*}$used]
          set limit $budget(tile_[expr {$group eq "output" ? "output" : "input"}]_min)
          set within [expr {$used >= $limit}]
        }
        if {!$within} {
          incr misses
          if {$misses <= 20} { puts [format "BUDGET %s MISS %s %.1f ps against %s" $corner $name $used $limit] }
        }
        set key [expr {$late ? $used : -$used}]
        if {$worst eq "" || $key > $worst} {
          set worst $key
          set worst_pin $name
        }
        lappend spread($group,[regsub {\[\d+\]$} [lindex [split $name /] end] {}]) $used
      }
    }
  }
  if {$worst ne ""} {
    puts [format "BUDGET %s %s_worst_ps %.1f at %s" $corner $group [expr {$late ? $worst : -$worst}] $worst_pin]
  }
}
foreach key [lsort [array names spread]] {
  set values [lsort -real $spread($key)]
  puts [format "BUDGET %s range %s %.1f to %.1f ps over %d pins" $corner $key [lindex $values 0] [lindex $values end] \
    [llength $values]]
}
puts "BUDGET $corner pins_checked $checked"
if {$misses} { problem "$misses tile pins outside the tile's budget" }
finish

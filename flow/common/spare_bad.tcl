# Bad inputs of the spare check: a copy of a level's final database with one fault of the pool, written
# as a database, a DEF and a netlist as the final stage writes them.
#   SPARE_BAD_IN_ODB   the final database
#   SPARE_BAD_CASE     group: one group removed; input: one spare input left unconnected; others: one
#                      fault for each of the other checks of the database
#   SPARE_BAD_GROUP    the group that takes the fault
#   SPARE_BAD_OUT      folder for bad.odb, bad.def and bad.v
source $::env(SCRIPTS_DIR)/util.tcl
foreach name {SPARE_BAD_IN_ODB SPARE_BAD_CASE SPARE_BAD_GROUP SPARE_BAD_OUT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "spare_bad.tcl: $name is not set"
  }
}
read_db $::env(SPARE_BAD_IN_ODB)
set block [ord::get_db_block]
set group $::env(SPARE_BAD_GROUP)

proc spare { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "spare_bad.tcl: no instance $name"
  }
  # A dont_touch instance can be neither changed nor removed.
  $inst setDoNotTouch 0
  return $inst
}

switch $::env(SPARE_BAD_CASE) {
  group {
    set removed 0
    foreach inst [$block getInsts] {
      if { [string match spare_g${group}_* [$inst getName]] } {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    odb::dbNet_destroy [$block findNet spare_g${group}_lo]
    puts "Bad input: group $group removed ($removed cells and its tie net)"
  }
  input {
    set inst [spare spare_g${group}_NAND1]
    [$inst findITerm B] disconnect
    $inst setDoNotTouch 1
    puts "Bad input: spare_g${group}_NAND1/B left unconnected"
  }
  others {
    # A cell missing, and one on an SLVT master
    odb::dbInst_destroy [spare spare_g${group}_XOR1]
    set inst [spare spare_g${group}_NAND2]
    $inst swapMaster [[ord::get_db] findMaster NAND2x1_ASAP7_75t_SL]
    $inst setDoNotTouch 1

    # The tie-high output on the tie net, which then has two drivers and loads that output
    set inst [spare spare_g${group}_TIEHI1]
    [$inst findITerm H] connect [$block findNet spare_g${group}_lo]
    $inst setDoNotTouch 1

    # Placed, not FIXED; dont_touch off a gate and on the flip-flop
    [$block findInst spare_g${group}_INV1] setPlacementStatus PLACED
    [$block findInst spare_g${group}_INV2] setDoNotTouch 0

    # The flip-flop's clock on the leaf clock net of a register
    set flop [$block findInst spare_g${group}_DFF1]
    set leaf NULL
    foreach inst [$block getInsts] {
      if { [string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
        set leaf [[$inst findITerm CLK] getNet]
        break
      }
    }
    [$flop findITerm CLK] connect $leaf
    $flop setDoNotTouch 1
    puts "Bad input: group $group with a cell missing, an SLVT master, the tie-high output on the tie net,\
      a spare placed, dont_touch wrong on two cells and the flip-flop's clock on [$leaf getName]"
  }
  default {
    error "spare_bad.tcl: unknown case $::env(SPARE_BAD_CASE)"
  }
}

file mkdir $::env(SPARE_BAD_OUT)
write_db $::env(SPARE_BAD_OUT)/bad.odb
write_def $::env(SPARE_BAD_OUT)/bad.def
write_verilog $::env(SPARE_BAD_OUT)/bad.v -remove_cells [find_physical_only_masters]

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] patch_layout.tcl]
patch_load $::env(PATCH_START_ODB) $::env(PATCH_START_SDC)

# START RECORD
set block [ord::get_db_block]
patch_write_layout $block $::env(PATCH_START_LAYOUT)
lassign [patch_read_layout $::env(PATCH_START_LAYOUT)] cells nets
puts "Start layout: [dict size $cells] cells, [dict size $nets] nets, written to $::env(PATCH_START_LAYOUT)."

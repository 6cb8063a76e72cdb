# ============================================================================
# 6_finish.tcl  Fill, netlist and parasitics of ajka_agc
# ============================================================================

set start 6_fix.odb
source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only. The kit's decap cells break Metal1 spacing (M1.b).
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fillers $build_dir/6_final.v
file copy -force $build_dir/6_final.odb $build_dir/final.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/6_final.spef
puts "finish: [llength [[ord::get_db_block] getInsts]] instances written"

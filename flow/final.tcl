set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(OUT_DIR)/5_eco.odb $::env(REPAIR_CORNERS)
set out $::env(OUT_DIR)

# VIEWS
save_stage 6_final
write_def $out/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/6_final.v

# EXTRACTION
extract_and_read $out/6_final.spef
source $::env(FLOW_DIR)/report_timing.tcl

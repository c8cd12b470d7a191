set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set corner $::env(VIEW_CORNER)
load_stage $::env(OUT_DIR)/6_final.odb $corner
read_corner_spef $::env(OUT_DIR)/6_final.spef
set out $::env(VIEW_OUT)

# ABSTRACT
# The LEF does not depend on the corner and is written from the slow session.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(TOP).lef
}

# TIMING MODEL
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $out/$::env(TOP)_$corner.lib

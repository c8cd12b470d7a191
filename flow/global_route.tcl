set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(OUT_DIR)/5_cts.odb $::env(REPAIR_CORNERS)
set_kit_rc
set_routing_layers -signal $::env(ROUTING_LAYERS)

# ROUTING RESOURCES
# Metal2 carries most pin access and is kept light, which shortens detailed routing.
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Overflow is reported here and stops the detailed route instead. Timing-driven maze routing estimated slack in every congestion pass and ran past 20 minutes at this size, so the share of critical nets is a setting.
global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS) \
    -critical_nets_percentage $::env(GRT_CRITICAL_NETS_PCT) \
    -congestion_report_file $::env(REPORT_DIR)/5_grt_congestion.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
connect_supplies
check_placement -verbose
save_stage 5_grt
write_def $::env(OUT_DIR)/5_grt.def

# TIMING BY CORNER
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report_timing.tcl

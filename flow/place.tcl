source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(OUT_DIR)/4_scan.odb $::env(REPAIR_CORNERS)
set_kit_rc
set_routing_layers -signal $::env(ROUTING_LAYERS)

# ELECTRICAL REPAIR
# The kit allows 2.5 ns of slew. Repair works to a tighter limit, or it drives long nets with the smallest buffer.
set_max_transition $::env(REPAIR_SLEW) [current_design]
estimate_parasitics -placement
repair_design
connect_supplies

# SETUP REPAIR
# Ideal clocks until the tree exists. The TNS share bounds the run time while the RTL still has paths that no sizing can close.
repair_timing -setup -repair_tns $::env(REPAIR_TNS) -max_passes $::env(REPAIR_PASSES) -max_utilization $::env(REPAIR_MAX_UTIL)
connect_supplies

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 4_place

# TIMING BY CORNER
estimate_parasitics -placement
source $::env(FLOW_DIR)/report_timing.tcl

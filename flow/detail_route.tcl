set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(OUT_DIR)/5_grt.odb
set_flow_routing_layers

# FILL
# Plain fill only, placed before routing so that the router sees it: the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose

# DETAILED ROUTE
detailed_route \
    -output_drc $::env(REPORT_DIR)/5_route_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITER) \
    -verbose 1
check_antennas -report_file $::env(REPORT_DIR)/5_route_antenna.rpt
save_stage 5_route

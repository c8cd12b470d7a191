source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(OUT_DIR)/3_pdn.odb
set_kit_rc
set_flow_routing_layers

# TIE CELLS
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# GLOBAL PLACEMENT
set placement_options {}
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend placement_options -timing_driven
}
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 {*}$placement_options

# PORT BUFFERS
buffer_ports
connect_supplies
save_stage 4_place_global

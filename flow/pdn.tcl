source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(OUT_DIR)/2_floorplan.odb

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins. Their 75 um pitch puts two of them under every 150 um of the chip's TopMetal2 feed.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 6.0 -pitch 75.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The macros' supply pins run north to south on Metal4, so Metal5 straps cross them and climb to TopMetal1.
define_pdn_grid -name banks -macro -cells $macro_cell -grid_over_boundary -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer Metal5 -width 2.4 -spacing 2.4 -pitch 40.0 -offset 8.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_pdn

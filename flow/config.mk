# SYNTHESIS
UNITS := sample_banks diff_detector coherent_estimator canceller packet_scheduler apb_regfile
ABC_PERIOD_PS := 10000

# FLOORPLAN
UTILIZATION := 0.52
# Cell area in um2 for the outline. Empty takes the synthesized area after scan; set it to freeze the outline.
CELL_AREA ?=
# Depth of the port logic band in front of each macro row, in um
PORT_BAND := 100
# Keep-out around every macro, in um
MACRO_HALO := 10

# PLACEMENT
PLACE_DENSITY := 0.60
# Timing-driven global placement: 1 or 0
GPL_TIMING_DRIVEN := 0
# Slew limit for electrical repair, in ns
REPAIR_SLEW := 0.8
SPARE_NEAR := u_banks/u_arbiter* u_canceller/* u_regs/*

# TIMING REPORT
PATH_CHANNEL := u_banks/u_chan*saturated
PATH_LANES := u_detector/*lane*

# ROUTING
ROUTING_LAYERS := Metal1-Metal5

# SCAN
# Chains stitched in the placed database; none until the stitching step exists.
SCAN_CHAINS := 0

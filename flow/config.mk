# SYNTHESIS
UNITS := sample_banks diff_detector coherent_estimator canceller packet_scheduler apb_regfile
ABC_PERIOD_PS := 10000

# FLOORPLAN
UTILIZATION := 0.52
# Cell area in um2 for the outline, fixed at RTL freeze: the synthesized area after scan swap at RTL 96a8fed
# (FLOORPLAN line of the floorplan log). Empty takes the area of the current synthesis.
CELL_AREA ?= 1085617
# Depth of the port logic band in front of each macro row, in um
PORT_BAND := 100
# Keep-out around every macro, in um
MACRO_HALO := 10

# GLOBAL PLACEMENT
PLACE_DENSITY := 0.60
# Loads that share a tie cell, the library's fanout limit, and the side of the square they come from, in um (R20 had
# about two tied loads in a 20 um square)
TIE_FANOUT := 8
TIE_REACH := 40
# Timing-driven global placement: 1 or 0
GPL_TIMING_DRIVEN := 0

# SPARE CELLS
# Logic that stepping B changes gets its own flop and gate clusters
SPARE_NEAR := u_banks/u_arbiter* u_canceller/* u_regs/*
# Spare share that the spares stage plans on the final cell area, in percent: 0.2 points under SPARE_SHARE_MAX leave
# room for about 40 gate clusters from the global route stage and the ECO (8 on R33)
SPARE_SHARE_PLAN := 2.8
# Final cell area over the cell area at the spares stage, spares left out of both (R33: 1,470,357 over 1,147,525 um2)
SPARE_AREA_GROWTH := 1.28

# SCAN
# Chains 0 to 6 on clk and the last on pclk
SCAN_CHAINS := 8
# Width of the placement columns that order each chain, in um
SCAN_COLUMN := 40
# Synchronizer first stages, which may not end a chain
SCAN_SYNC_FIRST := *_sync.stage1* *_reset.stage1*


# PLACEMENT REPAIR
# Buffer at each macro output whose loads lie farther than the reach, in um
PIN_BUFFER := sg13g2_buf_4
PIN_BUFFER_REACH := 40
# Buffer at each channel mouth for nets that reach both halves of a macro block
CHANNEL_BUF := sg13g2_buf_8
# Slew limit for electrical repair, in ns
REPAIR_SLEW := 0.8
# Corners loaded together for repair: setup binds at slow, hold at fast
REPAIR_CORNERS := slow fast
# Share of failing endpoints that setup repair works on, in percent, and its passes
REPAIR_TNS := 10
REPAIR_PASSES := 4
# Utilization of the free area that repair may reach, in percent
REPAIR_MAX_UTIL := 70

# TIMING REPORT
# Channel subtract: from the capture registers to the write data registers
PATH_CHANNEL := u_banks/res_capture* u_banks/res_write_data*
PATH_LANES := u_detector/*lane*

# CLOCK TREE
CTS_ROOT_BUF := sg13g2_buf_16
# Strong tree buffers 800 um apart: on R07's placement the latest register came 0.2 ns earlier than with buf_4 and
# buf_8 at 400 um (2.90 against 3.10 ns at slow, before balance)
CTS_BUF_LIST := sg13g2_buf_8 sg13g2_buf_16
# Leaf buffers drive eight sinks within the cluster diameter. The builder gave them buf_16 from the list (R20: 927
# leaves, 16.6 mW of the workload's 59.3 mW); buf_4 at the same leaves took 8.5 mW off on R20's final layout.
CTS_SINK_BUF := sg13g2_buf_4
# Leaves of eight sinks at most, for the kit's fanout limit
CTS_CLUSTER_SIZE := 8
CTS_CLUSTER_DIAMETER := 60
CTS_BUF_DISTANCE := 800
# Buffer for each group of eight where the builder left a clock net with more loads
CTS_SPLIT_BUF := sg13g2_buf_8
# A_CLK of each macro leads its capture registers by this much, in ns, through a buffer of its own
CTS_MACRO_BUF := sg13g2_buf_16
CTS_MACRO_LEAD_MIN := 0.5
CTS_MACRO_LEAD_MAX := 1.0
# Macro tap nets longer than this get a repeater halfway, in um
TAP_REPEAT_SPAN := 600
# Balance of gated and free branches: window under the latest register, first step and pad cell, guard in steps, rounds by level
CTS_BALANCE_WINDOW := 0.2
CTS_BALANCE_STEP := 0.1
CTS_BALANCE_BUF := sg13g2_buf_2
CTS_BALANCE_GUARD := 1.5
# A pad in front of a clock gate moves its whole branch, where leaf rounds need a pad for each leaf: with buf_4 leaves,
# eight gate rounds left 890 pads on R22's tree and two left 1,969
CTS_BALANCE_ROUNDS := gate gate gate gate gate gate gate gate leaf leaf leaf leaf leaf
# Leaf rounds once the macro taps load the tree
CTS_BALANCE_ROUNDS_AFTER := leaf leaf leaf
HOLD_MARGIN := 0.05
HOLD_MAX_BUFFER_PCT := 10

# ROUTING
# Signal routing from Metal2: Metal1 carries the cells' pins and rails only
ROUTING_LAYERS := Metal2-Metal5
# Clock nets on the upper layers, whose resistance the tree's estimates assume (Metal4); Metal2 and Metal3 have 4 and 2.4 times it
CLOCK_ROUTING_LAYERS := Metal4-Metal5
# Tree nets above the leaves: width and spacing in um on the clock layers (twice the kit's 0.2 and 0.21). On Metal2
# and Metal3 too, the rule kept 29 spacing and short violations beside cell pins through detailed routing's first
# passes, and clearing them took 17 more minutes (trial R10).
CLOCK_TRUNK_LAYERS := Metal4:Metal5
CLOCK_TRUNK_WIDTH := 0.4
CLOCK_TRUNK_SPACING := 0.42
# Least span of a trunk net that takes the rule, half the perimeter of its pins' box, in um
CLOCK_TRUNK_SPAN := 200
# Clock balance again on the global routes: window under the latest register, in ns, and rounds
GRT_BALANCE_WINDOW := 0.2
GRT_BALANCE_ROUNDS := gate leaf leaf leaf
# Global-route capacity taken off each layer, Metal2 most because pin access crowds it
GRT_ADJUSTMENT := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
GRT_ITERATIONS := 50
# Share of nets routed for timing, in percent; 0 routes for congestion alone
GRT_CRITICAL_NETS_PCT := 0
# Antenna repair: rounds, and ratio margin in percent
ANTENNA_ITERATIONS := 2
ANTENNA_MARGIN := 20
DRT_END_ITER := 64
# Margins of the ECO's repair on the routed database, in ns, for the route that follows it: R07's 0.02 ns of hold
# margin left misses of 0.04 to 0.065 ns at sign-off
ECO_SETUP_MARGIN := 0.05
ECO_HOLD_MARGIN := 0.05
# Hold slack over which the ECO takes a delay cell off a failing setup path, in ns
ECO_HOLD_CELL_SLACK := 0.5
# The ECO pads a macro's tap when its lead comes within this of CTS_MACRO_LEAD_MAX, in ns
ECO_LEAD_GUARD := 0.05
# Rounds of diodes and detailed routing after the ECO's route
ECO_ANTENNA_ROUNDS := 4
# Stepping B's scratch route of the patch's nets, every other wire held: Metal4 and Metal5 free of the flow's
# adjustment, and rounds that release the held signal nets at its violations.
RESPIN_GRT_ADJUSTMENT := Metal2 0.65 Metal3 0.5 Metal4 0 Metal5 0
RESPIN_RELEASE_ROUNDS := 3
RESPIN_DRT_END_ITER := 8
# A patch gate that reads a base net with less setup slack than this at slow (ns) weighs its distance so many times
RESPIN_CRITICAL_SLACK := 0.5
RESPIN_CRITICAL_WEIGHT := 10
# Loads a net may drive, as the cell library's max_fanout
RESPIN_MAX_FANOUT := 8
# A new net's wire capacitance per um of its points' half perimeter, from R14B's extraction (318.1 fF on a 2,392 um
# net), and the share of its driver's max_capacitance above which a spare buf_4 drives its loads
RESPIN_WIRE_FF_PER_UM := 0.135
RESPIN_LOAD_SHARE := 0.7

# FINAL VIEWS
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# Wire capacitance by corner against the nominal rules, in estimates and extraction alike: max RC at slow, min at fast.
# Sign-off's parasitics for run R07 carry the same factors (C_UNIT 1.12 PF at slow, 0.88 PF at fast).
RC_CORNER_SCALE := slow 1.12 typ 1.0 fast 0.88

# OWN CHECKS
CLOCK_INSERTION_MAX := 3.0
CLOCK_SKEW_MAX := 0.3
# Setup slack in ns under which a delay cell with over ECO_HOLD_CELL_SLACK of hold slack is listed by make hold-cells
HOLD_CELLS_SETUP_SLACK := 0.5
SPARE_SHARE_MIN := 2.0
SPARE_SHARE_MAX := 3.0
SPARE_REACH := 100

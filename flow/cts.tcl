source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
load_stage $::env(OUT_DIR)/4_place.odb $::env(REPAIR_CORNERS)
set_kit_rc
set_flow_routing_layers
set block [ord::get_db_block]
set slow [lindex [sta::scenes] 0]

# MACRO CLOCK PINS
# A_CLK leaves the clock net while the tree is built, so the macros get no tree of their own and are tapped from the register tree afterwards.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm A_CLK] disconnect
        lappend macros $inst
    }
}

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too. Tree buffers are placed at their branch points even over the macros and legalized into the channels below, because the obstruction-aware builder pushes the channel branches out to the logic block and feeds the channels by wires of up to 1 mm.
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUF) \
    -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -sink_clustering_buffer $::env(CTS_SINK_BUF) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -no_obstruction_aware \
    -repair_clock_nets \
    -apply_ndr none

# CLOCK PORT BUFFER
# The port's driving cell (sg13g2_buf_2) would otherwise drive the wire to the tree root itself, so a root buffer is put next to the clk pin.
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_root [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -net clk \
    -location [list [expr {[$clock_pin xMin] / 1000.0}] 10.0] -buffer_name clock_port_buffer -net_name clock_port]]
[[$clock_root findITerm X] getNet] setSigType CLOCK

# FANOUT OF THE TREE
# The builder gives the root of each clock gate's branch one buffer for all its sub-branches (32 on each of the detector's
# twelve gates, run R07), over the kit's fanout limit of 8: split_clock_fanout in clock_tree.tcl.
puts "CLOCK_SPLIT buffers [split_clock_fanout $::env(CTS_SPLIT_BUF) $::env(CTS_CLUSTER_SIZE)]"
connect_supplies
detailed_placement

# Port delays follow the tree from here on.
set ::clock_tree_built 1
read_flow_sdc
set_flow_dont_use
estimate_parasitics -placement
report_worst_slack -max

# CLOCK BALANCE
# TritonCTS builds each clock gate's output as a tree of its own, and those branches come out early. Buffers go in front of the early gates, then in front of early leaf buffers, until every register is clocked within the window under the latest one.
set balance_window $::env(CTS_BALANCE_WINDOW)
set balance_step $::env(CTS_BALANCE_STEP)
set balance_master $::env(CTS_BALANCE_BUF)

balance_rounds $::env(CTS_BALANCE_ROUNDS)

# EARLY MACRO TAP
# Each macro's clock comes from the tree net that runs ahead of its capture registers by the lead below. The early clock covers the A_DIN hold without delay cells.
set lead_min $::env(CTS_MACRO_LEAD_MIN)
set lead_max $::env(CTS_MACRO_LEAD_MAX)

# Each macro gets a buffer of its own at the tap, so the long wire to A_CLK loads neither the tap net nor the capture registers' branch. The lead is measured with it connected, and the tap moves up one level at a time until the lead is reached.
set dbu [$block getDefUnits]
set tap_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUF)]
foreach macro $macros {
    set registers [capture_registers $macro]
    if {![llength $registers]} {
        error "no capture registers found for [$macro getName]"
    }
    set name [string map {/ _ . _} [$macro getName]]
    set buffer [odb::dbInst_create $block $tap_master ${name}_clock_tap]
    set buffer_net [odb::dbNet_create $block ${name}_clock]
    $buffer_net setSigType CLOCK
    [$buffer findITerm X] connect $buffer_net
    [$macro findITerm A_CLK] connect $buffer_net
    set buffer_input [$buffer findITerm A]
    set tap NULL
    set best_lead -1e9
    unset -nocomplain best_net
    foreach net [tree_nets [lindex $registers 0]] {
        if {[llength [$net getITerms]] > 8} {
            continue
        }
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                lassign [[$candidate getInst] getLocation] x y
            }
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $buffer_input disconnect
        $buffer_input connect $net
        estimate_parasitics -placement
        set mean [mean_arrival $registers]
        set lead [expr {$mean - [clock_arrival [$macro findITerm A_CLK]]}]
        puts [format "MACRO_TRY %s net %s loads %d lead_ns %.3f" [$macro getName] [$net getName] [expr {[llength [$net getITerms]] - 1}] $lead]
        if {$lead > $best_lead} {
            set best_lead $lead
            set best_net $net
            set best_place [list $x $y]
        }
        if {$lead >= $lead_min} {
            set tap $net
            break
        }
    }
    # Where no net with room reaches the lead, the tap takes the net with the largest, which the clock report then shows.
    if {$tap eq "NULL"} {
        if {![info exists best_net]} {
            error "no tree net above the capture registers of [$macro getName] has room for a load"
        }
        puts "WARNING macro [$macro getName] reaches a lead of [format %.3f $best_lead] ns at most, under $lead_min"
        set tap $best_net
        $buffer setLocation {*}$best_place
        $buffer_input disconnect
        $buffer_input connect $tap
        estimate_parasitics -placement
        set mean [mean_arrival $registers]
        set lead [expr {$mean - [clock_arrival [$macro findITerm A_CLK]]}]
    }
    # The first net with room may run far ahead (the wide tree of buf_8 and buf_16 leaves its nets near the leaves
    # full): pad cells ahead of the tap buffer bring the lead back to 0.1 ns under the window's top.
    set pads 0
    while {$lead > $lead_max - 0.1 && $pads < 10} {
        pad_clock_input $buffer
        incr pads
        estimate_parasitics -placement
        set lead [expr {$mean - [clock_arrival [$macro findITerm A_CLK]]}]
    }
    puts [format "MACRO_TAP %s registers %d mean_ns %.3f a_clk_ns %.3f lead_ns %.3f net %s pads %d" \
        [$macro getName] [llength $registers] $mean [clock_arrival [$macro findITerm A_CLK]] $lead [$tap getName] $pads]
    if {$lead > $lead_max} {
        puts "WARNING macro [$macro getName] leads its capture registers by [format %.3f $lead] ns, over $lead_max"
    }
}
connect_supplies

# BALANCE AFTER THE TAPS
# The tap buffers load the tree nets that they hang on, which delays the registers below those nets' drivers. Leaf rounds against the latest register bring the early ones up again. Padding a macro's capture registers only lengthens its lead.
estimate_parasitics -placement
set balance_step $::env(CTS_BALANCE_STEP)
balance_rounds $::env(CTS_BALANCE_ROUNDS_AFTER)

# MACRO CLOCK REPEATERS
# A macro's tap sits near the top of the tree, up to 2.6 mm from its A_CLK. A tap net that spans more than
# TAP_REPEAT_SPAN gets a buffer halfway, which splits its RC in two (R11: 1,341 ohm and 0.38 pF on u_res0's tap net, and
# an A_CLK slew of 0.799 ns at slow against 0.595 ns). They go in before timing repair: added only at global route,
# they left u_res0 and u_res2 an estimated A_CLK slew of 2.1 ns here on R20, far past the macro's tables, and the
# extrapolated hold constraints of their inputs drew 347 of the stage's 1,164 hold cells (R23). insert_buffer needs
# parasitics estimated after the tap buffers, which were made through the database.
estimate_parasitics -placement
set repeaters 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set net [[$macro findITerm A_CLK] getNet]
    set loads {}
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {$driver eq "NULL"} {
        error "the clock of [$macro getName] has no driver"
    }
    lassign [[$driver getInst] getLocation] x0 y0
    set box [[$macro findITerm A_CLK] getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
    set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$span <= $::env(TAP_REPEAT_SPAN)} {
        continue
    }
    set location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(CTS_MACRO_BUF) -load_pins $loads -location $location \
        -buffer_name clock_repeat -net_name clock_repeat]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    puts [format "MACRO_REPEAT %s span_um %.0f at (%.0f, %.0f)" [$macro getName] $span {*}$location]
    incr repeaters
}
puts "MACRO_REPEAT repeaters $repeaters"
connect_supplies
detailed_placement

# TIMING REPAIR WITH THE TREE
# The tap buffers were made through the database, so parasitics are estimated afresh before repair. Hold repair may use the delay cells.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(REPAIR_TNS) -max_passes $::env(REPAIR_PASSES) -max_utilization $::env(REPAIR_MAX_UTIL)

# CHANNEL MOUTHS
# Setup repair rebuffers along Steiner trees, which may cross a macro row again.
source $::env(FLOW_DIR)/channels.tcl
lassign [split_channel_nets $::env(CHANNEL_BUF)] split_nets split_buffers
puts "CHANNEL split_after_repair_nets_buffers $split_nets $split_buffers"
if {$split_buffers} {
    estimate_parasitics -placement
    repair_design
}
unset_dont_use sg13g2_dlygate4sd3_1
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT) -max_utilization $::env(REPAIR_MAX_UTIL)
puts "HOLD buffers [expr {[llength [$block getInsts]] - $cells_before}]"
connect_supplies

# LEGALIZATION
detailed_placement
optimize_mirroring
# Legalization moves a buffer that repair left over a macro to the nearer channel, which may be the wrong one.
lassign [split_channel_nets $::env(CHANNEL_BUF)] split_nets split_buffers
puts "CHANNEL split_after_legalization_nets_buffers $split_nets $split_buffers"
if {$split_buffers} {
    detailed_placement
}
check_placement -verbose
puts "CHANNEL crossing_nets_legalized [count_crossing_nets]"
save_stage 5_cts

# TIMING BY CORNER
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
source $::env(FLOW_DIR)/report_timing.tcl

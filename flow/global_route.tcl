set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(OUT_DIR)/5_cts.odb $::env(REPAIR_CORNERS)
set_kit_rc
set_flow_routing_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SPARE CELLS AFTER THE TREE
# The tree, its balance buffers and hold repair put cells where no spare cluster placed before them reaches; the ECO
# checks again after its last buffer.
source $::env(FLOW_DIR)/spare_clusters.tcl
set new_spares [add_spare_clusters $::env(SPARE_REACH)]
puts "SPARES added_gate_clusters [expr {[llength $new_spares] / 9}]"
check_spare_share global_route

# MACRO ANTENNA DIODES
# The macro's abstract has no antenna values, so neither the router nor the check can judge a net that crosses its edge. Each macro input on a net driven by logic, and each gate that a macro output drives, gets a diode beside the pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master macro_diode_[incr diodes]]
    $diode setLocation [expr {round($x)}] [expr {round($y)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}
proc driven_by_tie {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            if {[driven_by_tie $net]} {
                continue
            }
            set box [$iterm getBBox]
            add_diode $net [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $macro} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "ANTENNA macro_diodes $diodes"
# Spares are kept from repair only once their supplies are joined: global_connect skips a cell marked do-not-touch.
connect_supplies
foreach inst $new_spares {
    $inst setDoNotTouch 1
}
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/channels.tcl
puts "CHANNEL crossing_nets [count_crossing_nets]"

# CLOCK TRUNK RULE
# The tree's nets above the leaf clusters are routed at double width and spacing. On R08 the routed tree spread the
# registers' arrivals to 0.690 ns, against 0.200 ns on placement estimates, as long trunk nets wandered onto Metal2 and
# Metal3 around the macro blocks. Wide trunks have half the resistance and claim their tracks before the signal nets.
create_ndr -name clock_trunk -width [list $::env(CLOCK_TRUNK_LAYERS) $::env(CLOCK_TRUNK_WIDTH)] \
    -spacing [list $::env(CLOCK_TRUNK_LAYERS) $::env(CLOCK_TRUNK_SPACING)]
# Only nets that span more than CLOCK_TRUNK_SPAN get it: on R11's tree the incremental route of the balance stopped
# with a heap underflow (GRT-0183) on the short root net of a scheduler gate's branch.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_span [expr {$::env(CLOCK_TRUNK_SPAN) * [$block getDbUnitsPerMicron]}]
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set trunk 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set driver [[$iterm getInst] getName]
        if {[$iterm isOutputSignal] && [string match clkbuf_* $driver] && ![string match clkbuf_leaf_* $driver]} {
            set trunk 1
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {$trunk && [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > $trunk_span} {
        $net setNonDefaultRule $trunk_rule
        incr trunk_nets
    }
}
puts "CLOCK trunk_nets $trunk_nets"

# ROUTING RESOURCES
# Metal2 carries most pin access and is kept light, which shortens detailed routing.
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Routed for congestion alone: timing-driven maze routing estimated slack in every congestion pass and ran past 20 minutes at this size. The overflow is printed in the final congestion table, whose Total row the route stage reads; the database is written before antenna repair, so a failed repair still leaves the route to study.
global_route -allow_congestion -verbose -congestion_iterations $::env(GRT_ITERATIONS) \
    -critical_nets_percentage $::env(GRT_CRITICAL_NETS_PCT) \
    -congestion_report_file [congestion_report 5_grt_congestion.rpt]
write_db $::env(OUT_DIR)/5_grt_unrepaired.odb

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report_timing.tcl

# CLOCK BALANCE ON THE GLOBAL ROUTES
# Placement estimates misjudge the routed tree: on R08's first route the registers' extracted arrivals differed from
# the estimates by -0.34 to +0.46 ns (long tree nets around the macro blocks slower, short local nets faster), and a
# tree balanced to 0.200 ns spread to 0.820 ns. The global routes carry the layers and the detours, so the tree is
# balanced again on them: each round's pad cells are legalized and routed incrementally before the arrivals are read
# again. On R08's tree this gave 0.432 ns at global route and 0.465 ns extracted after the detailed route.
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/clock_leads.tcl
set slow [lindex [sta::scenes] 0]
set balance_window $::env(GRT_BALANCE_WINDOW)
set balance_step $::env(CTS_BALANCE_STEP)
set balance_master $::env(CTS_BALANCE_BUF)
proc refresh_global_routes {} {
    connect_supplies
    detailed_placement
    global_route -end_incremental -congestion_report_file [congestion_report 5_grt_balance_congestion.rpt]
    global_route -start_incremental -congestion_report_file [congestion_report 5_grt_balance_congestion.rpt]
    estimate_parasitics -global_routing
}
set ::clock_parasitics refresh_global_routes
global_route -start_incremental -congestion_report_file [congestion_report 5_grt_balance_congestion.rpt]

balance_rounds $::env(GRT_BALANCE_ROUNDS)
if {[pad_macro_leads $::env(CTS_MACRO_LEAD_MAX) $::env(ECO_LEAD_GUARD) $::env(CTS_BALANCE_STEP)]} {
    connect_supplies
    detailed_placement
}
global_route -end_incremental -congestion_report_file [congestion_report 5_grt_balance_congestion.rpt]
estimate_parasitics -global_routing
lassign [clock_spread [register_arrivals]] earliest latest
puts [format "GRT balanced: setup %.3f ns, hold %.3f ns, clock earliest %.3f latest %.3f skew %.3f" \
    [worst_slack -max] [worst_slack -min] $earliest $latest [expr {$latest - $earliest}]]
foreach {macro lead} [macro_leads] {
    puts [format "GRT lead %s %.3f ns" [$macro getName] $lead]
}

# ANTENNAS
# Each repair round reroutes every net near a new diode, so the rounds are few and the margin is wide.
check_antennas -report_file $::env(REPORT_DIR)/5_grt_antenna_before.rpt
repair_antennas sg13g2_antennanp -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
connect_supplies
check_placement -verbose
check_antennas -report_file $::env(REPORT_DIR)/5_grt_antenna.rpt
save_stage 5_grt
write_def $::env(OUT_DIR)/5_grt.def

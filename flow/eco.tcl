set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(OUT_DIR)/5_route.odb $::env(REPAIR_CORNERS)
set_kit_rc
set_routing_layers -signal $::env(ROUTING_LAYERS)
set block [ord::get_db_block]

# NET NAMES
# A SPEF node is written as NET:INDEX, which a reader takes for a pin where an instance has the same name, as insert_buffer gives a buffer and its net. Such nets are renamed.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "ECO nets renamed $renamed"

# EXTRACTED PARASITICS
proc read_extraction {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OUT_DIR)/$name.spef
    foreach scene [sta::scenes] {
        read_spef -corner $scene $::env(OUT_DIR)/$name.spef
    }
}
read_extraction 5_eco_before
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set antennas_before [check_antennas]
puts [format "ECO before: setup %.3f ns, hold %.3f ns, antenna nets %d" $setup_before $hold_before $antennas_before]

if {$setup_before >= 0.0 && $hold_before >= 0.0 && $antennas_before == 0} {
    puts "ECO none needed"
    save_stage 5_eco
    exit
}
remove_fillers

# REPAIR ON THE ROUTED DATABASE
# Only cells that repair adds or resizes move. The whole design is then routed again, globally and in detail: on R07 an incremental detailed route stopped at non-orthogonal Metal2 wires beside the macro pins (DRT-1010) on nets that the repair had not touched, and incremental guides came out congested (DRT-0352).
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {$setup_before < 0.0} {
    repair_timing -setup -max_passes $::env(REPAIR_PASSES) -max_utilization $::env(REPAIR_MAX_UTIL)
}
if {$hold_before < 0.0} {
    unset_dont_use sg13g2_dlygate4sd3_1
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(REPAIR_MAX_UTIL)
}
connect_supplies

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "FIRM"} {
        continue
    }
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    } else {
        $inst setPlacementStatus PLACED
        incr changed
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "ECO cells added or resized $changed"
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "ECO nets cleared for routing $cleared"
global_route -allow_congestion -verbose -congestion_iterations $::env(GRT_ITERATIONS) \
    -critical_nets_percentage $::env(GRT_CRITICAL_NETS_PCT) \
    -congestion_report_file $::env(REPORT_DIR)/5_eco_congestion.rpt

# Diodes against the new global routes, before any wire is drawn.
repair_antennas sg13g2_antennanp -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
connect_supplies

detailed_route \
    -output_drc $::env(REPORT_DIR)/5_eco_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITER) \
    -verbose 1

# ANTENNAS AFTER ROUTING
# Diodes go in beside the gates, with the fill taken out, and their nets are routed again.
for {set round 0} {$round < $::env(ANTENNA_ITERATIONS) && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    connect_supplies
    detailed_route \
        -output_drc $::env(REPORT_DIR)/5_eco_drc.rpt \
        -droute_end_iter $::env(DRT_END_ITER) \
        -verbose 1
}

# FILL AGAIN
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose
check_antennas -report_file $::env(REPORT_DIR)/5_eco_antenna.rpt
save_stage 5_eco

read_extraction 5_eco_after
puts [format "ECO after: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

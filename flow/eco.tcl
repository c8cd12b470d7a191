set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/clock_leads.tcl
source $::env(FLOW_DIR)/pieces.tcl
load_stage $::env(OUT_DIR)/5_route.odb $::env(REPAIR_CORNERS)
set_kit_rc
set_flow_routing_layers
set block [ord::get_db_block]
set slow [lindex [sta::scenes] 0]

# EXTRACTED PARASITICS
# Pad cells of this stage can bring new nets named like instances (R08), so the names are checked before each.
# Extraction in this session would rewrite each stored wire as one ordered path without the router's patches (R27: a
# database saved after it kept 226 of R20's 164,107 patches, and stepping B's routing check found 14,823 Metal2
# min-area faults), so every extraction of the stage runs in a session of its own (extract.tcl) on a saved database,
# and this session only reads the result.
proc extract_saved {odb name} {
    set ::env(EXTRACT_DB) $odb
    set ::env(EXTRACT_SPEF) $::env(OUT_DIR)/$name.spef
    exec openroad -no_init -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
    read_corner_spef $::env(OUT_DIR)/$name.spef
}
proc read_extraction {name} {
    puts "ECO nets renamed [rename_instance_named_nets]"
    write_db $::env(OUT_DIR)/$name.odb
    extract_saved $::env(OUT_DIR)/$name.odb $name
    file delete $::env(OUT_DIR)/$name.odb
}

# The routed database comes extracted from a session of its own (extract.tcl). Extraction rewrites each net's stored
# wire as one ordered path, and the detailed router reads a turn into an extended pin end of that form as one
# diagonal segment and stops (DRT-1010 at bank macro pins and ports). Its first read of the wires must therefore come
# before any extraction in the session.
puts "ECO nets renamed [rename_instance_named_nets]"
read_corner_spef $::env(OUT_DIR)/5_eco_before.spef

# MEASURES ON THE EXTRACTED LAYOUT
# Capacitance over the limits (at the A_DOUT pins of the banks on run R07), the clock's spread over the registers and
# each macro's lead, besides slack and antennas.
proc capacitance_violations {} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

# Each failing net of a check_antennas report, with its first failing pin, ratio and limit.
proc antenna_violators {report} {
    set file [open $report]
    set violators {}
    set net ""
    foreach line [split [read $file] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst pin]} {
            set where [list $inst $pin]
        }
        if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
            set last_ratio $ratio
        }
        if {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> limit] && ![dict exists $violators $net]} {
            dict set violators $net [list {*}$where $last_ratio $limit]
        }
    }
    close $file
    return $violators
}

# Gate area of each input pin, from the cell library's LEF, which OpenDB does not give to Tcl.
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set file [open $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set macro ""
set lef_pin ""
foreach line [split [read $file] \n] {
    regexp {^MACRO (\S+)} $line -> macro
    regexp {^\s*PIN (\S+)} $line -> lef_pin
    if {[regexp {ANTENNAGATEAREA ([0-9.]+)} $line -> area]} {
        dict set pin_gate_areas $macro $lef_pin $area
        if {[lsearch $buffer_sizes $macro] >= 0} {
            dict set gate_areas $macro $area
        }
    }
}
close $file
proc pin_gate_area {master pin} {
    global pin_gate_areas
    if {[dict exists $pin_gate_areas $master $pin]} {
        return [dict get $pin_gate_areas $master $pin]
    }
    return 0.0
}
set antenna_buffers 0
foreach master $buffer_sizes {
    if {![dict exists $gate_areas $master]} {
        error "no gate area for $master in the cell library's LEF"
    }
}

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set antennas_before [check_antennas]
set caps_before [capacitance_violations]
lassign [clock_spread [register_arrivals]] earliest latest
set skew_before [expr {$latest - $earliest}]
set leads_over 0
foreach {macro lead} [macro_leads] {
    puts [format "ECO before: %s lead %.3f ns" [$macro getName] $lead]
    if {$lead > $::env(CTS_MACRO_LEAD_MAX) - $::env(ECO_LEAD_GUARD)} {
        incr leads_over
    }
}
puts [format "ECO before: setup %.3f ns, hold %.3f ns, antenna nets %d, capacitance pins %d, clock skew %.3f ns (latest %.3f), leads over %d" \
    $setup_before $hold_before $antennas_before $caps_before $skew_before $latest $leads_over]

if {$setup_before >= 0.0 && $hold_before >= 0.0 && $antennas_before == 0 && $caps_before == 0 && $leads_over == 0} {
    puts "ECO none needed"
    save_stage 5_eco
    exit
}
remove_fillers

# Repair moves ask the global router about the nets that they change, so it is started incrementally first: on R11
# setup repair crashed without it (signal 11 in GlobalRouter::getPinGridPositions and addDirtyNet).
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -congestion_report_file [congestion_report 5_eco_incremental_congestion.rpt]

# Only cells that the lead pads and repair add or resize move.
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc connections {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $nets
}

proc place_changed {masters} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "FIRM"} {
            continue
        }
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        } else {
            $inst setPlacementStatus PLACED
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    return $changed
}

# MACRO LEADS ON EXTRACTED PARASITICS
# The arrivals are read once, before any change: a net that an edit touches loses its extracted parasitics in this
# session. The tree itself is not balanced again here: one round of leaf pads on R09's extracted tree (1,035 pads) took
# the spread from 0.471 to 0.592 ns and the latest register from 3.312 to 3.501 ns once the ECO had routed the design
# again, and setup from -0.088 to -0.739 ns.
set balance_master $::env(CTS_BALANCE_BUF)
pad_macro_leads $::env(CTS_MACRO_LEAD_MAX) $::env(ECO_LEAD_GUARD) $::env(CTS_BALANCE_STEP)

# A macro whose clock comes later than the window allows takes its tap one tree level higher. The clock tree stage
# chooses taps on placement estimates, and routed taps lag by up to 0.5 ns more (R11: u_res4 0.503 ns at the tree,
# 0.409 ns routed).
foreach {macro lead} [macro_leads] {
    if {$lead >= $::env(CTS_MACRO_LEAD_MIN)} {
        continue
    }
    # The tap buffer may stand behind the repeater that global routing puts on a long tap net. On R12 the move took
    # the repeater's input instead, which left 1 mm of wire on a pad cell and u_raw3's lead at -0.078 ns.
    set tap [[clock_driver [$macro findITerm A_CLK]] getInst]
    while {![string match *_clock_tap [$tap getName]]} {
        set tap [[clock_driver [$tap findITerm A]] getInst]
    }
    set tap_input [$tap findITerm A]
    set driver [clock_driver $tap_input]
    set upper_input [expr {$driver eq "NULL" ? "NULL" : [buffer_input [$driver getInst]]}]
    if {$upper_input eq "NULL" || [llength [[$upper_input getNet] getITerms]] > 8} {
        puts [format "LEAD_RAISE %s lead_ns %.3f left: no upper tree net with room" [$macro getName] $lead]
        continue
    }
    # Both nets lose their wires, which no longer reach their pins (GRT-0703 on R12).
    foreach net [list [$tap_input getNet] [$upper_input getNet]] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    $tap_input disconnect
    $tap_input connect [$upper_input getNet]
    puts [format "LEAD_RAISE %s lead_ns %.3f tap moves to %s" [$macro getName] $lead [[$upper_input getNet] getName]]
}

# HOLD CELLS ON SETUP PATHS
# Hold repair at the tree stage put delay cells on paths that now fail setup by up to 2 ns, where the extracted hold
# slack at the cell's output is 1.5 to 2 ns (R12's global route: 82 such cells, on the arbiter's writes to u_res5). A
# cell whose output has more than ECO_HOLD_CELL_SLACK of hold slack is taken out (a delay cell gives 0.25 ns at fast),
# one at a time so that the slack is read again after each, and hold repair below puts back any that is needed.
# The loads join the cell's input net, and both nets lose their wires. remove_buffers also took out a neighbouring
# buffer whose wires it left, and the router then stopped on them (GRT-0703 on R12).
proc remove_delay_cell {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach net [list $input $output] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc remove_spare_hold_cells {} {
    set removed 0
    for {set pass 0} {$pass < 3 && [worst_slack -max] < 0.0} {incr pass} {
        set cells {}
        foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
            foreach pin [[$end path] pins] {
                set cell [get_cells -of_objects $pin]
                if {[string match sg13g2_dlygate* [get_property $cell ref_name]]} {
                    dict set cells [get_full_name $cell] 1
                }
            }
        }
        set count $removed
        foreach name [dict keys $cells] {
            if {[get_property [get_pins $name/X] slack_min] > $::env(ECO_HOLD_CELL_SLACK)} {
                remove_delay_cell [[ord::get_db_block] findInst $name]
                incr removed
            }
        }
        if {$removed == $count} {
            break
        }
    }
    return $removed
}
puts [format "ECO hold cells removed from setup paths %d: setup %.3f ns, hold %.3f ns" [remove_spare_hold_cells] \
    [worst_slack -max] [worst_slack -min]]

# REPAIR ON THE ROUTED DATABASE
# Slack is read again after the lead pads.
if {$caps_before > 0} {
    repair_design
}
# Buffer removal is left out as well, where the first crash was.
if {[worst_slack -max] < 0.0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES) -max_utilization $::env(REPAIR_MAX_UTIL) \
        -skip_buffer_removal
}
if {[worst_slack -min] < 0.0} {
    unset_dont_use sg13g2_dlygate4sd3_1
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(REPAIR_MAX_UTIL)
}

# PORT BUFFERS
# buffer_ports at global placement leaves out inputs that nothing reads yet, and a scan input is read only once its
# chain is stitched, so the chain's first flop takes the port straight (R18: scan_in[6] on an SCD pin, which sign-off's
# electrical check fails) unless hold repair happens to put a delay cell there. An input port whose net reaches any
# other cell than a buffer, a delay cell or a diode gets a buffer of its own beside its pin, after hold repair.
proc port_buffer_needed {net} {
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master] && $master ne "sg13g2_antennanp"} {
            return 1
        }
    }
    return 0
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || ![port_buffer_needed $net]} {
        continue
    }
    set box [$bterm getBBox]
    set margin [expr {5 * $dbu}]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    insert_buffer -buffer_cell $::env(PIN_BUFFER) -net [get_nets [$net getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name port_buffer -net_name port_buffer
    puts "ECO port buffer on [$bterm getName]"
    incr port_buffers
}
puts "ECO port buffers added $port_buffers"
connect_supplies

puts "ECO cells added or resized [llength [place_changed $masters]]"

# The whole design is routed again, globally and in detail. An incremental route that clears only the nets on the
# changed cells read the kept wires once extraction had left this session, but on R20's database it stopped within
# the first fifth of its first pass on pins of unchanged cells on those nets (DRT-1231, eight pins). Each crosses the
# edge of a router tile of 7 x 7 gcells and has its one access point on the far side.
global_route -end_incremental -congestion_report_file [congestion_report 5_eco_incremental_congestion.rpt]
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
    -congestion_report_file [congestion_report 5_eco_congestion.rpt]

# Diodes against the new global routes, before any wire is drawn.
repair_antennas sg13g2_antennanp -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
connect_supplies

detailed_route \
    -output_drc $::env(REPORT_DIR)/5_eco_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITER) \
    -verbose 1

# ANTENNAS AFTER ROUTING
# Diodes go in beside the gates, with the fill taken out, and their nets are routed again.
# The nets that the rounds leave carry a long Metal2 run into one buffer input (R08: u_banks/net21821, ratio 243; R09:
# u_banks/net21299, 254), and the diodes of the rounds join them only from Metal3. Such a run gets a jump to the next
# layer, which left R11's four nets as they were. A diode placed abutting the input stayed unwired on R11 (four opens
# at sign-off), so the flow places none.
proc repair_routed_antennas {args} {
    for {set round 0} {$round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas] > 0} {incr round} {
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN) {*}$args
        connect_supplies
        detailed_route \
            -output_drc $::env(REPORT_DIR)/5_eco_drc.rpt \
            -droute_end_iter $::env(DRT_END_ITER) \
            -verbose 1
    }
    if {[check_antennas] > 0} {
        repair_antennas sg13g2_antennanp -jumper_only -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN) {*}$args
        detailed_route \
            -output_drc $::env(REPORT_DIR)/5_eco_drc.rpt \
            -droute_end_iter $::env(DRT_END_ITER) \
            -verbose 1
    }
}

repair_routed_antennas

# SECOND ROUND
# The full route above moves extracted slack by up to half a nanosecond (R11: the estimator's read into u_res0 went
# from +0.050 to -0.522 ns), so what it leaves is repaired once more, changing only a few cells and routing only the
# nets on their pins. It runs in this session, where the detailed router keeps its own copy of the wires and the
# extraction here does not reach it.
read_extraction 5_eco_round
set report $::env(REPORT_DIR)/5_eco_round_antenna.rpt
set antennas_round [check_antennas -report_file $report]
puts [format "ECO round 2 before: setup %.3f ns, hold %.3f ns, antenna nets %d" [worst_slack -max] [worst_slack -min] $antennas_round]
source $::env(FLOW_DIR)/spare_clusters.tcl
set spare_gaps [llength [add_spare_clusters $::env(SPARE_REACH) 0]]
puts "ECO round 2 cells beyond $::env(SPARE_REACH) um of a spare cluster: $spare_gaps"
if {[worst_slack -max] < 0.0 || [worst_slack -min] < 0.0 || $antennas_round > 0 || $spare_gaps > 0} {
    global_route -start_incremental -congestion_report_file [congestion_report 5_eco_round_congestion.rpt]
    set before {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set before [$inst getName] [connections $inst]
    }
    remove_spare_hold_cells
    if {[worst_slack -max] < 0.0} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES) \
            -max_utilization $::env(REPAIR_MAX_UTIL) -skip_buffer_removal
    }
    if {[worst_slack -min] < 0.0} {
        unset_dont_use sg13g2_dlygate4sd3_1
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(REPAIR_MAX_UTIL)
    }

    # The nets that the diode rounds and the jump leave run long on Metal2 into a repair buffer's input (R08, R09,
    # R11). The buffer takes the smallest larger size whose gate area brings the ratio under the limit less the margin.
    set upsized 0
    dict for {net where} [antenna_violators $report] {
        lassign $where inst_name pin ratio limit
        # The report escapes brackets, which the database names may or may not carry.
        set inst [$block findInst [string map [list "\\" ""] $inst_name]]
        if {$inst eq "NULL"} {
            set inst [$block findInst $inst_name]
        }
        if {$inst eq "NULL"} {
            puts "ECO round 2 antenna on $net at $inst_name/$pin left: no such instance in the database"
            continue
        }
        set master [[$inst getMaster] getName]
        set index [lsearch $buffer_sizes $master]
        if {$index < 0} {
            # Any other input (R12: a register's scan input at ratio 240.55, which diodes, the jump and the
            # buffer sizes left) gets a buffer of its own beside it, whose larger gate ends the long run instead.
            set sink [$inst findITerm $pin]
            set gate_area [pin_gate_area $master $pin]
            if {$sink eq "NULL" || $gate_area <= 0.0} {
                puts "ECO round 2 antenna on $net at $inst_name/$pin ($master) left: no gate area for the pin"
                continue
            }
            set target [expr {$ratio * $gate_area / ($limit * (1.0 - $::env(ANTENNA_MARGIN) / 100.0))}]
            set chosen ""
            foreach candidate $buffer_sizes {
                if {[dict get $gate_areas $candidate] >= $target} {
                    set chosen $candidate
                    break
                }
            }
            if {$chosen eq ""} {
                puts "ECO round 2 antenna on $net at $inst_name/$pin ($master) left: no buffer has gate area $target"
                continue
            }
            set old_net [$sink getNet]
            set name eco_antenna_[incr antenna_buffers]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $chosen] $name]
            set new_net [odb::dbNet_create $block ${name}_net]
            $new_net setSigType SIGNAL
            $sink disconnect
            $sink connect $new_net
            [$buffer findITerm A] connect $old_net
            [$buffer findITerm X] connect $new_net
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            puts [format "ECO round 2 antenna on %s: %s %s ahead of %s/%s (ratio %.2f, gate area %.4f -> %.4f)" \
                $net $chosen $name $inst_name $pin $ratio $gate_area [dict get $gate_areas $chosen]]
            incr upsized
            continue
        }
        set target [expr {$ratio * [dict get $gate_areas $master] / ($limit * (1.0 - $::env(ANTENNA_MARGIN) / 100.0))}]
        set chosen ""
        foreach candidate [lrange $buffer_sizes [expr {$index + 1}] end] {
            if {[dict get $gate_areas $candidate] >= $target} {
                set chosen $candidate
                break
            }
        }
        if {$chosen eq ""} {
            puts "ECO round 2 antenna on $net at $inst_name/$pin ($master) left: no buffer has gate area $target"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $chosen]
        puts [format "ECO round 2 antenna on %s: %s %s -> %s (ratio %.2f, gate area %.4f -> %.4f)" \
            $net $inst_name $master $chosen $ratio [dict get $gate_areas $master] [dict get $gate_areas $chosen]]
        incr upsized
    }
    # SPARES AFTER THE LAST BUFFER
    # A buffer of the first round or of this one that no cluster reaches gets one beside it (R12: a hold buffer at
    # 102.4 um). Clusters added at global route for a margin instead took the share from 2.7% to 3.3% (R13's first
    # try, 141 clusters at 85 um), over the statement of work's 3%.
    set new_spares [add_spare_clusters $::env(SPARE_REACH)]
    puts "ECO round 2 spare clusters added [expr {[llength $new_spares] / 9}]"
    connect_supplies
    foreach inst $new_spares {
        $inst setDoNotTouch 1
    }

    # Every net on a new, resized or moved cell, or on a pin whose net changed (pin swaps, removed delay cells), is
    # routed again.
    set changed [place_changed $masters]
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set pins [connections $inst]
        if {[lsearch -exact $changed $inst] < 0 && [dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO round 2 cells added or resized [llength $changed], buffers upsized or added for antennas $upsized, nets cleared [dict size $touched]"

    # Like the first round's full route, the incremental route may leave a few tracks of overflow, which the
    # detailed router clears; without the option any overflow stops the stage.
    global_route -end_incremental -allow_congestion -congestion_report_file [congestion_report 5_eco_round_congestion.rpt]
    detailed_route \
        -output_drc $::env(REPORT_DIR)/5_eco_drc.rpt \
        -droute_end_iter $::env(DRT_END_ITER) \
        -verbose 1
    # The antenna repair routes its nets again on the global router's grid, which keeps the overflow above, so it
    # allows congestion too; otherwise its guides are marked congested and the detailed router refuses them.
    # R34's one diode round here left u_banks/net25928 at a ratio of 261 on Metal2, which sign-off failed.
    repair_routed_antennas -allow_congestion
}

# FILL AGAIN
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose
set antennas_left [check_antennas -report_file $::env(REPORT_DIR)/5_eco_antenna.rpt]
puts "ECO antenna nets left $antennas_left"
if {$antennas_left > 0} {
    error "ECO: $antennas_left nets over the antenna rule, see 5_eco_antenna.rpt"
}
puts "ECO nets renamed [rename_instance_named_nets]"
check_spare_share eco
save_stage 5_eco
extract_saved $::env(OUT_DIR)/5_eco.odb 5_eco_after

# Nets that the extraction reads in pieces are joined by the next stage (join.tcl), which reads this extraction.
puts "ECO nets in pieces on extraction: [llength [split_nets $::env(OUT_DIR)/5_eco_after.spef]]"

lassign [clock_spread [register_arrivals]] earliest latest
puts [format "ECO after: setup %.3f ns, hold %.3f ns, capacitance pins %d, clock skew %.3f ns (latest %.3f)" \
    [worst_slack -max] [worst_slack -min] [capacitance_violations] [expr {$latest - $earliest}] $latest]
foreach {macro lead} [macro_leads] {
    puts [format "ECO after: %s lead %.3f ns" [$macro getName] $lead]
}

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(OUT_DIR)/4_place_global.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SPARE CELLS
# Gate clusters sit on a grid of 140 um, so no cell is more than 100 um from the centre of its square. Flop clusters
# stand beside the arbiter, the canceller and the register file, and at as many grid sites, spread evenly, as the
# planned share allows. The share is planned on the final cell area, which repair, the tree and hold repair make
# SPARE_AREA_GROWTH times the cell area here; the plan leaves room under the statement of work's 3% for the clusters
# that the global route stage and the ECO add. Flops are placed here, before the scan chains, since a flop taken out
# later would leave the chains unbalanced.
set spare_gates {sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21o_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_antennanp sg13g2_antennanp}
set spare_pitch 140.0
set spare_reach 100.0
set clock_net [[$block findBTerm clk] getNet]
set spare_insts {}
set spare_flops {}

proc add_cell {master_name name x y} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc tie_inputs {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            $iterm connect $net
        }
    }
}

proc square_of {x y} {
    global origin_x origin_y spare_pitch
    return [list [expr {int(($x - $origin_x) / $spare_pitch)}] [expr {int(($y - $origin_y) / $spare_pitch)}]]
}

proc add_gate_cluster {name x y} {
    global block spare_gates spare_insts spare_sites
    set tie [add_cell sg13g2_tielo ${name}_tie $x $y]
    set net [odb::dbNet_create $block ${name}_lo]
    [$tie findITerm L_LO] connect $net
    lappend spare_insts $tie
    set index 0
    foreach master $spare_gates {
        set inst [add_cell $master ${name}_[incr index] $x $y]
        tie_inputs $inst $net
        lappend spare_insts $inst
    }
    dict lappend spare_sites [square_of $x $y] [list $x $y]
}

proc add_flop_cluster {name x y} {
    global block clock_net spare_insts spare_flops
    set flop [add_cell sg13g2_sdfrbp_1 ${name}_flop $x $y]
    set low [add_cell sg13g2_tielo ${name}_tie_lo $x $y]
    set high [add_cell sg13g2_tiehi ${name}_tie_hi $x $y]
    set low_net [odb::dbNet_create $block ${name}_lo]
    set high_net [odb::dbNet_create $block ${name}_hi]
    [$low findITerm L_LO] connect $low_net
    [$high findITerm L_HI] connect $high_net
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm RESET_B] connect $high_net
    tie_inputs $flop $low_net
    lappend spare_insts $low $high
    lappend spare_flops $flop
}

# Cells by square of the grid.
set core [$block getCoreArea]
set origin_x [expr {[$core xMin] / double($dbu)}]
set origin_y [expr {[$core yMin] / double($dbu)}]
set cell_area 0.0
set squares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set key [list [expr {int(($x - $origin_x) / $spare_pitch)}] [expr {int(($y - $origin_y) / $spare_pitch)}]]
    dict lappend squares $key [list $x $y]
}

# Each occupied square gets a cluster at its centre, or at the mean of its cells where the centre is blocked.
set keep_outs {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
        lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc is_blocked {x y} {
    global keep_outs dbu
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    foreach box $keep_outs {
        lassign $box x1 y1 x2 y2
        if {$px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
            return 1
        }
    }
    return 0
}

set cluster 0
set spare_sites {}
set flop_sites {}
foreach key [lsort -dictionary [dict keys $squares]] {
    lassign $key i j
    set x [expr {$origin_x + ($i + 0.5) * $spare_pitch}]
    set y [expr {$origin_y + ($j + 0.5) * $spare_pitch}]
    if {[is_blocked $x $y]} {
        set points [dict get $squares $key]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    }
    add_gate_cluster spare_gate_[incr cluster] $x $y
    lappend flop_sites [list $cluster $x $y]
}

# Flop and gate clusters beside the logic that stepping B changes.
foreach pattern $::env(SPARE_NEAR) {
    set points {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
            lassign [$inst getLocation] x y
            lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    if {![llength $points]} {
        error "no placed cell matches $pattern for its spare cluster"
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    add_gate_cluster spare_gate_[incr cluster] $x $y
    add_flop_cluster spare_flop_$cluster $x $y
    # A term that stepping B adds may fan out to all eight banks: two buffers of four times the drive stand beside the
    # logic that it changes (R08B: the priority term through the smallest a21o took 1.3 ns into eight loads).
    foreach index {1 2} {
        set inst [add_cell sg13g2_buf_4 spare_gate_${cluster}_[expr {8 + $index}] $x $y]
        tie_inputs $inst [$block findNet spare_gate_${cluster}_lo]
        lappend spare_insts $inst
    }
}

# Any cell still beyond reach gets a cluster of its own.
proc is_covered {x y} {
    global spare_sites spare_reach
    lassign [square_of $x $y] i j
    foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
            set key [list [expr {$i + $di}] [expr {$j + $dj}]]
            if {![dict exists $spare_sites $key]} {
                continue
            }
            foreach site [dict get $spare_sites $key] {
                if {hypot($x - [lindex $site 0], $y - [lindex $site 1]) <= $spare_reach} {
                    return 1
                }
            }
        }
    }
    return 0
}

foreach key [dict keys $squares] {
    foreach point [dict get $squares $key] {
        if {![is_covered {*}$point]} {
            add_gate_cluster spare_gate_[incr cluster] {*}$point
        }
    }
}

proc area_of {insts} {
    global dbu
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

# Flops at grid sites, taken at even steps through the sites in grid order, within the planned spare area.
set final_area [expr {$::env(SPARE_AREA_GROWTH) * $cell_area}]
set planned [expr {$::env(SPARE_SHARE_PLAN) / (100.0 - $::env(SPARE_SHARE_PLAN)) * $final_area}]
set flop_area 0.0
foreach master_name {sg13g2_sdfrbp_1 sg13g2_tielo sg13g2_tiehi} {
    set master [[ord::get_db] findMaster $master_name]
    set flop_area [expr {$flop_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set sites [llength $flop_sites]
set room [expr {$planned - [area_of [concat $spare_insts $spare_flops]]}]
set taken [expr {max(0, min($sites, int(floor($room / $flop_area))))}]
set index 0
foreach site $flop_sites {
    lassign $site number x y
    if {($index + 1) * $taken / $sites > $index * $taken / $sites} {
        add_flop_cluster spare_flop_$number $x $y
    }
    incr index
}

set spare_area [area_of [concat $spare_insts $spare_flops]]
connect_supplies
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
set projected [expr {100.0 * $spare_area / ($spare_area + $final_area)}]
puts [format "SPARES gate_clusters %d flops %d (%d of %d grid sites) area_um2 %.0f share_pct %.2f projected_final_pct %.2f" \
    $cluster [llength $spare_flops] $taken $sites $spare_area [expr {100.0 * $spare_area / $cell_area}] $projected]
# A plan outside the range stops here, before the tree and the routes are built on it.
if {$projected < $::env(SPARE_SHARE_MIN) || $projected > $::env(SPARE_SHARE_MAX)} {
    error [format "spares: projected spare share %.2f%% outside %s to %s%%" $projected $::env(SPARE_SHARE_MIN) $::env(SPARE_SHARE_MAX)]
}
save_stage 4_spares

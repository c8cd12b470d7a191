# SPARE CLUSTERS WHERE NONE REACHES
# Each cell (fill left out, as in the spare check) that no gate cluster reaches within the given distance gets a cluster of the placement's kind at its own
# place, and the cells after it count from there. Returns the new cells (a tie cell and eight gates a cluster),
# placed but not legalized and not yet kept from repair; with apply 0 it adds nothing and returns the cells that
# would get a cluster.
proc add_spare_clusters {reach {apply 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set spare_gates {sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21o_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_antennanp sg13g2_antennanp}
    set last_cluster 0
    set others {}
    set clusters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[regexp {^spare_gate_(\d+)_} [$inst getName] -> number]} {
            dict lappend clusters $number [list $x $y]
            set last_cluster [expr {max($last_cluster, $number)}]
        } elseif {![string match spare_* [$inst getName]]} {
            lappend others [list $x $y]
        }
    }
    set bins {}
    dict for {number points} $clusters {
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        dict lappend bins [spare_bin $x $y $reach] [list $x $y]
    }
    set new_spares {}
    foreach point $others {
        lassign $point x y
        if {[spare_covered $bins $x $y $reach]} {
            continue
        }
        if {!$apply} {
            lappend new_spares $point
            continue
        }
        set name spare_gate_[incr last_cluster]
        set tie [spare_cell $block $dbu sg13g2_tielo ${name}_tie $x $y]
        set net [odb::dbNet_create $block ${name}_lo]
        [$tie findITerm L_LO] connect $net
        lappend new_spares $tie
        set index 0
        foreach master $spare_gates {
            set inst [spare_cell $block $dbu $master ${name}_[incr index] $x $y]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                    $iterm connect $net
                }
            }
            lappend new_spares $inst
        }
        dict lappend bins [spare_bin $x $y $reach] [list $x $y]
    }
    return $new_spares
}

proc spare_cell {block dbu master_name name x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc spare_bin {x y reach} {
    return [list [expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]]
}

proc spare_covered {bins x y reach} {
    lassign [spare_bin $x $y $reach] i j
    foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
            set key [list [expr {$i + $di}] [expr {$j + $dj}]]
            if {![dict exists $bins $key]} {
                continue
            }
            foreach centre [dict get $bins $key] {
                if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) <= $reach} {
                    return 1
                }
            }
        }
    }
    return 0
}

# SPARE SHARE
# The spares' area over the cell area, fill and decap left out of both, as the spare check counts them. Each stage
# that adds clusters ends with it and stops where the share has left the statement of work's range.
proc check_spare_share {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cell_area 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^spare_(gate|flop)_\d+_} [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
        }
    }
    set share [expr {100.0 * $spare_area / $cell_area}]
    puts [format "SPARES %s spare_area_um2 %.0f cell_area_um2 %.0f share_pct %.2f" $stage $spare_area $cell_area $share]
    if {$share < $::env(SPARE_SHARE_MIN) || $share > $::env(SPARE_SHARE_MAX)} {
        error [format "%s: spare share %.2f%% outside %s to %s%%" $stage $share $::env(SPARE_SHARE_MIN) $::env(SPARE_SHARE_MAX)]
    }
    return $share
}

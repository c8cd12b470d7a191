set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach $::env(SPARE_REACH)
set failures {}

# AREAS AND CLUSTERS
# Fill is left out of the cell area. A gate cluster sits at the mean of its cells once they are legalized.
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
set spare_flops 0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name [$inst getName]
    if {[regexp {^spare_(gate|flop)_(\d+)_} $name -> kind number]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_cells
        if {$kind eq "gate"} {
            dict lappend clusters $number [list $x $y]
        } elseif {[string match *_flop $name]} {
            incr spare_flops
        }
    } else {
        lappend others [list $name $x $y]
    }
}
if {![info exists clusters]} {
    puts "SPARES FAIL no spare gate clusters in $::env(CHECK_DB)"
    exit 1
}

# DISTANCE TO THE NEAREST CLUSTER
# Clusters are binned in squares of the reach, so each cell looks at nine squares only.
set centres {}
dict for {number points} $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    dict lappend bins [list [expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]] [list $x $y]
}
set beyond 0
set farthest 0.0
foreach entry $others {
    lassign $entry name x y
    set i [expr {int(floor($x / $reach))}]
    set j [expr {int(floor($y / $reach))}]
    set nearest 1e9
    foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
            set key [list [expr {$i + $di}] [expr {$j + $dj}]]
            if {![dict exists $bins $key]} {
                continue
            }
            foreach centre [dict get $bins $key] {
                set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
            }
        }
    }
    if {$nearest > $reach} {
        incr beyond
        if {$beyond <= 10} {
            puts [format "  %s at (%.1f, %.1f) is %s from the nearest cluster" $name $x $y \
                [expr {$nearest > 1e8 ? "more than [expr {2 * $reach}] um" : [format "%.1f um" $nearest]}]]
        }
    }
    if {$nearest < 1e8} {
        set farthest [expr {max($farthest, $nearest)}]
    }
}

set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "SPARES clusters %d spare_cells %d spare_flops %d spare_area_um2 %.0f cell_area_um2 %.0f share_pct %.2f cells_beyond_%dum %d farthest_um %.1f" \
    [dict size $clusters] $spare_cells $spare_flops $spare_area $cell_area $share $reach $beyond $farthest]
if {$share < $::env(SPARE_SHARE_MIN) || $share > $::env(SPARE_SHARE_MAX)} {
    lappend failures [format "spare share %.2f%% outside %s to %s%%" $share $::env(SPARE_SHARE_MIN) $::env(SPARE_SHARE_MAX)]
}
if {$beyond} {
    lappend failures "$beyond cells lie more than $reach um from a gate cluster"
}
if {!$spare_flops} {
    lappend failures "no spare flops"
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "SPARES FAIL $failure"
    }
    exit 1
}
puts "SPARES PASS"

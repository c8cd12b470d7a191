set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_cell RM_IHPSG13_1P_1024x64_c2_bm_bist
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$macro_cell.lef
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo $::env(MACRO_HALO)
set misses 0

proc result {ok name figure target} {
    global misses
    puts [format "%-4s %-30s %-24s %s" [expr {$ok ? "ok" : "MISS"}] $name $figure $target]
    if {!$ok} {
        incr misses
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# UTILIZATION AT THE FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
}
set core [$floorplan getCoreArea]
set utilization [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
result [expr {abs($utilization - $::env(UTILIZATION)) <= 0.01}] utilization_at_floorplan [format %.3f $utilization] "$::env(UTILIZATION) +- 0.01"
set floorplan_core [corners $core]

# OUTLINE
set core [$block getCoreArea]
set ratio [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($ratio - 3.0) <= 0.03}] outline_ratio [format "%.3f (%.1f x %.1f um)" $ratio [um [$core dx]] [um [$core dy]]] "3.000 +- 0.03"
result [expr {[corners $core] eq $floorplan_core}] outline_kept [expr {[corners $core] eq $floorplan_core ? "same" : "changed"}] "same core as the floorplan"
lassign [corners $core] core_x1 core_y1 core_x2 core_y2

# MACRO ROWS AND ORIENTATIONS
# bank {block column row orientation}
set plan {
    res0 {west outer north R0} res1 {west inner north R0}
    raw0 {west outer middle R0} raw1 {west inner middle R0}
    res2 {west outer south MX} res3 {west inner south MX}
    res4 {east inner north R0} res5 {east outer north R0}
    raw2 {east inner middle R0} raw3 {east outer middle R0}
    res6 {east inner south MX} res7 {east outer south MX}
}
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_banks[./]u_((?:res|raw)\d)[./]u_sram[./]u_macro$} [$inst getName] -> bank]} {
        dict set found $bank $inst
    }
}
result [expr {[dict size $found] == 12}] bank_macros [dict size $found] 12
set slack [expr {round(0.5 * $dbu)}]
dict for {bank inst} $found {
    lassign [dict get $plan $bank] side column row orientation
    set box [$inst getBBox]
    lassign [corners $box] x1 y1 x2 y2
    dict lappend rows $row $y1
    dict lappend columns $side.$column $x1
    set placed_row [expr {$y2 == $core_y2 ? "north" : ($y1 == $core_y1 ? "south" : "middle")}]
    set ok [expr {[$inst getOrient] eq $orientation && $placed_row eq $row}]
    if {$column eq "outer"} {
        set ok [expr {$ok && ($side eq "west" ? $x1 == $core_x1 : $core_x2 - $x2 < $slack)}]
    }
    result $ok macro_$bank "[$inst getOrient] $placed_row" "$orientation $row $side $column"
}
foreach key [concat [dict keys $rows] [dict keys $columns]] {
    set values [expr {[dict exists $rows $key] ? [dict get $rows $key] : [dict get $columns $key]}]
    result [expr {[llength [lsort -unique $values]] == 1}] aligned_$key [llength [lsort -unique $values]] "one position"
}
set west_gap [um [expr {[lindex [dict get $columns west.inner] 0] - [lindex [dict get $columns west.outer] 0]}]]
set east_gap [um [expr {[lindex [dict get $columns east.outer] 0] - [lindex [dict get $columns east.inner] 0]}]]
set macro_width [um [[[dict get $found res0] getMaster] getWidth]]
set macro_height [um [[[dict get $found res0] getMaster] getHeight]]
foreach {name gap} [list west $west_gap east $east_gap] {
    set column_gap [expr {$gap - $macro_width}]
    result [expr {$column_gap >= 40.0 && $column_gap <= 41.0}] column_gap_$name [format "%.2f um" $column_gap] "40 um"
}
set north_y [um [lindex [dict get $rows north] 0]]
set middle_y [um [lindex [dict get $rows middle] 0]]
set south_y [um [lindex [dict get $rows south] 0]]
set channel_n [expr {$north_y - $middle_y - $macro_height}]
set channel_s [expr {$middle_y - $south_y - $macro_height}]
result [expr {$channel_n <= 200.5 && $channel_s >= $channel_n}] channels [format "N %.1f S %.1f um" $channel_n $channel_s] "N up to 200, S not below N"

# KEEP-OUTS
set keep_outs {}
dict for {bank inst} $found {
    lassign [corners [$inst getBBox]] x1 y1 x2 y2
    set margin [expr {round($halo * $dbu) - 1}]
    lappend keep_outs [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
set rows_inside 0
foreach row [$block getRows] {
    foreach keep_out $keep_outs {
        if {[overlaps [corners [$row getBBox]] $keep_out]} {
            incr rows_inside
        }
    }
}
result [expr {$rows_inside == 0}] rows_in_macro_halo $rows_inside "0 (halo $halo um)"
set blockages [lmap blockage [$block getBlockages] {corners [$blockage getBBox]}]
set gaps_blocked 0
foreach side {west east} {
    set gap_x1 [expr {[lindex [dict get $columns $side.[expr {$side eq "west" ? "outer" : "inner"}]] 0] + round($macro_width * $dbu)}]
    set gap_x2 [lindex [dict get $columns $side.[expr {$side eq "west" ? "inner" : "outer"}]] 0]
    foreach row {north middle south} {
        set y [lindex [dict get $rows $row] 0]
        set middle [list [expr {($gap_x1 + $gap_x2) / 2}] [expr {$y + round($macro_height * $dbu / 2)}]]
        foreach blockage $blockages {
            lassign $blockage x1 y1 x2 y2
            if {[lindex $middle 0] > $x1 && [lindex $middle 0] < $x2 && [lindex $middle 1] > $y1 && [lindex $middle 1] < $y2} {
                incr gaps_blocked
                break
            }
        }
    }
}
result [expr {$gaps_blocked == 6}] column_gaps_blocked $gaps_blocked 6
# Global placement may leave a few cells over a keep-out edge, legalization none.
set row_origins {}
foreach row [$block getRows] {
    dict set row_origins [lindex [$row getOrigin] 1] 1
}
set intruders 0
set cells 0
set off_rows 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    incr cells
    if {![dict exists $row_origins [lindex [$inst getLocation] 1]]} {
        incr off_rows
    }
    set box [corners [$inst getBBox]]
    foreach keep_out [concat $keep_outs $blockages] {
        if {[overlaps $box $keep_out]} {
            incr intruders
            break
        }
    }
}
if {$off_rows} {
    result [expr {$intruders <= $cells / 50}] cells_in_keep_outs "$intruders of $cells" "at most 2% before legalization"
} else {
    result [expr {$intruders == 0}] cells_in_keep_outs "$intruders of $cells" "none once legalized"
}

# PINS
set logic_x1 [expr {[lindex [dict get $columns west.inner] 0] + round($macro_width * $dbu)}]
set logic_x2 [lindex [dict get $columns east.inner] 0]
set channel_y1 [expr {[lindex [dict get $rows south] 0] + round($macro_height * $dbu)}]
set channel_y2 [lindex [dict get $rows middle] 0]
set die [$block getDieArea]
set sides {
    smp_* {west channel_s}
    rpt_* {east channel_s}
    soft_* {north logic}
    renc_* {north logic}
    apb_* {south logic}
    {clk pclk rst_n presetn test_mode scan_en scan_in* scan_out*} {south logic}
}
set top_layer [lindex [split $::env(ROUTING_LAYERS) -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_pins 0
dict for {patterns placement} $sides {
    lassign $placement side span
    set total 0
    set wrong 0
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$term getName]
        if {![llength [lmap pattern $patterns {if {[string match $pattern $name]} {set pattern} else continue}]]} {
            continue
        }
        incr total
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    incr high_pins
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set on_side [switch $side {
                    west {expr {[$box xMin] == [$die xMin]}}
                    east {expr {[$box xMax] == [$die xMax]}}
                    north {expr {[$box yMax] == [$die yMax]}}
                    south {expr {[$box yMin] == [$die yMin]}}
                }]
                set in_span [expr {$span eq "logic" ? ($x >= $logic_x1 && $x <= $logic_x2) : ($y >= $channel_y1 && $y <= $channel_y2)}]
                if {!$on_side || !$in_span} {
                    incr wrong
                }
            }
        }
    }
    result [expr {$total > 0 && $wrong == 0}] "pins [lindex $patterns 0]" "$wrong of $total astray" "$side edge, $span"
}

# ROUTING LAYERS
result [expr {[lindex [split $::env(ROUTING_LAYERS) -] 1] eq "Metal5"}] routing_layer_setting $::env(ROUTING_LAYERS) "signals up to Metal5"
result [expr {$high_pins == 0}] signal_pins_above_top $high_pins "0 above $top_layer"
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
            && [[$decoder getLayer] getRoutingLevel] > $top_level} {
            incr high_wires
        }
    }
}
result [expr {$high_wires == 0}] signal_wires_above_top $high_wires "0 above $top_layer"
set topmetal2 0
set supply_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                incr topmetal2
            }
        }
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend supply_pins [[$box getTechLayer] getName]
            }
        }
    }
}
result [expr {$topmetal2 == 0}] grid_on_topmetal2 $topmetal2 0
result [expr {[lsort -unique $supply_pins] eq "TopMetal1"}] supply_pin_layers [lsort -unique $supply_pins] TopMetal1

# SCAN CHAINS
# Each chain is walked from scan_in to scan_out, through buffers and delay cells, one scan input at a time.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 40 && $iterm ne "NULL"} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set iterm [$cell findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$cell findITerm A]
        }
    }
    return ""
}

proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match {sg13g2_buf*} $master] || [string match {sg13g2_dlygate*} $master]}]
}

# Next scan flop or the scan_out port reached from a net through repeaters.
proc next_stage {net chain} {
    set nets [list $net]
    for {set depth 0} {$depth < 20 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach term [$net getBTerms] {
                if {[$term getName] eq "scan_out\[$chain\]"} {
                    return [list port $term]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                    return [list flop [$iterm getInst]]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [is_repeater $inst]} {
                    set output [$inst findITerm X]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set claimed $::env(SCAN_CHAINS)
set lengths {}
set ended 0
set mixed 0
set bad_ends {}
set domains {}
for {set chain 0} {$chain < $claimed} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length 0
    set clocks {}
    set last NULL
    while {$net ne "NULL" && $length <= $scan_flops} {
        set step [next_stage $net $chain]
        if {![llength $step]} {
            break
        }
        lassign $step kind object
        if {$kind eq "port"} {
            incr ended
            break
        }
        incr length
        set last $object
        dict set clocks [clock_port $object] 1
        set net [[$object findITerm Q] getNet]
    }
    lappend lengths $length
    lappend domains [join [dict keys $clocks] +]
    if {[dict size $clocks] != 1} {
        incr mixed
    }
    if {$last ne "NULL"} {
        foreach pattern $::env(SCAN_SYNC_FIRST) {
            if {[string match $pattern [$last getName]]} {
                lappend bad_ends [$last getName]
            }
        }
    }
}
set core_lengths [lrange $lengths 0 end-1]
set expected_domains [concat [lrepeat [expr {$claimed - 1}] clk] pclk]
result [expr {$ended == $claimed}] scan_chains "$ended of $claimed end at scan_out" "$claimed chains"
result [expr {[tcl::mathop::+ {*}$lengths] == $scan_flops}] scan_coverage "[tcl::mathop::+ {*}$lengths] of $scan_flops" "every scan flop, spares too"
result [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] scan_balance $lengths "clk chains within 1"
result [expr {$domains eq $expected_domains}] scan_clocks $domains "0 to 6 on clk, 7 on pclk"
result [expr {![llength $bad_ends]}] scan_ends "[llength $bad_ends] on a first stage" "none on a synchronizer's first stage"

if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"

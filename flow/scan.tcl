source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(OUT_DIR)/4_spares.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK OF EACH SCAN FLOP
# Walk back from the clock pin through clock gates and buffers to the port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk pclk}} {
        error "scan flop [$inst getName] is clocked from '$port', not from clk or pclk"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ORDER BY PLACEMENT
# Flops are read in columns, upward in one and downward in the next. Tcl sorts are stable, so the column sort keeps the order within each column.
set column $::env(SCAN_COLUMN)
proc serpentine {entries {descending 0}} {
    global column
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set index [expr {int($x / $column)}]
        set key [expr {$index % 2 ? -$y : $y}]
        lappend keyed [list [expr {$descending ? -$index : $index}] $key $inst]
    }
    set sorted [lsort -real -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap entry $sorted {lindex $entry 2}]
}

# No chain link may cross a macro row, where Metal1 to Metal4 are blocked: a column that ran from channel S to channel N would cross the middle row. The order is a path through regions that touch: west channel N, the north half of the logic block, east channel N, then back through east channel S, the south half of the logic block and west channel S.
set middle_low 1e9
set middle_high -1e9
set centre_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2.0 / $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] / double($dbu) < $centre_x} {
        lappend west_sides [expr {[$box xMax] / double($dbu)}]
    } else {
        lappend east_sides [expr {[$box xMin] / double($dbu)}]
    }
}
if {![info exists west_sides] || ![info exists east_sides]} {
    error "the west and east macro blocks were not found"
}
set west_edge [tcl::mathfunc::max {*}$west_sides]
set east_edge [tcl::mathfunc::min {*}$east_sides]
set middle_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2.0 / $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] / double($dbu) < $middle_y && [$box yMax] / double($dbu) > $middle_y} {
        set middle_low [expr {min($middle_low, [$box yMin] / double($dbu))}]
        set middle_high [expr {max($middle_high, [$box yMax] / double($dbu))}]
    }
}
if {$middle_low > $middle_high} {
    error "the middle macro row was not found"
}
set split_y [expr {($middle_low + $middle_high) / 2.0}]
puts [format "SCAN regions: west block to %.1f, east block from %.1f, middle row %.1f to %.1f" $west_edge $east_edge $middle_low $middle_high]

proc region_order {entries} {
    global west_edge east_edge split_y
    foreach region {wn cn en es cs ws} {
        set members($region) {}
    }
    foreach entry $entries {
        lassign $entry inst x y
        set side [expr {$x <= $west_edge ? "w" : ($x >= $east_edge ? "e" : "c")}]
        set half [expr {$y >= $split_y ? "n" : "s"}]
        lappend members($side$half) $entry
    }
    set order {}
    foreach {region descending} {wn 0 cn 0 en 0 es 1 cs 1 ws 1} {
        lappend order {*}[serpentine $members($region) $descending]
    }
    return $order
}

set core_order [region_order [dict get $flops clk]]
set apb_order [region_order [dict get $flops pclk]]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set total [llength $core_order]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [lrange $core_order $first $last]
}
lappend chains $apb_order

# CHAIN ENDS
# A chain that ends on a synchronizer's first stage would feed scan_out from it, which the crossing check refuses, so that flop changes place with an earlier one.
proc is_first_stage {inst} {
    foreach pattern $::env(SCAN_SYNC_FIRST) {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

set ordered {}
foreach chain $chains {
    set end [expr {[llength $chain] - 1}]
    for {set index $end} {$index >= 0 && [is_first_stage [lindex $chain $index]]} {incr index -1} {}
    if {$index < 0} {
        error "every flop of a chain is a synchronizer's first stage"
    }
    if {$index != $end} {
        set swap [lindex $chain $index]
        lset chain $index [lindex $chain $end]
        lset chain $end $swap
    }
    lappend ordered $chain
}

# STITCH
proc port_net {name} {
    global block
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        error "port $name has no net"
    }
    return $net
}

# The input port may reach the chain through its port buffer, while the RTL's constant behind scan_out is cut off.
proc scan_source_net {name} {
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

proc scan_sink_iterm {name} {
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
                return [$inst findITerm A]
            }
            $iterm disconnect
        }
    }
    return ""
}

set scan_enable_net NULL
set index 0
set lengths {}
foreach chain $ordered {
    set source [scan_source_net "scan_in\[$index\]"]
    set previous_enable NULL
    foreach inst $chain {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $source
        set enable [$inst findITerm SCE]
        set enable_net [$enable getNet]
        if {$enable_net eq "NULL" || [$enable_net getSigType] ne "SIGNAL" || [string match spare* [$enable_net getName]]} {
            # Spare flops come with a tied scan enable and take the one of the flop before them.
            if {$previous_enable eq "NULL"} {
                set previous_enable [scan_source_net scan_en]
            }
            $enable disconnect
            $enable connect $previous_enable
        } else {
            set previous_enable $enable_net
        }
        set output [[$inst findITerm Q] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm Q] connect $output
        }
        set source $output
    }
    set sink [scan_sink_iterm "scan_out\[$index\]"]
    if {$sink eq ""} {
        set term [$block findBTerm "scan_out\[$index\]"]
        $term connect $source
    } else {
        $sink disconnect
        $sink connect $source
    }
    lappend lengths [llength $chain]
    incr index
}

# Buffers and tie cells that only carried the RTL's constant to scan_out go.
proc unloaded_cells {} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || ![string match {sg13g2_tie*} $master] && ![string match {sg13g2_buf*} $master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
                lappend found $inst
            }
        }
    }
    return $found
}

set removed 0
while {[llength [set dead [unloaded_cells]]]} {
    foreach inst $dead {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}

puts "SCAN chains [llength $ordered] lengths $lengths removed_cells $removed"
save_stage 4_scan

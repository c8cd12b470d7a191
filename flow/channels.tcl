# CHANNEL MOUTHS
# Metal1 to Metal4 are blocked over the macros and Metal5 runs east to west, so no wire may cross a macro row north to south. A net's Steiner tree knows nothing of that: a net from the logic block to channel N and channel S gets a trunk across the middle row, and the repair buffers along that trunk end up on both sides of the row with a wire between them that can only detour. Such nets get a buffer at the mouth of each channel whose pins they reach from elsewhere, so that every wire runs along one channel or inside the logic block.

# Regions: w and e are the macro blocks, c the logic block between them; n and s the halves above and below the middle row's centre.
proc channel_geometry {} {
    global channel_west channel_east channel_split channel_mouth_y
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
    set west {}
    set east {}
    set middle {}
    set rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] / double($dbu)}]
        set x2 [expr {[$box xMax] / double($dbu)}]
        set y1 [expr {[$box yMin] / double($dbu)}]
        set y2 [expr {[$box yMax] / double($dbu)}]
        if {$x2 < $centre_x} {
            lappend west $x2
        } else {
            lappend east $x1
        }
        if {$y1 < $centre_y && $y2 > $centre_y} {
            lappend middle $y1 $y2
        }
        lappend rows $y1 $y2
    }
    if {![llength $west] || ![llength $east] || ![llength $middle]} {
        error "the macro blocks and the middle row were not found"
    }
    set channel_west [tcl::mathfunc::max {*}$west]
    set channel_east [tcl::mathfunc::min {*}$east]
    set middle_low [tcl::mathfunc::min {*}$middle]
    set middle_high [tcl::mathfunc::max {*}$middle]
    set channel_split [expr {($middle_low + $middle_high) / 2.0}]
    # Each channel's mouth is at the middle of the gap between the middle row and the next row out.
    set above {}
    set below {}
    foreach y [lsort -real -unique $rows] {
        if {$y > $middle_high} {
            lappend above $y
        } elseif {$y < $middle_low} {
            lappend below $y
        }
    }
    set north_low [expr {[llength $above] ? [tcl::mathfunc::min {*}$above] : [$core yMax] / double($dbu)}]
    set south_high [expr {[llength $below] ? [tcl::mathfunc::max {*}$below] : [$core yMin] / double($dbu)}]
    set channel_mouth_y [dict create n [expr {($middle_high + $north_low) / 2.0}] s [expr {($south_high + $middle_low) / 2.0}]]
}

proc channel_region {x y} {
    global channel_west channel_east channel_split
    set side [expr {$x <= $channel_west ? "w" : ($x >= $channel_east ? "e" : "c")}]
    if {$side eq "c"} {
        return c
    }
    return $side[expr {$y >= $channel_split ? "n" : "s"}]
}

proc iterm_region {iterm} {
    set dbu [[ord::get_db_block] getDefUnits]
    set box [$iterm getBBox]
    return [channel_region [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc bterm_region {bterm} {
    set dbu [[ord::get_db_block] getDefUnits]
    set box [$bterm getBBox]
    return [channel_region [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A net's driver region and its loads by region, or an empty list for nets that are left alone.
proc net_regions {net} {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
        return {}
    }
    set driver ""
    set loads [dict create]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [bterm_region $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                return {}
            }
            set driver [iterm_region $iterm]
        } elseif {[[$iterm getMTerm] getName] in {CLK GATE A_CLK}} {
            # Clock nets are still signal nets before the tree, which builds them itself.
            return {}
        } elseif {[$iterm isInputSignal]} {
            dict lappend loads [iterm_region $iterm] $iterm
        }
    }
    if {$driver eq ""} {
        return {}
    }
    return [list $driver $loads]
}

# A net crosses when it has pins in both halves of one macro block: its only wire between them runs over the middle row.
proc net_crosses {driver loads} {
    set regions [concat [list $driver] [dict keys $loads]]
    foreach side {w e} {
        if {"${side}n" in $regions && "${side}s" in $regions} {
            return 1
        }
    }
    return 0
}

proc count_crossing_nets {} {
    channel_geometry
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set regions [net_regions $net]
        if {[llength $regions] && [net_crosses {*}$regions]} {
            incr count
        }
    }
    return $count
}

# Each channel's loads of a crossing net, apart from those in the driver's own channel, go behind a buffer at that channel's mouth.
proc split_channel_nets {buffer_cell} {
    global channel_west channel_east channel_mouth_y
    channel_geometry
    set block [ord::get_db_block]
    set work {}
    foreach net [$block getNets] {
        set regions [net_regions $net]
        if {[llength $regions] && [net_crosses {*}$regions]} {
            lappend work $net $regions
        }
    }
    set added 0
    foreach {net regions} $work {
        lassign $regions driver loads
        dict for {region iterms} $loads {
            if {$region eq "c" || $region eq $driver} {
                continue
            }
            set x [expr {[string index $region 0] eq "w" ? $channel_west + $::env(MACRO_HALO) + 5.0 : $channel_east - $::env(MACRO_HALO) - 5.0}]
            set y [dict get $channel_mouth_y [string index $region 1]]
            set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
            # Left free for repair, which cannot buffer a net that has a do-not-touch load (RSZ-3006); a buffer that repair removes is put back by the next split.
            insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
                -buffer_name channel_mouth -net_name channel_mouth
            incr added
        }
    }
    return [list [expr {[llength $work] / 2}] $added]
}

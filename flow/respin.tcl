set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

# SCRATCH ROUTE
# The router moves any regular wire that it meets, FIXED or not, so the nets to be routed get a session of their own.
# It reads the patched DEF (from the .odb it crashes) and turns every other net into a special net whose wires are
# special boxes, which the router only avoids. The new wires go back to the main session as records of their paths.
if {[info exists ::env(RESPIN_ROUTE)]} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/$macro_cell.lef
    read_def $::env(RESPIN_ROUTE)
    set block [ord::get_db_block]
    set_flow_routing_layers

    # A segment's box comes from the database's own shape of it, so widths, extensions and rules are as loaded.
    proc hold_net {net} {
        set wire [$net getWire]
        set swire [odb::dbSWire_create $net ROUTED]
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set points 0
        while {[set op [$decoder next]] != 12} {
            switch $op {
                0 - 1 - 3 {
                    set points 0
                }
                2 {
                    set points 1
                    set point [$wire getCoord [$decoder getJunctionValue]]
                    set x [$point getX]
                    set y [$point getY]
                }
                4 - 5 {
                    lassign [$decoder getPoint] x y
                    if {[incr points] > 1} {
                        set shape [$wire getShape [$decoder getJunctionId]]
                        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                    }
                }
                6 {
                    odb::dbSBox_create $swire [$decoder getVia] $x $y NONE
                }
                7 {
                    odb::dbSBox_create $swire [$decoder getTechVia] $x $y NONE
                }
                8 {
                    set index [$decoder getJunctionId]
                    set delta {}
                    for {set offset 0} {$offset < 4} {incr offset} {
                        lappend delta [$wire getData [expr {$index + $offset}]]
                    }
                    lassign $delta x1 y1 x2 y2
                    odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
                }
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
    }

    set file [open $::env(RESPIN_NETS)]
    set routed {}
    foreach name [split [string trim [read $file]] \n] {
        dict set routed $name 1
    }
    close $file
    set held 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            hold_net $net
            incr held
        } else {
            $net setSpecial
        }
    }
    puts "RESPIN scratch route: [dict size $routed] nets to route, $held held as special wires"

    # The held wires already take most of Metal4 and Metal5 in the route's capacity, so the scratch route has its
    # own adjustments; with the flow's, the patch's long nets went onto Metal2 and Metal3 (R11B-H: 572 um of
    # 26,000 um on Metal4, priority path -0.246 ns).
    foreach {layer adjustment} $::env(RESPIN_GRT_ADJUSTMENT) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion -congestion_report_file [congestion_report [file tail $::env(RESPIN_CONGESTION)]]
    # A long run into a gate that breaks the antenna rule takes a jump to the next layer in its guides, which adds
    # no cell (R12's held trial: u_banks/net19237 kept its violation with two spare diodes at the pin).
    repair_antennas sg13g2_antennanp -jumper_only -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    # Passes past the first few only shuffle the last violations against wires that may not move (R11B-H: 23 or 24
    # from pass 4 to 39); the release rounds answer those instead.
    detailed_route \
        -output_drc $::env(REPORT_DIR)/6_respin_drc.rpt \
        -droute_end_iter $::env(RESPIN_DRT_END_ITER) \
        -verbose 1

    # Paths as the decoder gives them, with junctions by their index in the wire.
    set file [open $::env(RESPIN_WIRES) w]
    foreach name [dict keys $routed] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name is not in the scratch DEF"
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            puts $file [list $name {}]
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set records {}
        while {[set op [$decoder next]] != 12} {
            switch $op {
                0 - 1 - 2 - 3 {
                    set record [list [lindex {path short junction vwire} $op] [$decoder getWireType]]
                    if {$op == 0} {
                        lappend record [[$decoder getLayer] getName]
                    } elseif {$op == 2} {
                        lappend record [$decoder getJunctionValue]
                    } else {
                        lappend record [$decoder getJunctionValue] [[$decoder getLayer] getName]
                    }
                    if {[$decoder peek] == 11} {
                        $decoder next
                        set rule [$decoder getRule]
                        lappend record [list [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
                    }
                    lappend records $record
                }
                4 {
                    lappend records [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
                }
                5 {
                    lappend records [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
                }
                6 {
                    lappend records [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
                }
                7 {
                    lappend records [list techvia [$decoder getJunctionId] [[$decoder getTechVia] getName]]
                }
                8 {
                    set index [$decoder getJunctionId]
                    set record rect
                    for {set offset 0} {$offset < 4} {incr offset} {
                        lappend record [$wire getData [expr {$index + $offset}]]
                    }
                    lappend records $record
                }
                9 {
                    set iterm [$decoder getITerm]
                    lappend records [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
                }
                10 {
                    lappend records [list bterm [[$decoder getBTerm] getName]]
                }
            }
        }
        puts $file [list $name $records]
    }
    close $file
    exit
}

package require json
load_stage $::env(RESPIN_BASE) $::env(REPAIR_CORNERS)
set_kit_rc
set_flow_routing_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out $::env(OUT_DIR)
set file [open $::env(RESPIN_PATCH)]
set patch [json::json2dict [read $file]]
close $file

# Netlist names escape brackets in the database, except on port bits.
proc find_object {kind name} {
    global block
    foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "no [string tolower $kind] $name in the base"
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# WIRES BEFORE
# A wire's count is its points, not its entries: the digest reads every entry.
proc wire_digest {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return $data
}

set digests {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK RESET}} {
        dict set digests [$net getName] [wire_digest $net]
    }
}

# FREE SPARES
# A spare is free while every input sits on its cluster's tie net and its output drives nothing.
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_gate_(\d+)_\d+$} $name -> cluster] && ![regexp {^spare_flop_(\d+)_flop$} $name -> cluster]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set usable 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {[string match spare_gate_* $name] && ($net eq "NULL" || [$net getName] ne "spare_gate_${cluster}_lo")} {
                set usable 0
            }
            if {[string match spare_flop_* $name] && [[$iterm getMTerm] getName] eq "D" && ($net eq "NULL" || [$net getName] ne "spare_flop_${cluster}_lo")} {
                set usable 0
            }
        }
    }
    if {$usable} {
        dict lappend free $master $inst
    }
}
dict for {master insts} $free {
    puts "RESPIN free spares $master [llength $insts]"
}

# BUFFERS WITHOUT A SPARE
# A base older than the buf_4 spares has none: the buffer is left out and its loads take its input net.
set buffers [expr {[dict exists $free sg13g2_buf_4] ? [llength [dict get $free sg13g2_buf_4]] : 0}]
set bypass {}
set kept {}
foreach gate [dict get $patch gates] {
    if {[dict get $gate type] eq "sg13g2_buf_4"} {
        if {$buffers == 0} {
            dict set bypass [dict get $gate pins X] [dict get $gate pins A]
            puts "RESPIN no free spare sg13g2_buf_4: gate [dict get $gate id] left out, its loads take [dict get $gate pins A]"
            continue
        }
        incr buffers -1
    }
    lappend kept $gate
}
set gates {}
foreach gate $kept {
    dict for {pin ref} [dict get $gate pins] {
        if {[dict exists $bypass $ref]} {
            dict set gate pins $pin [dict get $bypass $ref]
        }
    }
    lappend gates $gate
}
set entries {}
foreach entry [dict get $patch reconnect] {
    if {[dict exists $bypass [dict get $entry net]]} {
        dict set entry net [dict get $bypass [dict get $entry net]]
    }
    lappend entries $entry
}
dict set patch gates $gates
dict set patch reconnect $entries

# PLACES OF THE CONNECTION POINTS
# A new net's points are the base pins that it will reach and the spares already chosen for it.
set new_points {}
foreach entry [dict get $patch reconnect] {
    set inst [find_object Inst [dict get $entry inst]]
    dict lappend new_points [dict get $entry net] [location $inst]
}

proc net_points {ref} {
    global new_points
    if {[string match base:* $ref]} {
        set net [find_object Net [string range $ref 5 end]]
        set points {}
        foreach iterm [$net getITerms] {
            lappend points [location [$iterm getInst]]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
        }
        return $points
    }
    if {[dict exists $new_points $ref]} {
        return [dict get $new_points $ref]
    }
    return {}
}

# SLACK OF THE BASE NETS
# A gate that reads a base net with little setup slack sits beside that net's pins, since its branch and its input
# load go onto a path that had no room for them: on R12 a priority mux about 150 um from the loads of the arbiter's
# write-back register added 300 um of wire to u_res7's address path (-0.776 ns at slow). The base's own extraction
# is read at the slow corner, and such a net's distance counts up to RESPIN_CRITICAL_WEIGHT times.
read_corner_spef [file rootname $::env(RESPIN_BASE)].spef [lindex [sta::scenes] 0]
set slacks {}
proc base_slack {ref} {
    global slacks
    if {![string match base:* $ref]} {
        return ""
    }
    if {![dict exists $slacks $ref]} {
        set net [find_object Net [string range $ref 5 end]]
        set slack ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                if {[llength $pin]} {
                    set slack [get_property $pin slack_max]
                }
            }
        }
        if {![string is double -strict $slack]} {
            set slack ""
        } elseif {$slack < $::env(RESPIN_CRITICAL_SLACK)} {
            puts [format "RESPIN critical base net %s: setup slack %.3f ns at its driver" [string range $ref 5 end] $slack]
        }
        dict set slacks $ref $slack
    }
    return [dict get $slacks $ref]
}
# The weight rises from 1 at RESPIN_CRITICAL_SLACK to RESPIN_CRITICAL_WEIGHT at no slack.
proc weight {ref} {
    set slack [base_slack $ref]
    if {$slack eq "" || $slack >= $::env(RESPIN_CRITICAL_SLACK)} {
        return 1.0
    }
    set share [expr {min(1.0, ($::env(RESPIN_CRITICAL_SLACK) - $slack) / $::env(RESPIN_CRITICAL_SLACK))}]
    return [expr {1.0 + ($::env(RESPIN_CRITICAL_WEIGHT) - 1.0) * $share}]
}

# A base net counts by its nearest pin, a new net by every point that it joins: its wire reaches all of them. A net on
# two pins of the gate counts once, as one wire (R14B: an OR built from an a21o with both AND inputs on one net drew
# its gate toward that net's side of the die, and a 2.4 mm net to the other side cost no more).
proc cost {point refs} {
    lassign $point x y
    set total 0.0
    foreach ref [lsort -unique $refs] {
        set distances {}
        foreach other [net_points $ref] {
            set distance [expr {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1])}]
            if {$distance > 0.0} {
                lappend distances $distance
            }
        }
        if {![llength $distances]} {
            continue
        }
        if {[string match base:* $ref]} {
            set total [expr {$total + [weight $ref] * [tcl::mathfunc::min {*}$distances]}]
        } else {
            set total [expr {$total + [tcl::mathop::+ {*}$distances]}]
        }
    }
    return $total
}

proc choose {master refs change} {
    global free
    if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
        error "no free spare $master for the $change change"
    }
    set best ""
    foreach inst [dict get $free $master] {
        set distance [cost [location $inst] $refs]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
        }
    }
    set inst [lindex $best 0]
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
    return $inst
}

# EQUIVALENT NETS
# A base buffer carries the same value on its output as on its input, so a gate may read any net of such a chain.
# The gate reads the net itself unless that would put more than RESPIN_MAX_FANOUT loads on it (R12B: nine at five
# base fanout buffers), or the net is critical and driven by a cell of the smallest size, which takes a new load
# badly (R12's held trial: a mux about 50 um from a nand2_1's output put 14 fF on it and 0.12 ns on u_res7's address
# path). It then reads the member of the chain, two buffers either way, with room for the load, preferring a net
# driven by a larger buffer and then more slack.
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc buffer_size {inst} {
    if {[regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size]} {
        return $size
    }
    return 0
}
proc chain {net depth} {
    set members [list $net]
    if {$depth == 0} {
        return $members
    }
    set driver [net_driver $net]
    if {$driver ne "" && [buffer_size [$driver getInst]] > 0} {
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input ne "NULL"} {
            lappend members {*}[chain_up $input [expr {$depth - 1}]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [buffer_size [$iterm getInst]] > 0} {
            set output [[[$iterm getInst] findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend members {*}[chain_down $output [expr {$depth - 1}]]
            }
        }
    }
    return $members
}
proc chain_up {net depth} {
    set members [list $net]
    set driver [net_driver $net]
    if {$depth > 0 && $driver ne "" && [buffer_size [$driver getInst]] > 0} {
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input ne "NULL"} {
            lappend members {*}[chain_up $input [expr {$depth - 1}]]
        }
    }
    return $members
}
proc chain_down {net depth} {
    set members [list $net]
    if {$depth == 0} {
        return $members
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [buffer_size [$iterm getInst]] > 0} {
            set output [[[$iterm getInst] findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend members {*}[chain_down $output [expr {$depth - 1}]]
            }
        }
    }
    return $members
}
proc ref_of {net} {
    return base:[string map {\\ {}} [$net getName]]
}
set added_loads {}
# A net at the limit with no such equivalent is split: a free spare buf_4 hangs on it and takes the new load and the
# existing load with the most setup slack, so that the net keeps its count. The buffer counts as a gate of the change.
set splits 0
set extra_gates {}
set extra_reconnects {}
proc split_net {net change} {
    global splits extra_gates extra_reconnects new_points
    set moved ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match spare_* [[$iterm getInst] getName]]} {
            continue
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {![llength $pin]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} {
            set slack 1e9
        }
        if {$moved eq "" || $slack > [lindex $moved 1]} {
            set moved [list $iterm $slack]
        }
    }
    if {$moved eq ""} {
        error "base net [$net getName] is at the fanout limit and has no load to move"
    }
    set iterm [lindex $moved 0]
    set name new:stepb_split_[incr splits]
    set inst_name [string map {\\ {}} [[$iterm getInst] getName]]
    lappend extra_gates [dict create type sg13g2_buf_4 pins [dict create A [ref_of $net] X $name] change $change id split_$splits]
    lappend extra_reconnects [dict create inst $inst_name pin [[$iterm getMTerm] getName] net $name change $change]
    dict lappend new_points $name [location [$iterm getInst]]
    puts [format "RESPIN fanout: base net %s is at %d loads; a spare buf_4 takes the new load and %s/%s (setup slack %.3f ns)" \
        [string map {\\ {}} [$net getName]] [net_loads $net] $inst_name [[$iterm getMTerm] getName] [lindex $moved 1]]
    return $name
}
proc equivalent {ref change} {
    global added_loads
    set net [find_object Net [string range $ref 5 end]]
    set driver [net_driver $net]
    set weak [expr {$driver ne "" && [string match *_1 [[[$driver getInst] getMaster] getName]]}]
    set extra [expr {[dict exists $added_loads [$net getName]] ? [dict get $added_loads [$net getName]] : 0}]
    set room [expr {[net_loads $net] + $extra + 1 <= $::env(RESPIN_MAX_FANOUT)}]
    set chosen $net
    if {!$room || ($weak && [weight $ref] > 1.0)} {
        set best ""
        foreach member [chain $net 2] {
            if {$member eq $net && !$room} {
                continue
            }
            set extra [expr {[dict exists $added_loads [$member getName]] ? [dict get $added_loads [$member getName]] : 0}]
            if {[net_loads $member] + $extra + 1 > $::env(RESPIN_MAX_FANOUT)} {
                continue
            }
            set member_driver [net_driver $member]
            set size [expr {$member_driver eq "" ? 0 : [buffer_size [$member_driver getInst]]}]
            set slack [base_slack [ref_of $member]]
            if {$slack eq ""} {
                set slack 1e9
            }
            if {$best eq "" || $size > [lindex $best 1] || ($size == [lindex $best 1] && $slack > [lindex $best 2])} {
                set best [list $member $size $slack]
            }
        }
        if {$best ne ""} {
            set chosen [lindex $best 0]
        } elseif {!$room} {
            return [split_net $net $change]
        }
    }
    dict incr added_loads [$chosen getName]
    if {$chosen ne $net} {
        puts "RESPIN base net [string range $ref 5 end] is read from its equivalent [string map {\\ {}} [$chosen getName]]"
    }
    return [ref_of $chosen]
}
set gates {}
foreach gate [dict get $patch gates] {
    dict for {pin ref} [dict get $gate pins] {
        if {[string match base:* $ref]} {
            dict set gate pins $pin [equivalent $ref [dict get $gate change]]
        }
    }
    lappend gates $gate
}
# A new register's data input is a load like any other (R14B: the respin checked only the gates' inputs).
set flops {}
foreach flop [dict get $patch flops] {
    if {[string match base:* [dict get $flop D]]} {
        dict set flop D [equivalent [dict get $flop D] [dict get $flop change]]
    }
    lappend flops $flop
}
dict set patch flops $flops
dict set patch gates [concat $gates $extra_gates]
dict set patch reconnect [concat [dict get $patch reconnect] $extra_reconnects]

# CHOICE OF SPARES
# Items with the most placed connection points go first, each to the free spare of its type nearest to them; new
# registers first, then gates that read a critical base net.
set items {}
foreach gate [dict get $patch gates] {
    set refs {}
    dict for {pin ref} [dict get $gate pins] {
        if {![string match tie:* $ref]} {
            lappend refs $ref
        }
    }
    lappend items [list gate [dict get $gate type] $gate $refs $refs]
}

# A new register whose data is a base net sits beside that source, so that the route after it has the whole cycle.
# One whose data comes from added gates sits beside its loads instead, the places of the base nets and pins that the
# gates after it (through its buffer, if any) join, and those gates sit beside their sources. The registers go first.
proc load_refs {net} {
    global patch
    set refs {}
    foreach gate [dict get $patch gates] {
        set pins [dict get $gate pins]
        set output [expr {[dict exists $pins X] ? [dict get $pins X] : [dict get $pins Y]}]
        if {$output eq $net || [lsearch -exact [dict values $pins] $net] < 0} {
            continue
        }
        if {[dict get $gate type] eq "sg13g2_buf_4"} {
            lappend refs {*}[load_refs $output]
            continue
        }
        dict for {pin ref} $pins {
            if {$ref ne $net && ![string match tie:* $ref]} {
                lappend refs $ref
            }
        }
    }
    return [lsort -unique $refs]
}

foreach flop [dict get $patch flops] {
    set refs [list [dict get $flop D]]
    if {[string match new:* [dict get $flop D]]} {
        set refs [load_refs [dict get $flop Q]]
    }
    set items [linsert $items 0 [list flop sg13g2_sdfrbp_1 $flop $refs [list [dict get $flop D] [dict get $flop Q]]]]
}
set chosen {}
while {[llength $items]} {
    set best_index 0
    set best_score -1
    set index 0
    foreach item $items {
        set score [expr {[lindex $item 0] eq "flop" ? 1000 : 0}]
        foreach ref [lindex $item 3] {
            if {[llength [net_points $ref]]} {
                incr score
            }
            # A gate on a critical base net chooses before the others take the spares beside that net, the one with
            # the least slack first.
            if {[weight $ref] > 1.0} {
                set score [expr {max($score, 100 + round(10 * [weight $ref]))}]
            }
        }
        if {$score > $best_score} {
            set best_score $score
            set best_index $index
        }
        incr index
    }
    lassign [lindex $items $best_index] kind master entry refs nets
    set items [lreplace $items $best_index $best_index]
    set inst [choose $master $refs [dict get $entry change]]
    lappend chosen [list $kind $inst $entry $refs $nets]
    foreach ref $nets {
        if {[string match new:* $ref]} {
            dict lappend new_points $ref [location $inst]
        }
    }
}

# REFINEMENT
# A gate chosen early saw only the points placed before it: on R14B the saturation flag's OR of the east channels sat
# beside them and the OR after it beside the west ones, so that one new net crossed 2.4 mm of the die. Each gate is
# chosen again with every other point in place, until no gate moves, which lowers the same cost at each move.
proc take_point {ref point} {
    global new_points
    if {![string match new:* $ref] || ![dict exists $new_points $ref]} {
        return
    }
    set points [dict get $new_points $ref]
    set index [lsearch -exact $points $point]
    if {$index >= 0} {
        dict set new_points $ref [lreplace $points $index $index]
    }
}
for {set pass 1} {$pass <= 5} {incr pass} {
    set moves 0
    for {set index 0} {$index < [llength $chosen]} {incr index} {
        lassign [lindex $chosen $index] kind inst entry refs nets
        if {$kind ne "gate"} {
            continue
        }
        set here [location $inst]
        set before [cost $here $refs]
        foreach ref $nets {
            take_point $ref $here
        }
        set master [[$inst getMaster] getName]
        dict lappend free $master $inst
        set best [choose $master $refs [dict get $entry change]]
        # A move must gain a micron, or gates of equal cost trade places in every pass.
        if {$best ne $inst && [cost [location $best] $refs] > $before - 1.0} {
            dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
            dict lappend free $master $best
            set best $inst
        }
        foreach ref $nets {
            if {[string match new:* $ref]} {
                dict lappend new_points $ref [location $best]
            }
        }
        if {$best ne $inst} {
            incr moves
            lset chosen $index [list $kind $best $entry $refs $nets]
            puts [format "RESPIN refinement pass %d: %s gate %s moves from %s to %s, %.1f um to %.1f um" $pass \
                [dict get $entry change] [dict get $entry id] [$inst getName] [$best getName] $before [cost [location $best] $refs]]
        }
    }
    if {$moves == 0} {
        break
    }
}

# LOADS OF THE NEW NETS
# A new net's capacitance is estimated from its points' half perimeter at RESPIN_WIRE_FF_PER_UM and its input pins.
# Where that passes RESPIN_LOAD_SHARE of its driver's limit at slow, a free spare buf_4 beside the driver takes the
# net's loads (R14B: a spare a21o_1 drove 318.1 fF over 2.4 mm against 300 fF).
# The limit is the output pin's max_capacitance in the slow corner's Liberty, the first after the cell's name.
set liberty_file [open $kit/sg13g2_stdcell/lib/[lindex [dict get $corner_views slow] 0].lib]
set liberty_text [read $liberty_file]
close $liberty_file
proc max_capacitance {master} {
    set start [string first "cell ($master)" $::liberty_text]
    if {$start < 0 || ![regexp -start $start {max_capacitance : ([0-9.]+)} $::liberty_text -> limit]} {
        error "no max_capacitance of $master in the slow Liberty"
    }
    return [expr {1000.0 * $limit}]
}
proc net_estimate {ref} {
    global new_points chosen
    set points [dict get $new_points $ref]
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list $length [expr {$length * $::env(RESPIN_WIRE_FF_PER_UM) + 3.0 * [llength $points]}]]
}
set repeaters 0
foreach item $chosen {
    lassign $item kind inst entry refs nets
    if {$kind eq "gate"} {
        set pins [dict get $entry pins]
        set output [expr {[dict exists $pins X] ? "X" : "Y"}]
    } else {
        set output Q
        set pins [dict create Q [dict get $entry Q]]
    }
    set ref [dict get $pins $output]
    if {![dict exists $new_points $ref]} {
        continue
    }
    set master [[$inst getMaster] getName]
    lassign [net_estimate $ref] length load
    set limit [max_capacitance $master]
    puts [format "RESPIN load of %s: %.0f um, about %.0f fF, driven by %s %s (limit %.0f fF)" [string range $ref 4 end] $length $load [$inst getName] $master $limit]
    if {$load <= $::env(RESPIN_LOAD_SHARE) * $limit || $master eq "sg13g2_buf_4"} {
        continue
    }
    # The buffer sits at the driver and drives every load of the net on a new net. Where the nearest free buf_4 leaves
    # the driver's own wire over the share, none is taken, the line says so, and sign-off's electrical check judges.
    set driver_point [location $inst]
    dict set new_points new:repeater [list $driver_point]
    set buffer [choose sg13g2_buf_4 [list new:repeater] [dict get $entry change]]
    set span [expr {abs([lindex $driver_point 0] - [lindex [location $buffer] 0]) + abs([lindex $driver_point 1] - [lindex [location $buffer] 1])}]
    if {$span * $::env(RESPIN_WIRE_FF_PER_UM) + 6.0 > $::env(RESPIN_LOAD_SHARE) * $limit} {
        dict lappend free sg13g2_buf_4 $buffer
        puts [format "RESPIN load over the share on %s: the nearest free buf_4 %s is %.0f um from its driver, and none is taken" \
            [string range $ref 4 end] [$buffer getName] $span]
        continue
    }
    set fresh new:stepb_repeater_[incr repeaters]
    set moved {}
    foreach point [dict get $new_points $ref] {
        if {$point ne $driver_point} {
            lappend moved $point
        }
    }
    dict set new_points $fresh $moved
    dict set new_points $ref [list $driver_point [location $buffer]]
    set updated {}
    foreach other $chosen {
        lassign $other other_kind other_inst other_entry other_refs other_nets
        if {$other_kind eq "gate"} {
            set other_pins [dict get $other_entry pins]
            dict for {pin net} $other_pins {
                if {$net eq $ref && !($other_inst eq $inst && $pin eq $output)} {
                    dict set other_entry pins $pin $fresh
                }
            }
        } elseif {[dict get $other_entry D] eq $ref} {
            dict set other_entry D $fresh
        }
        set other_refs [lmap r $other_refs {expr {$r eq $ref && $other_inst ne $inst ? $fresh : $r}}]
        set other_nets [lmap r $other_nets {expr {$r eq $ref && $other_inst ne $inst ? $fresh : $r}}]
        lappend updated [list $other_kind $other_inst $other_entry $other_refs $other_nets]
    }
    set chosen $updated
    set entries {}
    foreach reconnect [dict get $patch reconnect] {
        if {[dict get $reconnect net] eq $ref} {
            dict set reconnect net $fresh
        }
        lappend entries $reconnect
    }
    dict set patch reconnect $entries
    set gate [dict create type sg13g2_buf_4 pins [dict create A $ref X $fresh] change [dict get $entry change] id repeater_$repeaters]
    lappend chosen [list gate $buffer $gate [list $ref $fresh] [list $ref $fresh]]
    lassign [net_estimate $fresh] length load
    puts [format "RESPIN repeater %s at (%.1f, %.1f) takes the loads of %s: %.0f um, about %.0f fF" [$buffer getName] {*}[location $buffer] [string range $ref 4 end] $length $load]
}

foreach item $chosen {
    lassign $item kind inst entry refs
    set label [expr {$kind eq "gate" ? "gate [dict get $entry id]" : "register [dict get $entry register]"}]
    puts [format "RESPIN %s %s: %s %s at (%.1f, %.1f), %.1f um to its connections" [dict get $entry change] $label \
        [$inst getName] [[$inst getMaster] getName] {*}[location $inst] [cost [location $inst] $refs]]
}
foreach change [dict get $patch changes] {
    set name [dict get $change name]
    set gates 0
    foreach item $chosen {
        if {[lindex $item 0] eq "gate" && [dict get [lindex $item 2] change] eq $name} {
            incr gates
        }
    }
    puts [format "RESPIN change %s: %d gates, %d flops" $name $gates [dict get $change flops]]
    if {$gates > $::env(RESPIN_MAX_GATES)} {
        error "change $name takes $gates spare gates, more than $::env(RESPIN_MAX_GATES)"
    }
}

# EDITS
set touched {}

proc net_of {ref} {
    global block touched new_nets
    if {[dict exists $new_nets $ref]} {
        set net [dict get $new_nets $ref]
    } elseif {[string match base:* $ref]} {
        set net [find_object Net [string range $ref 5 end]]
    } else {
        set name [string range $ref 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
    }
    dict set touched [$net getName] $net
    return $net
}

proc attach {inst pin ref} {
    global touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect [net_of $ref]
}

# A spare flop's Q may already carry the scan chain: the new register's loads join that net.
set new_nets {}
foreach item $chosen {
    lassign $item kind inst entry
    if {$kind eq "flop" && [[$inst findITerm Q] getNet] ne "NULL"} {
        dict set new_nets [dict get $entry Q] [[$inst findITerm Q] getNet]
    }
}
set added_outputs {}
foreach item $chosen {
    lassign $item kind inst entry
    $inst setDoNotTouch 0
    if {$kind eq "gate"} {
        lappend added_outputs [list [dict get $entry change] [$inst getName]]
        dict for {pin ref} [dict get $entry pins] {
            if {![string match tie:* $ref]} {
                attach $inst $pin $ref
            }
        }
    } else {
        if {[[$inst findITerm Q] getNet] eq "NULL"} {
            attach $inst Q [dict get $entry Q]
        } else {
            net_of [dict get $entry Q]
        }
        attach $inst D [dict get $entry D]
        # The nearest branch of the reset tree with room for one more load (R14B: four reset buffers at 9 loads).
        set nearest ""
        foreach ref [dict get $entry reset] {
            set net [find_object Net [string range $ref 5 end]]
            set extra [expr {[dict exists $added_loads [$net getName]] ? [dict get $added_loads [$net getName]] : 0}]
            if {[net_loads $net] + $extra + 1 > $::env(RESPIN_MAX_FANOUT)} {
                continue
            }
            set distance [cost [location $inst] [list $ref]]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                set nearest [list $ref $distance $net]
            }
        }
        if {$nearest eq ""} {
            error "no branch of the reset tree has room for register [dict get $entry register]"
        }
        dict incr added_loads [[lindex $nearest 2] getName]
        attach $inst RESET_B [lindex $nearest 0]
    }
    $inst setDoNotTouch 1
}
foreach entry [dict get $patch reconnect] {
    attach [find_object Inst [dict get $entry inst]] [dict get $entry pin] [dict get $entry net]
}
puts "RESPIN nets touched [dict size $touched]: [lsort [dict keys $touched]]"

# ROUTING
# The nets lose their wires here and are routed in a scratch session of this script. Their new paths are encoded
# again on the same nets, and no other wire of this database is rewritten.
proc route_apart {nets label} {
    global block out
    set tech [[ord::get_db] getTech]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set ::env(RESPIN_ROUTE) $out/6_respin_$label.def
    set ::env(RESPIN_NETS) $out/6_respin_$label.nets
    set ::env(RESPIN_WIRES) $out/6_respin_$label.wires
    set ::env(RESPIN_CONGESTION) $::env(REPORT_DIR)/6_respin_congestion_$label.rpt
    write_def $::env(RESPIN_ROUTE)
    file delete -force $::env(REPORT_DIR)/6_respin_drc.rpt
    set file [open $::env(RESPIN_NETS) w]
    foreach net $nets {
        puts $file [$net getName]
    }
    close $file
    exec openroad -no_init -threads $::env(THREADS) -exit $::env(FLOW_DIR)/respin.tcl >@ stdout 2>@ stderr
    unset ::env(RESPIN_ROUTE)

    set file [open $::env(RESPIN_WIRES)]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[llength $lines] != [llength $nets]} {
        error "scratch route returned [llength $lines] of [llength $nets] nets"
    }
    foreach line $lines {
        lassign $line name records
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "scratch route returned an unknown net $name"
        }
        if {![llength $records]} {
            continue
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        set ids {}
        foreach record $records {
            set rest [lassign $record kind]
            switch $kind {
                path - junction - short - vwire {
                    set rule ""
                    switch $kind {
                        path {
                            lassign $rest type layer rule
                            set arguments [list [$tech findLayer $layer] $type]
                        }
                        junction {
                            lassign $rest type id rule
                            set arguments [list [dict get $ids $id] $type]
                        }
                        default {
                            lassign $rest type id layer rule
                            set arguments [list [dict get $ids $id] [$tech findLayer $layer] $type]
                        }
                    }
                    if {$rule ne ""} {
                        lassign $rule rule_name rule_layer
                        set ndr [$block findNonDefaultRule $rule_name]
                        if {$ndr eq "NULL"} {
                            set ndr [$tech findNonDefaultRule $rule_name]
                        }
                        lappend arguments [$ndr getLayerRule [$tech findLayer $rule_layer]]
                    }
                    switch $kind {
                        path - junction { $encoder newPath {*}$arguments }
                        short { $encoder newPathShort {*}$arguments }
                        vwire { $encoder newPathVirtualWire {*}$arguments }
                    }
                }
                point {
                    # With three integers the call takes the third as an extension, not as a property.
                    lassign $rest id x y extension
                    if {$extension eq ""} {
                        dict set ids $id [$encoder addPoint $x $y]
                    } else {
                        dict set ids $id [$encoder addPoint $x $y $extension]
                    }
                }
                via {
                    lassign $rest id name
                    dict set ids $id [$encoder addVia [$block findVia $name]]
                }
                techvia {
                    lassign $rest id name
                    dict set ids $id [$encoder addTechVia [$tech findVia $name]]
                }
                rect {
                    $encoder addRect {*}$rest
                }
                iterm {
                    $encoder addITerm [[$block findInst [lindex $rest 0]] findITerm [lindex $rest 1]]
                }
                bterm {
                    $encoder addBTerm [$block findBTerm [lindex $rest 0]]
                }
            }
        }
        $encoder end
    }
}

# HELD NEIGHBOURS
# A held wire that crosses a rewired pin leaves the new net's landing no room, and the router may not move it
# (R11B-H: 24 Metal2 shorts and spacings, each between a touched net and a held signal net). The signal nets that
# the scratch route's violations name are released, and only they, and routed again with the touched nets. Clock
# nets stay held unless a violation names no signal net to release: on R27's base a patch net kept a short with
# the leaf net clknet_4_6__leaf_pclk through the rounds, which sign-off's lvs found.
proc drc_neighbours {report routed {allow_clock 0}} {
    global block
    set neighbours {}
    if {![file exists $report]} {
        error "the scratch route wrote no violation report $report"
    }
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        foreach source $sources {
            if {![regexp {^net:(.+)$} $source -> name]} {
                continue
            }
            # The report gives names without the database's escapes.
            set net [find_object Net [string map {\\ {}} $name]]
            if {[dict exists $routed [$net getName]] || [$net isSpecial]} {
                continue
            }
            if {[$net getSigType] ne "SIGNAL" && !($allow_clock && [$net getSigType] eq "CLOCK")} {
                continue
            }
            dict set neighbours [$net getName] $net
        }
    }
    close $file
    return $neighbours
}
# Each route releases in this way; the nets that a route has released stay in the routed set of the rounds after it.
set routed $touched
set released {}
proc route_with_release {nets label} {
    global routed released
    set current {}
    foreach net $nets {
        dict set routed [$net getName] $net
        dict set current [$net getName] $net
    }
    route_apart $nets $label
    for {set round 1} {$round <= $::env(RESPIN_RELEASE_ROUNDS)} {incr round} {
        # Nets that an earlier route placed are held in this one, and are released like any other (R12's trial: the
        # antenna round's net against a patch net).
        set neighbours [drc_neighbours $::env(REPORT_DIR)/6_respin_drc.rpt $current]
        if {![dict size $neighbours]} {
            set neighbours [drc_neighbours $::env(REPORT_DIR)/6_respin_drc.rpt $current 1]
        }
        if {![dict size $neighbours]} {
            break
        }
        puts "RESPIN $label release round $round: [dict size $neighbours] held nets at the violations: [lsort [dict keys $neighbours]]"
        set routed [dict merge $routed $neighbours]
        set current [dict merge $current $neighbours]
        dict for {name net} $neighbours {
            if {![dict exists $::touched $name]} {
                dict set released $name $net
            }
        }
        lappend nets {*}[dict values $neighbours]
        route_apart $nets ${label}_release$round
    }
    set file [open $::env(REPORT_DIR)/6_respin_drc.rpt]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    puts "RESPIN $label route: $count violations left"
    return $count
}
set drc [route_with_release [dict values $touched] patch]

# ANTENNAS
# A touched net that breaks the antenna rule takes the nearest free spare diode at the pin that the report names, and
# is routed again. Violations on nets that the respin left alone are the base's own and are only listed.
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
        if {[string match *VIOLATED* $line] && ![dict exists $violators $net]} {
            dict set violators $net $where
        }
    }
    close $file
    return $violators
}

for {set round 1} {$round <= 2} {incr round} {
    check_antennas -report_file $::env(REPORT_DIR)/6_respin_antenna.rpt
    set repairs {}
    dict for {name where} [antenna_violators $::env(REPORT_DIR)/6_respin_antenna.rpt] {
        if {![dict exists $routed [string map {\\ {}} $name]] && ![dict exists $routed $name]} {
            puts "RESPIN antenna on untouched net $name"
            continue
        }
        dict set repairs $name [location [find_object Inst [string map {\\ {}} [lindex $where 0]]]]
    }
    if {![dict size $repairs]} {
        break
    }
    set repaired {}
    dict for {name point} $repairs {
        set net [find_object Net [string map {\\ {}} $name]]
        dict set new_points new:antenna [list $point]
        set diode [choose sg13g2_antennanp [list new:antenna] antenna]
        # The diode leaves its cluster's tie net, whose wire still ends on the diode's pin: that net is routed again
        # with the repaired one (R14B: a Metal1 short between spare_gate_34_lo and stepb_net42 at the pin, which the
        # scratch route did not report and sign-off's routing and lvs checks did).
        set tie [[$diode findITerm A] getNet]
        $diode setDoNotTouch 0
        [$diode findITerm A] disconnect
        [$diode findITerm A] connect $net
        $diode setDoNotTouch 1
        puts [format "RESPIN antenna round %d: %s takes %s at (%.1f, %.1f)" $round $name [$diode getName] {*}[location $diode]]
        lappend repaired $net
        if {$tie ne "NULL" && [lsearch -exact $repaired $tie] < 0} {
            dict set touched [$tie getName] $tie
            lappend repaired $tie
        }
    }
    incr drc [route_with_release $repaired antenna$round]
}
check_antennas -report_file $::env(REPORT_DIR)/6_respin_antenna.rpt
set antennas [dict keys [antenna_violators $::env(REPORT_DIR)/6_respin_antenna.rpt]]

# WIRES AFTER
set rerouted {}
set moved {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $digests $name] || [dict get $digests $name] eq [wire_digest $net]} {
        continue
    }
    if {[dict exists $touched $name]} {
        lappend rerouted $name
    } else {
        lappend moved $name
    }
}
puts "RESPIN rerouted [llength $rerouted]: $rerouted"
puts "RESPIN released nets [dict size $released]: [lsort [dict keys $released]]"
puts "RESPIN other nets with changed wires [llength $moved]: [lrange $moved 0 50]"
puts "RESPIN drc $drc antenna nets [llength $antennas]: $antennas"
# A violation that the rounds leave is a fault in the layout (R27: a short that sign-off's lvs found), so the respin
# stops on it.
if {$drc > 0} {
    error "the respin's routes left $drc violations"
}

# VIEWS
save_stage 6_final
write_def $out/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/6_final.v
extract_and_read $out/6_final.spef
set file [open $out/respin_gates.txt w]
foreach entry $added_outputs {
    puts $file $entry
}
close $file
set file [open $out/respin_registers.txt w]
foreach item $chosen {
    lassign $item kind inst entry
    if {$kind eq "flop"} {
        puts $file [list [dict get $entry change] [dict get $entry register] [$inst getName]]
    }
}
close $file

# Clock-tree procedures shared by the tree stage and the ECO on the routed database.
# Arrivals are read as the session's parasitics give them: after each round of padding, clock_parasitics runs
# (placement estimates in the tree stage; nothing in the ECO, which keeps the extracted parasitics of the unchanged nets).
set ::clock_parasitics {estimate_parasitics -placement}

# FANOUT OF THE TREE
# Loads of a clock net with more than the limit are split by place into groups of the limit at most, each behind a
# buffer of its own at the group's centre, until no clock net drives more.
proc clock_groups {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set points [lmap iterm $iterms {concat [[$iterm getInst] getLocation] $iterm}]
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clock_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [clock_groups [lrange $sorted $half end] $limit]]
}

proc split_clock_fanout {master limit} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set added 0
    while 1 {
        set wide {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
                continue
            }
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] > $limit} {
                lappend wide $loads
            }
        }
        if {![llength $wide]} {
            return $added
        }
        foreach loads $wide {
            foreach group [clock_groups $loads $limit] {
                set x 0.0
                set y 0.0
                foreach iterm $group {
                    lassign [[$iterm getInst] getLocation] ix iy
                    set x [expr {$x + $ix}]
                    set y [expr {$y + $iy}]
                }
                set location [list [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]]
                set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
                set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins $pins -location $location \
                    -buffer_name clock_split -net_name clock_split]]
                [[$buffer findITerm X] getNet] setSigType CLOCK
                incr added
            }
        }
    }
}

# BALANCE
proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return NULL
    }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            return $candidate
        }
    }
    return NULL
}

proc clock_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Clock pins of the clk registers with their arrival, macros left out.
proc register_arrivals {} {
    global macro_cell
    set rows {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_cell} {
            continue
        }
        lappend rows [list [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]]
    }
    return $rows
}

# Registers grouped by the clock gate above them or by their leaf driver.
proc group_registers {rows level} {
    set groups [dict create]
    set ::group_pins [dict create]
    foreach row $rows {
        lassign $row iterm arrival
        set key NULL
        if {$level eq "gate"} {
            set pin $iterm
            for {set depth 0} {$depth < 40} {incr depth} {
                set driver [clock_driver $pin]
                if {$driver eq "NULL"} {
                    break
                }
                set inst [$driver getInst]
                if {[string match *lgcp* [[$inst getMaster] getName]]} {
                    set key $inst
                    break
                }
                set pin [clock_input $inst]
                if {$pin eq "NULL"} {
                    break
                }
            }
        } else {
            set driver [clock_driver $iterm]
            if {$driver ne "NULL"} {
                set key [$driver getInst]
            }
        }
        if {$key ne "NULL"} {
            dict lappend groups $key $arrival
            dict lappend ::group_pins $key $iterm
        }
    }
    return $groups
}

proc pad_clock_input {inst} {
    global balance_master
    set iterm [clock_input $inst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lassign [$inst getLocation] x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $balance_master -load_pins $pin -location $location -buffer_name clock_pad -net_name clock_pad]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
}

# True when the driver's clock loads are these registers and dummy loads.
proc drives_only {inst} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set output [[$iterm getInst] findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# A leaf driver can also drive further tree buffers, so a leaf's registers get a buffer of their own, which the next round extends.
proc pad_registers {inst iterms} {
    global balance_master
    set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    lassign [[[lindex $iterms 0] getInst] getLocation] x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins $pins -location $location -buffer_name clock_pad -net_name clock_pad]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
}

proc clock_spread {rows} {
    set values [lsort -real [lmap row $rows {lindex $row 1}]]
    return [list [lindex $values 0] [lindex $values end]]
}

# One buffer per early group and round, against the latest arrival before the rounds, so that the insertion never grows. The step is the shift measured in the round before.
proc balance_rounds {rounds} {
    global balance_window balance_step
    set pads 0
    set rows [register_arrivals]
    lassign [clock_spread $rows] earliest latest
    set low [expr {$latest - $balance_window}]
    foreach level $rounds {
        set groups [group_registers $rows $level]
        puts [format "BALANCE %s before: earliest %.3f latest %.3f step %.3f" $level {*}[clock_spread $rows] $balance_step]
        set padded {}
        dict for {inst arrivals} $groups {
            set values [lsort -real $arrivals]
            if {[lindex $values 0] >= $low || [lindex $values end] + $::env(CTS_BALANCE_GUARD) * $balance_step > $latest} {
                continue
            }
            if {$level eq "gate" || [drives_only $inst]} {
                pad_clock_input $inst
            } else {
                pad_registers $inst [dict get $::group_pins $inst]
            }
            incr pads
            lappend padded $inst [lindex $values 0]
        }
        {*}$::clock_parasitics
        set rows [register_arrivals]
        set groups [group_registers $rows $level]
        set total 0.0
        set count 0
        foreach {inst before} $padded {
            if {[dict exists $groups $inst]} {
                set total [expr {$total + [lindex [lsort -real [dict get $groups $inst]] 0] - $before}]
                incr count
            }
        }
        if {$count} {
            set balance_step [expr {max($total / $count, 0.03)}]
        }
        puts "BALANCE $level padded [expr {[llength $padded] / 2}]"
    }
    lassign [clock_spread $rows] earliest latest
    puts [format "BALANCE after %d buffers: earliest %.3f latest %.3f skew %.3f" $pads $earliest $latest [expr {$latest - $earliest}]]
    connect_supplies
}

# MACRO TAPS
proc buffer_input {inst} {
    return [expr {[string match sg13g2_buf* [[$inst getMaster] getName]] ? [$inst findITerm A] : "NULL"}]
}

# The capture registers take A_DOUT through buffers at most. They sit on the ungated clock, like the macro, whose reads must see every edge.
proc capture_registers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    if {![$load isInputSignal] || $inst eq $macro} {
                        continue
                    }
                    if {[[$load getMTerm] getName] eq "D"} {
                        lappend found $inst
                    } elseif {[buffer_input $inst] ne "NULL"} {
                        lappend next [[$inst findITerm X] getNet]
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $found]
}

proc clock_arrival {iterm} {
    global slow
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

proc mean_arrival {registers} {
    set total 0.0
    foreach register $registers {
        set total [expr {$total + [clock_arrival [$register findITerm CLK]]}]
    }
    return [expr {$total / [llength $registers]}]
}

# Tree nets above one capture register, leaf first, through buffers only.
proc tree_nets {register} {
    set nets {}
    set iterm [$register findITerm CLK]
    for {set depth 0} {$depth < 30} {incr depth} {
        set net [$iterm getNet]
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set input [buffer_input [$driver getInst]]
        if {$input eq "NULL"} {
            error "the clock of [$register getName] passes [[$driver getInst] getName], which is no buffer"
        }
        lappend nets $net
        set iterm $input
    }
    return $nets
}


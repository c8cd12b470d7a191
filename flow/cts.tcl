source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(OUT_DIR)/4_place.odb $::env(REPAIR_CORNERS)
set_kit_rc
set_routing_layers -signal $::env(ROUTING_LAYERS)
set block [ord::get_db_block]
set slow [lindex [sta::scenes] 0]

# MACRO CLOCK PINS
# A_CLK leaves the clock net while the tree is built, so the macros get no tree of their own and are tapped from the register tree afterwards.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm A_CLK] disconnect
        lappend macros $inst
    }
}

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too. Tree buffers are placed at their branch points even over the macros and legalized into the channels below, because the obstruction-aware builder pushes the channel branches out to the logic block and feeds the channels by wires of up to 1 mm.
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUF) \
    -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -no_obstruction_aware \
    -repair_clock_nets \
    -apply_ndr none

# CLOCK PORT BUFFER
# The port's driving cell (sg13g2_buf_2) would otherwise drive the wire to the tree root itself, so a root buffer is put next to the clk pin.
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_root [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -net clk \
    -location [list [expr {[$clock_pin xMin] / 1000.0}] 10.0] -buffer_name clock_port_buffer -net_name clock_port]]
[[$clock_root findITerm X] getNet] setSigType CLOCK
connect_supplies
detailed_placement

# Port delays follow the tree from here on.
set ::clock_tree_built 1
read_flow_sdc
set_flow_dont_use
estimate_parasitics -placement
report_worst_slack -max

# CLOCK BALANCE
# TritonCTS builds each clock gate's output as a tree of its own, and those branches come out early. Buffers go in front of the early gates, then in front of early leaf buffers, until every register is clocked within the window under the latest one.
set balance_window $::env(CTS_BALANCE_WINDOW)
set balance_step $::env(CTS_BALANCE_STEP)
set balance_master $::env(CTS_BALANCE_BUF)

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
        estimate_parasitics -placement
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
balance_rounds $::env(CTS_BALANCE_ROUNDS)

# EARLY MACRO TAP
# Each macro's clock comes from the tree net that runs ahead of its capture registers by the lead below. The early clock covers the A_DIN hold without delay cells.
set lead_min $::env(CTS_MACRO_LEAD_MIN)
set lead_max $::env(CTS_MACRO_LEAD_MAX)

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

# Each macro gets a buffer of its own at the tap, so the long wire to A_CLK loads neither the tap net nor the capture registers' branch. The lead is measured with it connected, and the tap moves up one level at a time until the lead is reached.
set dbu [$block getDefUnits]
set tap_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUF)]
foreach macro $macros {
    set registers [capture_registers $macro]
    if {![llength $registers]} {
        error "no capture registers found for [$macro getName]"
    }
    set name [string map {/ _ . _} [$macro getName]]
    set buffer [odb::dbInst_create $block $tap_master ${name}_clock_tap]
    set buffer_net [odb::dbNet_create $block ${name}_clock]
    $buffer_net setSigType CLOCK
    [$buffer findITerm X] connect $buffer_net
    [$macro findITerm A_CLK] connect $buffer_net
    set buffer_input [$buffer findITerm A]
    set tap NULL
    foreach net [tree_nets [lindex $registers 0]] {
        if {[llength [$net getITerms]] > 8} {
            continue
        }
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                lassign [[$candidate getInst] getLocation] x y
            }
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $buffer_input disconnect
        $buffer_input connect $net
        estimate_parasitics -placement
        set mean [mean_arrival $registers]
        set lead [expr {$mean - [clock_arrival [$macro findITerm A_CLK]]}]
        if {$lead >= $lead_min} {
            set tap $net
            break
        }
    }
    if {$tap eq "NULL"} {
        error "no tree net runs $lead_min ns ahead of the capture registers of [$macro getName]"
    }
    puts [format "MACRO_TAP %s registers %d mean_ns %.3f a_clk_ns %.3f lead_ns %.3f net %s" \
        [$macro getName] [llength $registers] $mean [clock_arrival [$macro findITerm A_CLK]] $lead [$tap getName]]
    if {$lead > $lead_max} {
        puts "WARNING macro [$macro getName] leads its capture registers by [format %.3f $lead] ns, over $lead_max"
    }
}
connect_supplies

# BALANCE AFTER THE TAPS
# The tap buffers load the tree nets that they hang on, which delays the registers below those nets' drivers. Leaf rounds against the latest register bring the early ones up again. Padding a macro's capture registers only lengthens its lead.
estimate_parasitics -placement
set balance_step $::env(CTS_BALANCE_STEP)
balance_rounds $::env(CTS_BALANCE_ROUNDS_AFTER)

# TIMING REPAIR WITH THE TREE
# The tap buffers were made through the database, so parasitics are estimated afresh before repair. Hold repair may use the delay cells.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(REPAIR_TNS) -max_passes $::env(REPAIR_PASSES) -max_utilization $::env(REPAIR_MAX_UTIL)

# CHANNEL MOUTHS
# Setup repair rebuffers along Steiner trees, which may cross a macro row again.
source $::env(FLOW_DIR)/channels.tcl
lassign [split_channel_nets $::env(CHANNEL_BUF)] split_nets split_buffers
puts "CHANNEL split_after_repair_nets_buffers $split_nets $split_buffers"
if {$split_buffers} {
    estimate_parasitics -placement
    repair_design
}
unset_dont_use sg13g2_dlygate4sd3_1
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT) -max_utilization $::env(REPAIR_MAX_UTIL)
puts "HOLD buffers [expr {[llength [$block getInsts]] - $cells_before}]"
connect_supplies

# LEGALIZATION
detailed_placement
optimize_mirroring
# Legalization moves a buffer that repair left over a macro to the nearer channel, which may be the wrong one.
lassign [split_channel_nets $::env(CHANNEL_BUF)] split_nets split_buffers
puts "CHANNEL split_after_legalization_nets_buffers $split_nets $split_buffers"
if {$split_buffers} {
    detailed_placement
}
check_placement -verbose
puts "CHANNEL crossing_nets_legalized [count_crossing_nets]"
save_stage 5_cts

# TIMING BY CORNER
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
source $::env(FLOW_DIR)/report_timing.tcl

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
# The kit's fanout limit of 8 binds the tree too.
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUF) \
    -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -repair_clock_nets \
    -apply_ndr none
connect_supplies

# Port delays follow the tree from here on.
set ::clock_tree_built 1
read_flow_sdc
set_flow_dont_use
estimate_parasitics -placement
report_worst_slack -max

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

# TIMING REPAIR WITH THE TREE
# The tap buffers were made through the database, so parasitics are estimated afresh before repair. Hold repair may use the delay cells.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(REPAIR_TNS) -max_passes $::env(REPAIR_PASSES) -max_utilization $::env(REPAIR_MAX_UTIL)
unset_dont_use sg13g2_dlygate4sd3_1
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT) -max_utilization $::env(REPAIR_MAX_UTIL)
puts "HOLD buffers [expr {[llength [$block getInsts]] - $cells_before}]"
connect_supplies

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 5_cts

# TIMING BY CORNER
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
source $::env(FLOW_DIR)/report_timing.tcl

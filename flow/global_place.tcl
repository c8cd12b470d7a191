source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(OUT_DIR)/3_pdn.odb
set_kit_rc
set_flow_routing_layers

# TIE CELLS
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# GLOBAL PLACEMENT
set placement_options {}
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend placement_options -timing_driven
}
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 {*}$placement_options

# SHARED TIE CELLS
# repair_tie_fanout gives every load a tie cell of its own: 8,649 tiehi for the registers' unused resets and 1,728
# tielo on R20, 4% of the cell area. Once placed, the ties of loads in one square of TIE_REACH um share a tie, up to
# the library's fanout limit, which stands at the middle of its loads.
set block [ord::get_db_block]
set reach [expr {round($::env(TIE_REACH) * [$block getDefUnits])}]
set tie_fanout $::env(TIE_FANOUT)
foreach {master port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set squares [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master || [[$inst findITerm $port] getNet] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend squares [list [expr {$x / $reach}] [expr {$y / $reach}]] [list $x $y $inst]
    }
    set before 0
    set after 0
    dict for {square ties} $squares {
        set group {}
        set loads {}
        foreach tie [concat [lsort -integer -index 0 $ties] {{}}] {
            set inst [lindex $tie 2]
            set tie_loads {}
            if {$inst ne ""} {
                incr before
                foreach iterm [[[$inst findITerm $port] getNet] getITerms] {
                    if {[$iterm getInst] ne $inst} {
                        lappend tie_loads $iterm
                    }
                }
            }
            if {[llength $group] && ($inst eq "" || [llength $loads] + [llength $tie_loads] > $tie_fanout)} {
                set keep [lindex $group 0]
                set keep_net [[$keep findITerm $port] getNet]
                set x 0
                set y 0
                foreach iterm $loads {
                    lassign [[$iterm getInst] getLocation] load_x load_y
                    incr x $load_x
                    incr y $load_y
                    if {[$iterm getNet] ne $keep_net} {
                        $iterm disconnect
                        $iterm connect $keep_net
                    }
                }
                foreach other [lrange $group 1 end] {
                    set other_net [[$other findITerm $port] getNet]
                    odb::dbInst_destroy $other
                    odb::dbNet_destroy $other_net
                }
                if {[llength $loads]} {
                    $keep setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
                }
                incr after
                set group {}
                set loads {}
            }
            if {$inst ne ""} {
                lappend group $inst
                lappend loads {*}$tie_loads
            }
        }
    }
    puts "TIE $master before $before after $after"
}

# PORT BUFFERS
buffer_ports
connect_supplies
save_stage 4_place_global

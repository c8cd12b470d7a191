set ::clock_tree_built 1
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_cell RM_IHPSG13_1P_1024x64_c2_bm_bist
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C}
}

# ONE CORNER, ONE MODE
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$macro_cell.lef
lassign [dict get $views $corner] cells macro
define_corners $corner
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/$macro.lib
read_db $::env(CLOCK_DB)
read_sdc constraints/basalt_rx.$mode.sdc
source $::env(FLOW_DIR)/setup.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_corner_spef $::env(CLOCK_SPEF)
} else {
    set_kit_rc
    estimate_parasitics -placement
}
report_worst_slack -max
set block [ord::get_db_block]
set failures {}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Depth of a clock pin below its port, in cells of the tree.
proc tree_depth {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set depth 0
    while {$depth < 60} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return $depth
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return $depth
        }
        incr depth
        set cell [$driver getInst]
        set iterm [$cell findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$cell findITerm CLK]
        }
        if {$iterm eq "NULL"} {
            return $depth
        }
    }
    return $depth
}

# INSERTION AND SKEW BY CLOCK
# Macro clock pins are left out of the skew, since they are tapped early on purpose, and are held to their lead below.
foreach clock {clk pclk} {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    set register_pins {}
    foreach pin $pins {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $macro_cell} {
            lappend register_pins $pin
        }
    }
    if {![llength $register_pins]} {
        lappend failures "$clock reaches no register"
        continue
    }
    set latest -1e9
    set earliest 1e9
    set shallow 0
    foreach pin $register_pins {
        set value [arrival $pin]
        if {$value > $latest} {
            set latest $value
            set latest_pin $pin
        }
        if {$value < $earliest} {
            set earliest $value
            set earliest_pin $pin
        }
    }
    set skew [expr {$latest - $earliest}]
    if {[tree_depth $latest_pin] < 2} {
        lappend failures "$clock has no built tree at [get_full_name $latest_pin]"
    }
    puts [format "CLOCK %s %s %s registers %d insertion_ns %.3f earliest_ns %.3f skew_ns %.3f" \
        $mode $corner $clock [llength $register_pins] $latest $earliest $skew]
    puts "  latest [get_full_name $latest_pin]"
    puts "  earliest [get_full_name $earliest_pin]"
    if {$latest > $::env(CLOCK_INSERTION_MAX)} {
        lappend failures [format "%s insertion %.3f ns over %s" $clock $latest $::env(CLOCK_INSERTION_MAX)]
    }
    if {$skew > $::env(CLOCK_SKEW_MAX)} {
        lappend failures [format "%s skew %.3f ns over %s" $clock $skew $::env(CLOCK_SKEW_MAX)]
    }
}

# MACRO LEADS
# Each A_CLK against the mean clock arrival of the registers that capture its A_DOUT.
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
                    } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
                        lappend next [[$inst findITerm X] getNet]
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $found]
}

set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set registers [capture_registers $inst]
    if {![llength $registers]} {
        lappend failures "[$inst getName] has no capture registers"
        continue
    }
    set total 0.0
    foreach register $registers {
        set total [expr {$total + [arrival [get_pins [$register getName]/CLK]]}]
    }
    set mean [expr {$total / [llength $registers]}]
    set macro_arrival [arrival [get_pins [$inst getName]/A_CLK]]
    set lead [expr {$mean - $macro_arrival}]
    puts [format "MACRO %s %s %s registers %d a_clk_ns %.3f registers_ns %.3f lead_ns %.3f" \
        $mode $corner [$inst getName] [llength $registers] $macro_arrival $mean $lead]
    # The lead is set at the slow corner and shrinks with the faster cells elsewhere.
    if {$corner eq "slow" && ($lead < $::env(CTS_MACRO_LEAD_MIN) || $lead > $::env(CTS_MACRO_LEAD_MAX))} {
        lappend failures [format "%s leads by %.3f ns, outside %s to %s" [$inst getName] $lead $::env(CTS_MACRO_LEAD_MIN) $::env(CTS_MACRO_LEAD_MAX)]
    }
    if {$lead <= 0.0} {
        lappend failures [format "%s is clocked %.3f ns after its capture registers" [$inst getName] [expr {-$lead}]]
    }
}
if {$macros != 12} {
    lappend failures "found $macros of the 12 macros"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "CLOCK FAIL $mode $corner $failure"
    }
    exit 1
}
puts "CLOCK PASS $mode $corner"

# Macro leads, shared by the global-route stage and the ECO; needs the procedures of clock_tree.tcl.

# Each macro's lead: the mean clock arrival of its capture registers less its A_CLK arrival.
proc macro_leads {} {
    set leads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend leads $inst [expr {[mean_arrival [capture_registers $inst]] - [clock_arrival [$inst findITerm A_CLK]]}]
        }
    }
    return $leads
}

# A macro that leads its capture registers by more than the window allows, less a guard, gets pad cells ahead of its
# tap buffer, one for each step over 0.2 ns under the window's top.
proc pad_macro_leads {lead_max guard step} {
    set padded 0
    foreach {macro lead} [macro_leads] {
        if {$lead > $lead_max - $guard} {
            set pads [expr {int(ceil(($lead - $lead_max + 0.2) / $step))}]
            for {set pad 0} {$pad < $pads} {incr pad} {
                pad_clock_input [[clock_driver [$macro findITerm A_CLK]] getInst]
            }
            puts [format "LEAD_PADS %s lead_ns %.3f pads %d" [$macro getName] $lead $pads]
            incr padded
        }
    }
    return $padded
}

# A SPEF node is written as NET:INDEX, which a reader takes for a pin where an instance has the same name, as
# insert_buffer gives a buffer and its net. Such nets are renamed before each extraction.
proc rename_instance_named_nets {} {
    set renamed 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[[ord::get_db_block] findInst $name] ne "NULL"} {
            $net rename ${name}_net
            incr renamed
        }
    }
    return $renamed
}

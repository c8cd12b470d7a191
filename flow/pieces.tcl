# NETS IN PIECES ON AN EXTRACTION
# Reads a SPEF file and returns the nets whose resistor network leaves some pin apart from the others. Sourced by the
# ECO (eco.tcl), which counts such nets, and by the join stage (split_nets.tcl), which joins them; kept apart so that
# the join stage's edits leave the ECO's inputs unchanged.
proc spef_root {parent_var node} {
    upvar $parent_var parent
    while {[dict exists $parent $node]} {
        set node [dict get $parent $node]
    }
    return $node
}
proc split_nets {spef} {
    set names {}
    set split {}
    set section ""
    set pins {}
    set parent {}
    set file [open $spef]
    while {[gets $file line] >= 0} {
        switch -glob -- $line {
            "\*NAME_MAP*" { set section map; continue }
            "\*D_NET *" { set net [lindex $line 1]; set pins {}; set parent {}; set section net; continue }
            "\*CONN*" { set section conn; continue }
            "\*CAP*" { set section cap; continue }
            "\*RES*" { set section res; continue }
            "\*END*" {
                if {$section in {cap res} && [llength $pins] > 1} {
                    set roots {}
                    foreach pin $pins {
                        dict set roots [spef_root parent $pin] 1
                    }
                    if {[dict size $roots] > 1} {
                        lappend split [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
                    }
                }
                set section ""
                continue
            }
        }
        if {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
            dict set names $key $name
        } elseif {$section eq "conn" && [regexp {^\*[IP]\s+(\S+)} $line -> pin]} {
            lappend pins $pin
        } elseif {$section eq "res" && [regexp {^\d+\s+(\S+)\s+(\S+)\s+\S+} $line -> a b]} {
            set root_a [spef_root parent $a]
            set root_b [spef_root parent $b]
            if {$root_a ne $root_b} {
                dict set parent $root_a $root_b
            }
        }
    }
    close $file
    return $split
}

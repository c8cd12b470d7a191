# NETS THAT EXTRACTION READS IN PIECES
# The detailed router writes each wire segment as a path of its own. Where several of a net's segments and a via meet
# at one point, OpenDB's ordering of those paths, which extraction uses, can end one tree there and start another, so
# that part of the net is left out of its resistor network although the wires touch (R18: spare_gate_250_lo, from the
# first route on, which sign-off's parasitics check fails; routed again alone it came out the same). On such a net each
# run of collinear segments on one layer that touch end to end gets one more path over the whole run. That path lies on
# metal the net already has, so the layout does not change, and the ordering then joins the run. Segments count on
# any path, branches and via ends included: on R27 a pin's own path (Metal1, a via, one Metal2 segment) ended on a
# Metal2 segment of a branch that came down to a via there, and the plain two-point paths that R18's form counted
# gave no run (spare_gate_146_lo, 0 paths); such a net needs its pin path mirrored (below). Sourced by the ECO;
# join_split_nets is the whole step.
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

# Runs of two or more collinear segments that touch end to end, as {layer type x1 y1 x2 y2}. A segment runs from one
# point of a path to the next on the layer that the decoder gives at the second; a via between them starts the segment
# at its own place on its upper or lower layer.
proc collinear_runs {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set lines {}
    set last ""
    set type ROUTED
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT \
            || $op == $odb::dbWireDecoder_VWIRE} {
            set last ""
            set type [$decoder getWireType]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set layer [$decoder getLayer]
            lassign [$decoder getPoint] x y
            if {$last ne ""} {
                lassign $last x1 y1
                if {$y1 == $y && $x1 != $x} {
                    dict lappend lines [list $layer $type h $y] [list [expr {min($x1, $x)}] [expr {max($x1, $x)}]]
                } elseif {$x1 == $x && $y1 != $y} {
                    dict lappend lines [list $layer $type v $x] [list [expr {min($y1, $y)}] [expr {max($y1, $y)}]]
                }
            }
            set last [list $x $y]
        }
    }
    set runs {}
    dict for {key spans} $lines {
        lassign $key layer type direction at
        set spans [lsort -integer -index 0 $spans]
        lassign [lindex $spans 0] low high
        set count 1
        foreach span [lrange $spans 1 end] {
            lassign $span start end
            if {$start <= $high} {
                set high [expr {max($high, $end)}]
                incr count
                continue
            }
            if {$count > 1} {
                lappend runs [list $layer $type $direction $at $low $high]
            }
            lassign $span low high
            set count 1
        }
        if {$count > 1} {
            lappend runs [list $layer $type $direction $at $low $high]
        }
    }
    set result {}
    foreach run $runs {
        lassign $run layer type direction at low high
        if {$direction eq "h"} {
            lappend result [list $layer $type $low $at $high $at]
        } else {
            lappend result [list $layer $type $at $low $at $high]
        }
    }
    return $result
}

# A net of the extraction by its SPEF name, which escapes characters (such as '.') that the database's name does not.
proc spef_net {block name} {
    foreach candidate [list $name [string map {\\. .} $name] [string map {\\ {}} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

# PIN PATHS ENDING ON A BRANCH
# A path that starts at a pin and ends on a point of another path, on that point's layer, is read as a tree of its
# own (R27: spare_gate_146_lo, whose pin path to spare_gate_146_2/B, Metal1 up to Metal2, ended on a Metal2 point of
# a branch; the paths over runs did not join it). Such a path gets its mirror as a branch from that point: the same
# points, vias and extensions in reverse order, ending on the pin, so the layout does not change.
proc decode_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path ""
    set points {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT \
            || $op == $odb::dbWireDecoder_VWIRE} {
            if {$path ne ""} {
                lappend paths $path
            }
            set path [list [expr {$op == $odb::dbWireDecoder_PATH ? "path" : "branch"}] [$decoder getWireType] {}]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set layer [$decoder getLayer]
            if {$op == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y ext
            } else {
                lassign [$decoder getPoint] x y
                set ext ""
            }
            set id [$decoder getJunctionId]
            lset path 2 [concat [lindex $path 2] [list [list point $x $y $ext $layer $id]]]
            dict lappend points [list $x $y [$layer getName]] [list [llength $paths] $id]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            lset path 2 [concat [lindex $path 2] [list [list via [$decoder getVia]]]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lset path 2 [concat [lindex $path 2] [list [list techvia [$decoder getTechVia]]]]
        } elseif {$op == $odb::dbWireDecoder_ITERM} {
            lset path 2 [concat [lindex $path 2] [list [list iterm [$decoder getITerm]]]]
        } elseif {$op == $odb::dbWireDecoder_BTERM} {
            lset path 2 [concat [lindex $path 2] [list [list bterm [$decoder getBTerm]]]]
        } else {
            lset path 2 [concat [lindex $path 2] [list [list other $op]]]
        }
    }
    if {$path ne ""} {
        lappend paths $path
    }
    return [list $paths $points]
}

# Mirrors each such pin path of the wire; returns how many.
proc mirror_pin_paths {wire} {
    lassign [decode_paths $wire] paths points
    set mirrors {}
    for {set index 1} {$index < [llength $paths]} {incr index} {
        lassign [lindex $paths $index] kind type elements
        # A pin path: a new path whose first point carries a pin, with only points and vias after it.
        if {$kind ne "path" || [llength $elements] < 3 || [lindex $elements 0 0] ne "point" || [lindex $elements 1 0] ni {iterm bterm}} {
            continue
        }
        if {[llength [lsearch -all -exact -index 0 $elements other]] || [llength [lsearch -all -index 0 -regexp $elements {iterm|bterm}]] != 1} {
            continue
        }
        set last [lindex $elements end]
        if {[lindex $last 0] ne "point"} {
            continue
        }
        lassign $last - x y ext layer id
        set junction ""
        foreach entry [expr {[dict exists $points [list $x $y [$layer getName]]] ? [dict get $points [list $x $y [$layer getName]]] : {}}] {
            lassign $entry other_path other_id
            if {$other_path != $index} {
                set junction $other_id
                break
            }
        }
        if {$junction eq ""} {
            continue
        }
        # Each point with the vias after it, in reverse order; the pin last.
        set groups {}
        set pin ""
        foreach element [lrange $elements 0 end-1] {
            switch [lindex $element 0] {
                point { lappend groups [list $element] }
                iterm - bterm { set pin $element }
                default { lset groups end [concat [lindex $groups end] [list $element]] }
            }
        }
        lappend mirrors [list $junction $type [lreverse $groups] $pin]
    }
    if {![llength $mirrors]} {
        return 0
    }
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    foreach mirror $mirrors {
        lassign $mirror junction type groups pin
        $encoder newPath $junction $type
        foreach group $groups {
            lassign [lindex $group 0] - x y ext
            if {$ext eq ""} {
                $encoder addPoint $x $y
            } else {
                $encoder addPoint $x $y $ext
            }
            foreach via [lreverse [lrange $group 1 end]] {
                if {[lindex $via 0] eq "techvia"} {
                    $encoder addTechVia [lindex $via 1]
                } else {
                    $encoder addVia [lindex $via 1]
                }
            }
        }
        if {[lindex $pin 0] eq "iterm"} {
            $encoder addITerm [lindex $pin 1]
        } else {
            $encoder addBTerm [lindex $pin 1]
        }
    }
    $encoder end
    return [llength $mirrors]
}

# Gives each net that the extraction reads in pieces its mirrored pin paths, or where it has none its paths over runs,
# and returns those nets' names.
proc join_split_nets {block spef} {
    set split [split_nets $spef]
    foreach name $split {
        set net [spef_net $block $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "net $name of the extraction has no routed wire in the database"
        }
        set mirrors [mirror_pin_paths [$net getWire]]
        set runs {}
        if {$mirrors == 0} {
            set runs [collinear_runs [$net getWire]]
            set encoder [odb::dbWireEncoder]
            $encoder append [$net getWire]
            foreach run $runs {
                lassign $run layer type x1 y1 x2 y2
                $encoder newPath $layer $type
                $encoder addPoint $x1 $y1
                $encoder addPoint $x2 $y2
            }
            $encoder end
        }
        puts "SPLIT net [$net getName]: $mirrors pin paths mirrored, [llength $runs] paths over runs of collinear segments"
    }
    return $split
}

# NETS THAT EXTRACTION READS IN PIECES
# The detailed router writes each wire segment as a path of its own. Where several of a net's segments and a via meet
# at one point, OpenDB's ordering of those paths, which extraction uses, can end one tree there and start another, so
# that part of the net is left out of its resistor network although the wires touch (R18: spare_gate_250_lo, from the
# first route on, which sign-off's parasitics check fails; routed again alone it came out the same). On such a net each
# run of collinear segments on one layer that touch end to end gets one more path over the whole run. That path lies on
# metal the net already has, so the layout does not change, and the ordering then joins the run. Segments count on
# any path, branches and via ends included: on R27 a pin's own path (Metal1, a via, one Metal2 segment) ended on a
# Metal2 segment of a branch that came down to a via there, and the plain two-point paths that R18's form counted
# gave no run (spare_gate_146_lo, 0 paths); such a net needs its pin path turned round (below). Sourced by the ECO;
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
# a branch; the paths over runs did not join it). The wire is encoded again with each such path turned round: a
# branch from that point, with the same points, extensions and vias in reverse order, ending on the pin. Every other
# path, patch and rule is encoded as it was, so the layout does not change. A second copy of the path beside the old
# one (the first form of this step) left two equal Via1 cuts, which sign-off's routing check read as a cut short.

# The wire as a list of paths {kind type layer junction rule elements}; kind is path or branch, and each element is
# {point x y ext layer id}, {via object id}, {techvia object id}, {rect dx1 dy1 dx2 dy2}, {iterm object} or
# {bterm object}. Returns "" for a wire with a short or virtual path, which this step leaves alone.
proc decode_wire {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            return ""
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
            if {$path ne ""} {
                lappend paths $path
            }
            set kind [expr {$op == $odb::dbWireDecoder_PATH ? "path" : "branch"}]
            set junction [expr {$kind eq "branch" ? [$decoder getJunctionValue] : ""}]
            set rule ""
            set path [list $kind [$decoder getWireType] [$decoder getLayer] $junction $rule {}]
            if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                $decoder next
                lset path 4 [$decoder getRule]
            }
            continue
        }
        switch $op {
            4 {
                lassign [$decoder getPoint] x y
                set element [list point $x $y "" [$decoder getLayer] [$decoder getJunctionId]]
            }
            5 {
                lassign [$decoder getPoint_ext] x y ext
                set element [list point $x $y $ext [$decoder getLayer] [$decoder getJunctionId]]
            }
            6 { set element [list via [$decoder getVia] [$decoder getJunctionId]] }
            7 { set element [list techvia [$decoder getTechVia] [$decoder getJunctionId]] }
            8 {
                set index [$decoder getJunctionId]
                set element rect
                for {set offset 0} {$offset < 4} {incr offset} {
                    lappend element [$wire getData [expr {$index + $offset}]]
                }
            }
            9 { set element [list iterm [$decoder getITerm]] }
            10 { set element [list bterm [$decoder getBTerm]] }
            default { return "" }
        }
        lset path 5 [concat [lindex $path 5] [list $element]]
    }
    if {$path ne ""} {
        lappend paths $path
    }
    return $paths
}

# The turned path of a pin path that ends on another path's point, or "".
proc turned_path {paths index} {
    lassign [lindex $paths $index] kind type layer junction rule elements
    if {$kind ne "path" || [llength $elements] < 3 || [lindex $elements 0 0] ne "point" || [lindex $elements 1 0] ni {iterm bterm}} {
        return ""
    }
    foreach element [lrange $elements 2 end] {
        if {[lindex $element 0] ni {point via techvia}} {
            return ""
        }
    }
    lassign [lindex $elements end] last x y ext end_layer
    if {$last ne "point"} {
        return ""
    }
    set start ""
    for {set other 0} {$other < [llength $paths] && $start eq ""} {incr other} {
        if {$other == $index} {
            continue
        }
        foreach element [lindex $paths $other 5] {
            if {[lindex $element 0] eq "point" && [lindex $element 1] == $x && [lindex $element 2] == $y && [lindex $element 4] eq $end_layer} {
                set start [lindex $element 5]
                break
            }
        }
    }
    if {$start eq ""} {
        return ""
    }
    # Each point with the vias after it, in reverse order; the pin last.
    set groups {}
    foreach element [lrange $elements 0 end-1] {
        switch [lindex $element 0] {
            point { lappend groups [list $element] }
            iterm - bterm { set pin $element }
            default { lset groups end [concat [lindex $groups end] [list $element]] }
        }
    }
    # A branch's first point is the point that it starts from, as the decoder gives it.
    set turned [list [lindex $elements end]]
    foreach group [lreverse $groups] {
        lappend turned [lindex $group 0]
        foreach via [lreverse [lrange $group 1 end]] {
            lappend turned $via
        }
    }
    lappend turned $pin
    return [list branch $type $end_layer $start $rule $turned]
}

# Encodes the net's wire again with its pin paths turned round; returns how many were turned.
proc turn_pin_paths {net} {
    set paths [decode_wire [$net getWire]]
    if {$paths eq ""} {
        return 0
    }
    set kept {}
    set turned {}
    for {set index 0} {$index < [llength $paths]} {incr index} {
        set path [turned_path $paths $index]
        if {$path eq ""} {
            lappend kept [lindex $paths $index]
        } else {
            lappend turned $path
        }
    }
    if {![llength $turned]} {
        return 0
    }
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    # Where each old point and via lies; a branch starts at its junction, and the decoder gives that place again as
    # the branch's first point, which encoded again would add a square of metal there.
    set places {}
    foreach path $paths {
        foreach element [lindex $path 5] {
            switch [lindex $element 0] {
                point {
                    set place [lrange $element 1 2]
                    dict set places [lindex $element 5] $place
                }
                via - techvia {
                    dict set places [lindex $element 2] $place
                }
            }
        }
    }
    set ids {}
    foreach path [concat $kept $turned] {
        lassign $path kind type layer junction rule elements
        if {$kind eq "branch" && [lindex $elements 0 0] eq "point" && [lrange [lindex $elements 0] 1 2] eq [dict get $places $junction]} {
            set elements [lrange $elements 1 end]
        }
        set arguments [expr {$kind eq "path" ? [list $layer $type] : [list [dict get $ids $junction] $type]}]
        if {$rule ne ""} {
            lappend arguments $rule
        }
        $encoder newPath {*}$arguments
        foreach element $elements {
            switch [lindex $element 0] {
                point {
                    lassign $element - x y ext - id
                    set new [expr {$ext eq "" ? [$encoder addPoint $x $y] : [$encoder addPoint $x $y $ext]}]
                    dict set ids $id $new
                }
                via { dict set ids [lindex $element 2] [$encoder addVia [lindex $element 1]] }
                techvia { dict set ids [lindex $element 2] [$encoder addTechVia [lindex $element 1]] }
                rect { $encoder addRect {*}[lrange $element 1 4] }
                iterm { $encoder addITerm [lindex $element 1] }
                bterm { $encoder addBTerm [lindex $element 1] }
            }
        }
    }
    $encoder end
    return [llength $turned]
}

# Gives each net that the extraction reads in pieces its pin paths turned, or where it has none its paths over runs,
# and returns those nets' names.
proc join_split_nets {block spef} {
    set split [split_nets $spef]
    foreach name $split {
        set net [spef_net $block $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "net $name of the extraction has no routed wire in the database"
        }
        set mirrors [turn_pin_paths $net]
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
        puts "SPLIT net [$net getName]: $mirrors pin paths turned, [llength $runs] paths over runs of collinear segments"
    }
    return $split
}

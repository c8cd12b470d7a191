# NETS THAT EXTRACTION READS IN PIECES
# Extraction first orders each net's wire again (OpenDB's orderWires): from the shapes that the detailed router wrote,
# it builds one path from the driver and branches from it. Where several segments and vias meet at one point, that
# ordering can miss a joint and start a second tree from another pin, although the metal touches, so that the
# parasitics leave part of the net out (R18: spare_gate_250_lo; R27: spare_gate_146_lo; R32: spare_gate_208_lo, whose
# pin path to spare_gate_208_1/S ended on a Via1 where three Metal2 segments met; in R32's routed database also
# spare_gate_104_lo and spare_gate_208_lo, each with a pin path ending on a Metal2 point of the main tree).
# Edits to the router's shapes do not steer that ordering: re-encoded paths, paths over collinear runs and lone vias
# moved onto their segments each still left a piece on R32's nets. This step therefore takes the ordering's own result
# for such a net, joins each piece at the point where it meets the tree, and marks the wire as ordered, so that every
# later extraction, sign-off's too, reads the wire as it is given. The router's patches, which the ordering drops, are
# put back. Shapes and patches stay the router's; the step checks both, and the stage's extraction afterwards checks
# that no net is left in pieces. Sourced by the join stage (join.tcl) and by extraction (extract.tcl) when it writes
# ordered wires; the SPEF reader that finds such nets is pieces.tcl.
source [file join [file dirname [info script]] pieces.tcl]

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

# Encodes the net's wire again from a list of paths as decode_wire gives them; a branch names its junction by the id
# that decode_wire gave the point or via where it starts.
proc encode_wire {net paths} {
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
    foreach path $paths {
        lassign $path kind type layer junction rule elements
        if {$kind eq "branch" && [lindex $elements 0 0] eq "point" && [lrange [lindex $elements 0] 1 2] eq [dict get $places $junction]} {
            # A later branch from that point (a patch's, R33: spare_gate_39_lo) starts at the junction.
            dict set ids [lindex $elements 0 5] [dict get $ids $junction]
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
}

# ORDERED WIRES BY NAME
# An extraction session writes the ordered wires of the nets in pieces, and the join session reads them back onto its
# own database, whose other nets keep the router's wires (the detailed router of a later metal change reads an ordered
# wire's turn into an extended pin end as a diagonal segment, DRT-1010).
proc write_wires {block names file} {
    set out [open $file w]
    foreach name $names {
        set net [spef_net $block $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "net $name of the extraction has no routed wire in the database"
        }
        set paths [decode_wire [$net getWire]]
        if {$paths eq ""} {
            error "net $name has a short or virtual path, which this step does not take"
        }
        set named {}
        foreach path $paths {
            lassign $path kind type layer junction rule elements
            if {$rule ne ""} {
                error "net $name has a path with a non-default rule, which this step does not take"
            }
            set items {}
            foreach element $elements {
                switch [lindex $element 0] {
                    point { lappend items [lreplace $element 4 4 [[lindex $element 4] getName]] }
                    via - techvia { lappend items [list [lindex $element 0] [[lindex $element 1] getName] [lindex $element 2]] }
                    rect { lappend items $element }
                    iterm {
                        set iterm [lindex $element 1]
                        lappend items [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
                    }
                    bterm { lappend items [list bterm [[lindex $element 1] getName]] }
                }
            }
            lappend named [list $kind $type [$layer getName] $junction "" $items]
        }
        puts $out [list [$net getName] $named]
    }
    close $out
}

# The wires that write_wires wrote, as {net paths} with the database's objects.
proc read_wires {block file} {
    set tech [[$block getDataBase] getTech]
    set result {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        lassign $line name named
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ordered wire of $name: no such net"
        }
        set paths {}
        foreach path $named {
            lassign $path kind type layer junction rule items
            set elements {}
            foreach item $items {
                switch [lindex $item 0] {
                    point { lappend elements [lreplace $item 4 4 [$tech findLayer [lindex $item 4]]] }
                    techvia { lappend elements [list techvia [$tech findVia [lindex $item 1]] [lindex $item 2]] }
                    via { lappend elements [list via [$block findVia [lindex $item 1]] [lindex $item 2]] }
                    rect { lappend elements $item }
                    iterm {
                        set inst [$block findInst [lindex $item 1]]
                        lappend elements [list iterm [$inst findITerm [lindex $item 2]]]
                    }
                    bterm { lappend elements [list bterm [$block findBTerm [lindex $item 1]]] }
                }
            }
            lappend paths [list $kind $type [$tech findLayer $layer] $junction "" $elements]
        }
        lappend result $net $paths
    }
    close $in
    return $result
}

# THE SHAPES OF A WIRE
# As a sorted list of {via name xmin ymin xmax ymax} and {wire layer xmin ymin xmax ymax}, each shape once.
proc wire_shapes {net} {
    set result {}
    set itr [odb::dbWirePathItr]
    $itr begin [$net getWire]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set entry [list via [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}]]
            } else {
                set entry [list wire [[$shape getTechLayer] getName]]
            }
            lappend result [concat $entry [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort -unique $result]
}

# Whether a point lies in one of the rectangles {xmin ymin xmax ymax}.
proc covered {rects x y} {
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

# Whether two shape lists draw the same metal: the same vias, and on each layer segments that cover the same area,
# however the ordering cut them up (a segment over a run of collinear ones, a segment cut where a branch meets it).
proc same_metal {first second} {
    set vias {0 {} 1 {}}
    set layers {}
    foreach side {0 1} shapes [list $first $second] {
        foreach shape $shapes {
            lassign $shape kind name x1 y1 x2 y2
            if {$kind eq "via"} {
                dict lappend vias $side $shape
            } else {
                dict lappend layers $name $side [list $x1 $y1 $x2 $y2]
            }
        }
    }
    if {[lsort -unique [dict get $vias 0]] ne [lsort -unique [dict get $vias 1]]} {
        return 0
    }
    dict for {layer pairs} $layers {
        set rects {0 {} 1 {}}
        set xs {}
        set ys {}
        foreach {side rect} $pairs {
            dict lappend rects $side $rect
            lassign $rect x1 y1 x2 y2
            lappend xs $x1 $x2
            lappend ys $y1 $y2
        }
        set xs [lsort -integer -unique $xs]
        set ys [lsort -integer -unique $ys]
        # Each cell of the grid that the edges draw is tested at its centre.
        for {set i 1} {$i < [llength $xs]} {incr i} {
            set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
            for {set j 1} {$j < [llength $ys]} {incr j} {
                set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
                if {[covered [dict get $rects 0] $x $y] != [covered [dict get $rects 1] $x $y]} {
                    return 0
                }
            }
        }
    }
    return 1
}

# JOINING THE PIECES
# The place and layer where a path ends: its last point, on the layer that its last via leads to.
proc path_end {path} {
    lassign $path kind type layer junction rule elements
    set place ""
    foreach element $elements {
        switch [lindex $element 0] {
            point {
                set place [lrange $element 1 2]
                set layer [lindex $element 4]
            }
            via - techvia {
                set via [lindex $element 1]
                set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
        }
    }
    return [list {*}$place $layer]
}

# The id of a point of the given paths at that place on that layer, or "".
proc point_at {paths members x y layer} {
    foreach index $members {
        foreach element [lindex $paths $index 5] {
            if {[lindex $element 0] eq "point" && [lindex $element 1] == $x && [lindex $element 2] == $y
                && [lindex $element 4] eq $layer} {
                return [lindex $element 5]
            }
        }
    }
    return ""
}

# The first point inside a piece's path (neither its first nor its last) that lies on a point of the tree at the same
# place on the same layer, as {index junction}: the point's index among the path's elements and the tree point's id;
# or "".
proc cut_point {paths members path} {
    set elements [lindex $path 5]
    set last [expr {[llength $elements] - 1}]
    while {$last > 0 && [lindex $elements $last 0] ne "point"} {
        incr last -1
    }
    for {set index 1} {$index < $last} {incr index} {
        set element [lindex $elements $index]
        if {[lindex $element 0] ne "point"} {
            continue
        }
        set at [point_at $paths $members [lindex $element 1] [lindex $element 2] [lindex $element 4]]
        if {$at ne ""} {
            return [list $index $at]
        }
    }
    return ""
}

# A piece's path as a branch from the junction at its end: the same points, extensions and vias in reverse order,
# each point with the vias that followed it, ending on its pin if it started on one. A branch's first point, at its
# junction, adds no metal.
proc turned_piece {path junction} {
    lassign $path kind type layer - rule elements
    lassign [path_end $path] x y end_layer
    set groups {}
    set pins {}
    foreach element $elements {
        switch [lindex $element 0] {
            point { lappend groups [list $element] }
            via - techvia {
                if {![llength $groups]} {
                    return ""
                }
                lset groups end [concat [lindex $groups end] [list $element]]
            }
            iterm - bterm { lappend pins $element }
            default { return "" }
        }
    }
    if {[llength $pins] > 1 || ([llength $pins] == 1 && [lindex $elements 1 0] ni {iterm bterm})} {
        return ""
    }
    set turned {}
    foreach group [lreverse $groups] {
        lappend turned [lindex $group 0]
        foreach via [lreverse [lrange $group 1 end]] {
            lappend turned $via
        }
    }
    return [list branch $type $end_layer $junction $rule [concat $turned $pins]]
}

# Joins each piece of an ordered wire to the tree of its first path, and returns the new list of paths. A piece is a
# plain path after the first, with the branches that hang on it. One that starts on a point of the tree becomes a
# branch from there; one that starts at a pin and ends on a point of the tree is turned round to end at its pin; one
# whose path passes through a point of the tree is cut there into two branches from it (R33: spare_gate_39_lo, whose
# pin path from spare_gate_39_7/A passed through the Metal2 point where a branch of the main tree ended).
proc join_pieces {name paths} {
    set owner {}
    set tree {}
    for {set index 0} {$index < [llength $paths]} {incr index} {
        lassign [lindex $paths $index] kind type layer junction
        if {$kind eq "path"} {
            set tree $index
        } elseif {[dict exists $owner $junction]} {
            set tree [dict get $owner $junction]
        } else {
            error "net $name: branch $index starts at junction $junction, which no earlier path holds"
        }
        dict lappend members $tree $index
        foreach element [lindex $paths $index 5] {
            if {[lindex $element 0] in {point via techvia}} {
                dict set owner [lindex $element end] $tree
            }
        }
    }
    set joined [dict get $members 0]
    set order $joined
    set pieces [lrange [dict keys $members] 1 end]
    while {[llength $pieces]} {
        set left {}
        foreach piece $pieces {
            set path [lindex $paths $piece]
            lassign [lindex $path 5 0] - x y - layer
            set start [point_at $paths $joined $x $y $layer]
            lassign [path_end $path] x y layer
            set end [point_at $paths $joined $x $y $layer]
            # A branch that starts with a pin takes the pin's node in extraction, not the junction's: a piece from a
            # pin is turned round.
            if {$start ne "" && [lindex $path 5 1 0] ni {iterm bterm}} {
                lset paths $piece [lreplace $path 0 0 branch]
                lset paths $piece 3 $start
            } elseif {$end ne ""} {
                set turned [turned_piece $path $end]
                if {$turned eq ""} {
                    error "net $name: the piece from path $piece ends on the tree but cannot be turned round"
                }
                lset paths $piece $turned
            } elseif {[set cut [cut_point $paths $joined $path]] ne ""} {
                # A point of the tree lies inside the piece's path: the part before it is turned round into a branch
                # from there, the part after it becomes a second branch from there, and branches that hung on the
                # piece's point at that place hang on the tree's.
                lassign $cut index at
                lassign $path kind type layer - rule elements
                set point [lindex $elements $index]
                if {[lindex $elements $index+1 0] in {iterm bterm}} {
                    error "net $name: the piece from path $piece meets the tree at a pin, where it cannot be cut"
                }
                set turned [turned_piece [list path $type $layer {} $rule [lrange $elements 0 $index]] $at]
                if {$turned eq ""} {
                    error "net $name: the piece from path $piece meets the tree inside but cannot be turned round"
                }
                lset paths $piece $turned
                set rest [llength $paths]
                lappend paths [list branch $type [lindex $point 4] $at $rule [lrange $elements $index end]]
                foreach member [dict get $members $piece] {
                    if {[lindex $paths $member 3] eq [lindex $point 5]} {
                        lset paths $member 3 $at
                    }
                }
                dict set members $piece [linsert [dict get $members $piece] 1 $rest]
            } else {
                lappend left $piece
                continue
            }
            lappend joined {*}[dict get $members $piece]
            lappend order {*}[dict get $members $piece]
        }
        if {[llength $left] == [llength $pieces]} {
            error "net $name: [llength $left] pieces meet the tree at no point of it"
        }
        set pieces $left
    }
    return [lmap index $order {lindex $paths $index}]
}

# PATCHES
# The router's patches (rectangles that fill a short segment up to the minimum area) are no shapes of a wire path, and
# the ordering drops them (R32: without the patch at (3299.04, 1207.92) um on Metal2, sign-off's routing check found
# a Metal2 min-area fault on spare_gate_208_lo). Each is put back as a branch that starts at a point or via of the
# joined wire at its place and draws only the rectangle.

# A wire's patches as a sorted list of {layer x y dx1 dy1 dx2 dy2}: the layer and place where each is drawn.
proc wire_patches {paths} {
    set result {}
    foreach path $paths {
        lassign $path kind type layer junction rule elements
        set place ""
        foreach element $elements {
            switch [lindex $element 0] {
                point {
                    set place [lrange $element 1 2]
                    set layer [lindex $element 4]
                }
                via - techvia {
                    set via [lindex $element 1]
                    set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
                }
                rect {
                    lappend result [concat [$layer getName] $place [lrange $element 1 4]]
                }
            }
        }
    }
    return [lsort $result]
}

# Branches that draw the given patches, each from a point of the paths at its place on its layer, or else from a via
# there that leads to that layer, since a branch from a via starts on the layer that the via leads to.
proc patch_branches {name paths patches} {
    set branches {}
    foreach patch $patches {
        lassign $patch layer_name x y dx1 dy1 dx2 dy2
        set at_point ""
        set at_via ""
        foreach path $paths {
            set layer [lindex $path 2]
            set place ""
            foreach element [lindex $path 5] {
                switch [lindex $element 0] {
                    point {
                        set place [lrange $element 1 2]
                        set layer [lindex $element 4]
                        if {$place eq [list $x $y] && [$layer getName] eq $layer_name && $at_point eq ""} {
                            set at_point [lindex $element 5]
                        }
                    }
                    via - techvia {
                        set via [lindex $element 1]
                        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
                        if {$place eq [list $x $y] && [$layer getName] eq $layer_name && $at_via eq ""} {
                            set at_via [lindex $element 2]
                        }
                    }
                }
            }
        }
        set junction [expr {$at_point ne "" ? $at_point : $at_via}]
        if {$junction eq ""} {
            error "net $name: no point or via of the joined wire at the patch $patch"
        }
        lappend branches [list branch ROUTED NULL $junction "" [list [list rect $dx1 $dy1 $dx2 $dy2]]]
    }
    return $branches
}

# Gives each net of the file its ordered wire with the pieces joined and the router's patches, marked as ordered;
# returns the nets' names.
proc join_split_nets {block file} {
    set names {}
    foreach {net paths} [read_wires $block $file] {
        set name [$net getName]
        set before [wire_shapes $net]
        set raw [decode_wire [$net getWire]]
        if {$raw eq ""} {
            error "net $name has a short or virtual path, which this step does not take"
        }
        set patches [wire_patches $raw]
        encode_wire $net $paths
        set ordered [wire_shapes $net]
        set joined [join_pieces $name $paths]
        encode_wire $net [concat $joined [patch_branches $name $joined $patches]]
        $net setWireOrdered 1
        set after [wire_shapes $net]
        if {$after ne $ordered} {
            error "net $name: the joined wire's shapes differ from the ordered wire's"
        }
        if {![same_metal $before $ordered]} {
            error "net $name: the ordered wire draws other metal than the router's"
        }
        if {[wire_patches [decode_wire [$net getWire]]] ne $patches} {
            error "net $name: the joined wire's patches differ from the router's"
        }
        puts "SPLIT net $name: joined, [llength $paths] paths, [llength $patches] patches"
        lappend names $name
    }
    return $names
}

# Self-test of the join stage's own checks and joining (flow/split_nets.tcl) on small hand-written wires: each check
# must pass on a good input and fail on a bad one. Run by 'make join-selftest', ahead of the join stage and in CI.
source [file join [file dirname [info script]] .. flow split_nets.tcl]
set failures 0
proc expect {name got want} {
    global failures
    if {$got ne $want} {
        puts "FAIL $name: got $got, expected $want"
        incr failures
    } else {
        puts "ok   $name"
    }
}
# A via object as the wire decoder gives it: Via1 joins Metal1 below to Metal2 above.
proc Via1 {method} {
    return [dict get {getBottomLayer Metal1 getTopLayer Metal2} $method]
}

# same_metal: two segments against one over both; a shorter one; a via missing; metal on another layer.
set router {{via Via1 0 0 10 10} {wire Metal2 0 0 100 10} {wire Metal2 100 0 200 10}}
expect "same metal, one segment over two" [same_metal $router {{via Via1 0 0 10 10} {wire Metal2 0 0 200 10}}] 1
expect "other metal, shorter segment" [same_metal $router {{via Via1 0 0 10 10} {wire Metal2 0 0 190 10}}] 0
expect "other metal, via missing" [same_metal $router {{wire Metal2 0 0 100 10} {wire Metal2 100 0 200 10}}] 0
expect "other metal, extra layer" [same_metal $router [concat $router {{wire Metal3 0 0 5 5}}]] 0

# join_pieces: the tree runs on Metal2 from (0,0) to (100,0).
set tree {path ROUTED Metal2 {} {} {{point 0 0 {} Metal2 1} {iterm DRIVER} {point 100 0 {} Metal2 2}}}
# A pin path that ends on the tree's point (100,0) on Metal2 is turned round into a branch from it.
set piece {path ROUTED Metal2 {} {} {{point 100 50 {} Metal2 3} {iterm LOAD} {point 100 0 {} Metal2 4}}}
expect "pin piece ending on a point is turned" [lindex [join_pieces n [list $tree $piece]] 1] \
    {branch ROUTED Metal2 2 {} {{point 100 0 {} Metal2 4} {point 100 50 {} Metal2 3} {iterm LOAD}}}
# A pin path on Metal1 whose Via1 ends at the tree's point: the branch goes down the via to the pin.
set via_piece {path ROUTED Metal1 {} {} {{point 100 0 {} Metal1 5} {iterm LOAD} {techvia Via1 6}}}
expect "pin piece ending on a via is turned" [lindex [join_pieces n [list $tree $via_piece]] 1] \
    {branch ROUTED Metal2 2 {} {{point 100 0 {} Metal1 5} {techvia Via1 6} {iterm LOAD}}}
# A piece without a pin that starts on the tree becomes a branch from there.
set stub {path ROUTED Metal2 {} {} {{point 0 0 {} Metal2 7} {point 0 80 {} Metal2 8}}}
expect "pinless piece starting on the tree is a branch" [lindex [join_pieces n [list $tree $stub]] 1] \
    {branch ROUTED Metal2 1 {} {{point 0 0 {} Metal2 7} {point 0 80 {} Metal2 8}}}
# A pin path that passes through the tree's point (100,0) on Metal2 is cut there: the part from its pin is turned round,
# the rest is a branch from the tree's point, and its branch from the cut point hangs on the tree's point.
set through {path ROUTED Metal1 {} {} {{point 100 -50 {} Metal1 20} {iterm A} {techvia Via1 21} {point 100 0 {} Metal2 22}
    {point 100 60 {} Metal2 23} {techvia Via1 24} {iterm B}}}
set through_branch {branch ROUTED Metal2 22 {} {{point 100 0 {} Metal2 25} {point 130 0 {} Metal2 26} {iterm C}}}
expect "pin piece passing through a point is cut" [lrange [join_pieces n [list $tree $through $through_branch]] 1 end] \
    [list {branch ROUTED Metal2 2 {} {{point 100 0 {} Metal2 22} {point 100 -50 {} Metal1 20} {techvia Via1 21} {iterm A}}} \
        {branch ROUTED Metal2 2 {} {{point 100 0 {} Metal2 22} {point 100 60 {} Metal2 23} {techvia Via1 24} {iterm B}}} \
        {branch ROUTED Metal2 2 {} {{point 100 0 {} Metal2 25} {point 130 0 {} Metal2 26} {iterm C}}}]
# A piece whose pin sits at the point where it meets the tree cannot be cut there, and stops the step.
set pin_at_cut {path ROUTED Metal2 {} {} {{point 100 -50 {} Metal2 27} {point 100 0 {} Metal2 28} {iterm D}
    {point 100 60 {} Metal2 29}}}
expect "piece with a pin at the cut stops the step" [catch {join_pieces n [list $tree $pin_at_cut]}] 1
# A piece that meets the tree at no point stops the step.
set lone {path ROUTED Metal2 {} {} {{point 500 50 {} Metal2 9} {iterm FAR} {point 500 0 {} Metal2 10}}}
expect "lone piece stops the step" [catch {join_pieces n [list $tree $piece $lone]}] 1
# The same place on another layer is no joint.
set other_layer {path ROUTED Metal3 {} {} {{point 100 50 {} Metal3 11} {iterm LOAD} {point 100 0 {} Metal3 12}}}
expect "piece on another layer stops the step" [catch {join_pieces n [list $tree $other_layer]}] 1

# Patches: layers as the decoder gives them answer getName.
proc Metal1 {method} { return Metal1 }
proc Metal2 {method} { return Metal2 }
set patched {{path ROUTED Metal2 {} {} {{point 0 0 {} Metal2 1} {point 100 0 {} Metal2 2}}}
    {path ROUTED Metal2 {} {} {{point 100 0 {} Metal2 3} {rect -100 0 100 240}}}}
expect "a patch is found where it is drawn" [wire_patches $patched] {{Metal2 100 0 -100 0 100 240}}
expect "a wire without the patch differs" [expr {[wire_patches [lrange $patched 0 0]] eq [wire_patches $patched]}] 0
expect "a patch hangs on the point at its place" \
    [patch_branches n [lrange $patched 0 0] {{Metal2 100 0 -100 0 100 240}}] {{branch ROUTED NULL 2 {} {{rect -100 0 100 240}}}}
expect "a patch on a via's layer hangs on the via" \
    [patch_branches n [list $via_piece] {{Metal2 100 0 -100 0 100 240}}] {{branch ROUTED NULL 6 {} {{rect -100 0 100 240}}}}
expect "a patch with nothing at its place stops the step" \
    [catch {patch_branches n [lrange $patched 0 0] {{Metal2 500 0 -100 0 100 240}}}] 1

# split_nets: a net whose resistors leave one pin apart is in pieces.
set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] join_selftest_[pid].spef]
set file [open $spef w]
puts $file {*NAME_MAP
*1 whole
*2 split
*D_NET *1 0.1
*CONN
*I *10:Y O
*I *11:A I
*CAP
*RES
1 *10:Y *1:1 1
2 *1:1 *11:A 1
*END
*D_NET *2 0.1
*CONN
*I *12:Y O
*I *13:A I
*I *14:A I
*CAP
*RES
1 *12:Y *2:1 1
2 *2:1 *13:A 1
3 *14:A *2:5 1
*END}
close $file
expect "split_nets finds the net in pieces" [split_nets $spef] split
file delete $spef

if {$failures} {
    puts "SELFTEST FAIL: $failures"
    exit 1
}
puts "SELFTEST PASS"

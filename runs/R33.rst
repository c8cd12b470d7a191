R33: the receiver repairs laid out from a clean checkout
========================================================

Run R33 is ``make signoff THREADS=12`` in a new worktree of main whose
build folder started empty (28 December, 08:59), at 9911ef9: R32's RTL,
testbench and flow, with the join stage after the ECO (``5_join``). During
the clock tree stage the worktree moved to 327f185 (the join stage's patch
branches, 972ca81, and documents), none of whose files is an input of a
stage before the join.

Flow up to the ECO
------------------

Stage times from the log files' times (12 threads). Every figure up to the
ECO's first round equals R32's, at the same thread count:

==========================  ========  =========================================================
stage                       time      result
==========================  ========  =========================================================
synthesis to scan           3 min     done 09:01:44
placement and repair        6 min     setup -0.543 ns at slow (ideal clocks)
clock tree and repair       22 min    setup -0.400 ns at slow, hold -0.018 ns at fast
global route                6 min     no overflow; setup -1.244 ns, hold -0.172 ns
detailed route              22 min    0 violations; 62 nets over the antenna rule
ECO                         64 min    see below
==========================  ========  =========================================================

The ECO's lines::

    ECO before: setup -0.210 ns, hold -0.123 ns, antenna nets 62, capacitance pins 0, clock skew 0.366 ns (latest 3.483), leads over 0
    ECO hold cells removed from setup paths 0: setup -0.200 ns, hold -0.090 ns
    ECO cells added or resized 455
    ECO nets cleared for routing 95141
    ECO round 2 before: setup -0.031 ns, hold -0.062 ns, antenna nets 1
    ECO round 2 spare clusters added 1
    ECO after: setup +0.077 ns, hold +0.016 ns, capacitance pins 0, clock skew 0.383 ns (latest 3.482)

First stop: the join stage
--------------------------

The ECO's extraction read two tie nets in pieces, and the join stage
stopped on the second (11:04)::

    JOIN nets in pieces on the ECO's extraction: 2 spare_gate_208_lo spare_gate_39_lo
    SPLIT net spare_gate_208_lo: joined, 14 paths, 4 patches
    Error: join.tcl, 33 net spare_gate_39_lo: 1 pieces meet the tree at no point of it

In the extraction's ordering of ``spare_gate_39_lo`` the second piece is a
pin path from ``spare_gate_39_7/A`` (a Via1 up to Metal2) through the
Metal2 point (1058.40, 1253.28) um to ``spare_gate_39_2/B``, with three
branches from that point. A branch of the main tree ends at the same
point, inside the piece's path, where neither of the stage's two joints
(a piece starting or ending on the tree) applies. The stage now cuts such
a piece there: the part from its pin is turned round into a branch from
the tree's point, the rest becomes a second branch from it, and the
piece's branches from the cut point hang on the tree's point (a3d9643;
the self-test has two more cases, 17 in all, each new one seen to fail
with the cut undone). A scratch run of the stage on a copy of R33's saved
ECO database then stopped on the router's patches: a patch at the first
point of a branch, a point that the encoding leaves out since it repeats
the junction, had nothing to hang on (``key "101" not known``). A branch
from such a point now starts at the junction (30dc25c). The scratch run
at 3 threads then joined both nets::

    SPLIT net spare_gate_208_lo: joined, 14 paths, 4 patches
    SPLIT net spare_gate_39_lo: joined, 14 paths, 6 patches
    JOIN nets joined: 2 spare_gate_208_lo spare_gate_39_lo
    JOIN nets in pieces after joining: 0

and ``signoff run --only parasitics,routing`` (3 threads) on a scratch
configuration naming that joined database passed::

    PASS  parasitics   3 of 3 items passed, 291 s
    PASS  routing      6 of 6 items passed, 527 s

The ECO's stamp hashed ``flow/split_nets.tcl``, whose only use in the ECO
is the SPEF reader that counts nets in pieces, so make resumed on a3d9643
with the ECO running again. That run was stopped six minutes in; the reader
moved to ``flow/pieces.tcl`` (30dc25c), which the ECO's stamp now hashes in
place of the join code, and make restarted at 30dc25c (18:06), running the
ECO once more from the saved routed database.

Second attempt: ECO, join and final stages
------------------------------------------

The ECO ran again from 18:07 to 19:11 (64 min at 12 threads) and gave the
same lines as the first attempt, to the last figure. The join stage
(19:11 to 19:13) joined both nets as in the scratch run above, and the
final stage and the GDS ended at 19:15. The layout picture of the final
GDS is ``R33_layout.png`` (``scripts/layout_picture.py``).

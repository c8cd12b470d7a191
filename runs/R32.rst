R32: the receiver repairs laid out, from a clean checkout
=========================================================

Run R32 is ``make signoff THREADS=12`` in a new worktree of main at 483174c,
whose build folder started empty (28 December, 02:34). 483174c carries the
three receiver repairs (README, section Receiver repairs since release
1.0.1), the regenerated stepping B patch (the same changes on the new line
numbers of ``basalt_rx.sv``) and stepping B's own chain checks, scan shift
and reset simulations in ``signoff-stepb``. The flow is R27's. During the
detailed route the worktree moved to 2871188 (the testbench's new directed
runs, the pending list in ``tb/pending``, the documents), none of whose
files is an input of a flow stage, and later to the two ECO fixes below
(d3008f5).

Bench before the layout
-----------------------

``signoff run --only lock,design,bench`` on 2871188 passed 16 of 16 items on
the base and on stepping B's patched copy (``make stepb-rtl``). The same
testbench on the RTL of 595982c (release 1.0.1's receiver) failed the three
runs that carry the new directed runs (13 of 16)::

    deadlock: 1 of 3 held returns not taken 16144 cycles after the step began (byte 2 of return 2, renc_ready 0)
    STEPS reads 1 15 cycles after step 1 began, during its clearing seeding
    report 28b806b00400060b has step 3, but STEPS read 4 at its dispatch
    report 28b846d00400060b after the disabled copy of step 3: cancelled 1 and step 5, expected 1 and 6
    residual word 1303 of half 0 reads fb8b0367fbec04e0, the new samples give 0080000000800100 (inside the packet's span)
    a return for slot 0 tag 0 in ESTIMATE was not read whole in 1,000 cycles (3 of 32 bytes)
    STATUS 00000000: the early return did not set PROTOCOL_ERROR

Coverage and mutants (``--only coverage,mutants``, default draw) passed on
2871188 with the survivors that the README lists. Before the test changes,
the mended RTL failed two existing checks that encode the old rules
(``step``: "STEPS is 3, expected 4 to 4"; ``queue``: "OVERRUN not set with
both halves waiting"), and both checks now follow the documents.

Flow
----

Stage times from the log files' times (12 threads):

==========================  ========  =========================================================
stage                       time      result
==========================  ========  =========================================================
synthesis to scan           3 min     68,874 cells (sign-off's ``size``)
placement and repair        8 min     setup -0.543 ns at slow (ideal clocks)
clock tree and repair       25 min    setup -0.400 ns at slow, hold -0.018 ns at fast
global route                9 min     no overflow (28.23%); setup -1.244, hold -0.172 ns
detailed route              25 min    no violation
ECO, first attempt          60 min    stopped in round 2 on GRT-0116
ECO, second attempt         74 min    stopped in round 2 on DRT-0352
ECO, third attempt          76 min    round 2 routed clean; stopped by its own check on a net
                                      in pieces (spare_gate_208_lo)
==========================  ========  =========================================================

``signoff run --early`` on ``4_scan.odb`` passed (sdc 21 of 21, exceptions
3 of 3).

The ECO's lines, equal in both attempts up to the stop::

    ECO before: setup -0.210 ns, hold -0.123 ns, antenna nets 62, capacitance pins 0, clock skew 0.366 ns (latest 3.483), leads over 0
    ECO hold cells removed from setup paths 0: setup -0.200 ns, hold -0.090 ns
    ECO port buffer on scan_in[7]
    ECO cells added or resized 455
    ECO nets cleared for routing 95141
    ECO round 2 before: setup -0.031 ns, hold -0.062 ns, antenna nets 1
    ECO round 2 cells beyond 100 um of a spare cluster: 1
    ECO round 2 spare clusters added 1
    ECO round 2 cells added or resized 308, buffers upsized or added for antennas 1, nets cleared 1564

Before the ECO the flow's figures are much nearer the bar than R27's
(-0.627 and -0.205 ns), but still outside it (-0.1 and -0.02 ns), so the
``flow_convergence`` row stands.

First stop: the incremental global route of round 2 ended with overflow::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its report (``5_eco_round_congestion.rpt``) lists 38 gcells over by 1 to 3
horizontal tracks (31 by 1, 5 by 2, 2 by 3), all in the logic block between
x = 2,360 and 3,400 um and y = 380 and 860 um, among the scheduler's slot
and report registers and the bank ports' nets. The first round's full route
allows congestion and had none; round 2's incremental route did not allow
it, so any overflow stopped the stage. R20 and R27 had none there. The fix
(88e3f53) allows it, and the detailed router clears it.

Second stop: with the overflow allowed, round 2's detailed route ended clean
(238, 2 and 0 violations), and its antenna check found 3 nets. The antenna
repair routed them again on the global grid without the option, which
marked the guides congested, and the detailed route after it refused
them::

    [ERROR DRT-0352] Input route guides are congested.

The fix (d3008f5) gives the repair ``-allow_congestion`` as well. Each time
the worktree moved to the fix and ``make signoff`` resumed from the ECO,
whose stamp had changed; the stages before it kept their databases. Round
1 gave the same lines each time, at the same thread count.

Third stop: round 2's detailed route and its antenna round ended clean (2,
then 0 violations). The extraction of the saved stage read two nets in
pieces, and the paths over their collinear runs joined one of them::

    SPLIT net spare_gate_208_lo: 0 pin paths turned, 4 paths over runs of collinear segments
    SPLIT net spare_gate_39_lo: 0 pin paths turned, 4 paths over runs of collinear segments
    ECO nets in pieces on extraction: 2 spare_gate_208_lo spare_gate_39_lo
    ECO nets in pieces after the paths over runs: 1 spare_gate_208_lo
    Error: eco.tcl, 542 nets still in pieces on extraction: spare_gate_208_lo

In the extraction of the saved stage (``5_eco_after.spef``) the tie net's
resistor network holds every pin but the S input of the spare mux
``spare_gate_208_1``, whose one resistor ends on a node that nothing else
reaches. Its wire (41 paths, every one a plain path, no branch and no pin
element) reaches S by a Via1 at (3306.24, 1201.20) um and one vertical
Metal2 segment up to (3306.24, 1203.72) um. There that segment ends where
two horizontal Metal2 segments meet, where another pin's Via1 lands, and
inside the path over their run. The segment is collinear with nothing, so
no path over a run covers it, and it has no pin element, so no pin path is
turned. This is a third form of the fault (R18: plain segments meeting at a
point; R27: a pin path ending on a branch's point).

Two trials on a copy of the saved stage (``5_eco.odb``, scratch sessions
at 8 and 12 threads, not kept) did not join the net:

* The wire encoded again as one tree, each path a branch from the point or
  via where it meets the tree so far (turned round where it meets it at its
  end). The net's shapes were equal before and after (37 of
  ``spare_gate_208_lo``, 41 of ``spare_gate_39_lo``), but the flow's
  extraction (``flow/extract.tcl``) then read two of the net's pins
  (``171809:A``, ``173151:S``) on nodes of their own, so the extractor's own
  ordering of the wire, not its encoding, leaves them out.
* The net's wire destroyed and routed again (incremental global route, then
  a detailed route of the design). The new route was read in pieces too, and
  so were 101 clock nets, whose wires that session's route drew again
  without the flow's clock settings.

Neither change went into the flow.

The join stage (9911ef9)
------------------------

A third trial on R32's saved databases found the cause and went into the
flow. Extraction first orders each net's wire again (OpenDB's
``orderWires``), and it skips a net whose wire is marked as already
ordered. On the saved stage that ordering made ``spare_gate_208_lo`` one
tree from the tie cell and a second path from ``spare_gate_208_1/S``, whose
Via1 ends at (3306.24, 1203.72) um, a Metal2 point of the tree. The trials
ran in scratch sessions that kept only the tested nets' wires and extracted
them (about 9 s each); none of these edits went into the flow:

* the lone via moved onto the vertical segment that ends at its place, in
  one path: joined on the saved stage, but only with the paths over runs
  that the ECO had added;
* every lone via of the net moved onto its segment: still in pieces (a pin
  path from ``spare_gate_208_1/A0`` was left ending on a Metal2 point);
* on the routed database (``5_route.odb``), whose extraction read
  ``spare_gate_208_lo`` and ``spare_gate_104_lo`` in pieces, the lone vias
  moved joined ``spare_gate_104_lo`` only.

What joined every case: the extraction's own ordering of the net, with each
piece that meets the tree at its end turned round into a branch from that
point, encoded as the net's wire and marked as ordered. On the saved stage
and on the routed database (both nets) the next extraction, in a new
session, read each net whole. That is the new stage ``5_join``
(``flow/join.tcl``, ``flow/split_nets.tcl``, 9911ef9).

``signoff run --only parasitics,routing`` (sign-off's own extraction and
routing check, at 3 threads) on a scratch configuration naming the joined
database passed parasitics at all three corners, where the same check on
the saved ECO stage had failed at each: ``1 of 96330 loaded nets have no or
partial parasitics (unrouted or open?): spare_gate_208_lo``. Its routing
check failed one item, ``rules/Min_Area/Metal2: 1 ...: spare_gate_208_lo at
3299.040 1207.920 um``: the ordering drops the router's patches, and the
joined wire had lost the Metal2 patch there. The stage now puts each of the
router's patches back as a branch from the joined wire's point or via at
its place, and checks that the patches equal the router's (972ca81). On
R32's full ``5_eco.odb`` it then took 2 min 24 s at 3 threads::

    JOIN nets in pieces on the ECO's extraction: 1 spare_gate_208_lo
    SPLIT net spare_gate_208_lo: joined, 20 paths, 4 patches
    JOIN nets joined: 1 spare_gate_208_lo
    JOIN nets in pieces after joining: 0

and the same sign-off run on its output passed both checks::

    PASS  parasitics   3 of 3 items passed, 382 s
    PASS  routing      6 of 6 items passed, 531 s

Not run on R32: the final stage, the
GDS, stepping B's respin and the sign-off of both revisions. The run's processes held 11.8 GB of resident
memory at their highest, summed every 15 s, in the ECO's third attempt.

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

Sign-off of the base
--------------------

``signoff run`` on the base (4 threads, beside stepping B's) ended at
20:45::

    SIGNOFF PASS basalt_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.350 ns at slow and hold +0.059 ns at fast (func and
shift); power 50.64 mW on the workload run; cell area 1,515,953 um2; IR
drop 0.113%; no DRC marker; LVS clean; goals 5 of 5 (the release 1.1
targets of 53.4 mW and 1,570,000 um2 among them). DRC took 87 min of the
run (5,210 s).

The project's own scripts on the base's final files:

* ``check-floorplan``: FLOORPLAN CHECK PASSED.
* ``check-clocks``: misses at slow, as before (``clock_report``): clk
  insertion 3.482 ns (limit 3.0 ns) and spread 0.383 ns (limit 0.3 ns) over
  9,455 registers; typical (2.286 and 0.296 ns) and fast (1.638 and
  0.289 ns) pass; each SRAM's A_CLK leads its registers by 0.548 to
  0.768 ns at slow.
* ``check-spares``: misses, for the first time::

      SPARES clusters 294 spare_cells 3501 spare_flops 283 spare_area_um2 45596 cell_area_um2 1515953 share_pct 3.01 cells_beyond_100um 0 farthest_um 99.9
      SPARES FAIL spare share 3.01% outside 2.0 to 3.0%

  The spares stage placed 286 gate clusters, the global route stage added
  7 and the ECO 1 (cells that repair had put beyond 100 um of a cluster).
  R27, with a similar cell area (1,510,704 um2), had 288 clusters and
  2.93%. Listed as ``spare_share``; this run does not lay the base out
  again.
* ``hold-cells``: HOLD_CELLS PASS (1,882 delay cells, none listed).
* ``scan-sim``: SCAN PASS, 8 chains of 84 to 1,351 flops, 4,069 cycles each.
* ``reset-sim``: RESET PASS, 212 samples of the control outputs, none
  unknown.

Stepping B on R33
-----------------

The respin (19:16 to 19:43) built the two changes from 25 gates and 1 flop
and 23 gates and 4 flops, routed them clean and passed its antenna round.
Its sign-off failed one item::

    FAIL  slack        38 of 39 items passed, 853 s
        fail setup/func/slow_1p08V_125C: -0.040634 ns (at least 0), u_banks/seed_read_valid$_DFFE_PN0P_/Q to u_canceller/cnl_rmw_replica[0]$_DFFE_PP_/D; 11 of 19788 endpoints miss, by 0.2628 ns in all

Every other item passed (drc in 4,940 s), and the run's last line was::

    SIGNOFF FAIL basalt_rx-b (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

Stepping B's own scripts, which this run reached for the first time, all
passed on that respin: ``layer-compare`` (only Metal1 to Metal5 and Via1
to Via4 differ), ``respin-gates`` (25 gates and 1 flop, 23 gates and 4
flops, against 30), ``check-floorplan`` on its final database (FLOORPLAN
CHECK PASSED), ``scan-sim`` on its final netlist (SCAN PASS, the same 8
chains) and ``reset-sim`` (RESET PASS, 212 samples, none unknown).
``make signoff`` ended with ``SIGN-OFF FAILED`` (21:18): stepping B's
slack, and the base's clock and spare checks.

The base times the same endpoint at +0.350 ns. On the failing path the
base net ``u_banks/_02968_``, driven by the nand3_1 ``u_banks/_08572_``,
took a fourth load, a spare nand2 (gate 7 of the arbiter's change) 56 um
away: its load rose from 26 to 44 fF, the gate's delay from 0.369 to
0.558 ns and its slew from 0.396 to 0.625 ns, and the slower slew cost the
gates after it as much again (an own STA session on sign-off's parasitics
of both revisions; the respin had logged the net as critical, 0.077 ns at
its driver on the flow's view). That spare nand2 computes the NAND of
``_02968_`` and ``_02969_``, which the base gate ``u_banks/_08663_``
already computes on the same two nets, and the patch had copied it since
the stimulus leaves those nets almost constant. The patch now uses no
spare gate for a function that an untouched base gate on the same base
nets computes, and reads that gate's output instead (50acce1). On R33's
base it dropped three such nand2s from the arbiter's change (22 gates and
1 flop)::

    RESPIN spare sg13g2_nand2_1 on u_banks/_02968_ u_banks/_02969_ not used: base u_banks/_08663_ computes it (u_banks/_03031_)
    RESPIN spare sg13g2_nand2_1 on u_banks/_02956_ u_banks/_02957_ not used: base u_banks/_08661_ computes it (u_banks/_03030_)
    RESPIN spare sg13g2_nand2_1 on u_banks/_02924_ u_banks/_02928_ not used: base u_banks/_08657_ computes it (u_banks/_03028_)

An own STA session on the flow's extraction (``6_final.spef``, not
sign-off's) read the worst setup slack at slow +0.405 ns on the first
respin and +0.608 ns on the new one, and +0.691 ns through ``_08572_``.

Stepping B respun again and both revisions signed off (50acce1)
----------------------------------------------------------------

A second worktree at 50acce1 took a copy of R33's build folder, so the
base's stages did not run again (their inputs are unchanged by 50acce1,
whose only file is ``scripts/respin_patch.py``). ``make stepb THREADS=4``
(20:22 to 20:46) built the arbiter's change from 22 gates and 1 flop and
the saturation flag's from 23 gates and 4 flops; the respin's own view
(scan_en and test_mode free) read setup -0.010 ns at slow (total -0.015 ns).
``make signoff THREADS=12`` then ran from 21:07 to 22:43 and ended::

    SIGNOFF PASS basalt_rx-b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS basalt_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Stepping B's sign-off figures: setup +0.281 ns at slow (func, from
``u_banks/seed_read_valid`` to ``u_canceller/cnl_rmw_replica[1]``), hold
+0.059 ns at fast, power 50.65 mW on the workload run, cell area
1,515,953 um2, IR drop 0.111%, no DRC marker, LVS clean, 168 nets routed
again. The base's figures are those above. Stepping B's own scripts passed
again (``layer-compare``, ``respin-gates``, ``check-floorplan``,
``scan-sim`` with the same 8 chains, ``reset-sim``), and the base's
``check-clocks`` and ``check-spares`` missed with the same lines, their
files being R33's. ``make signoff`` ended with ``SIGN-OFF FAILED`` on
those two. The memory sampled over the session peaked at 40.8 GB (every
process of the make, every 15 s).

This make is not the single make from a clean checkout that signs off both
revisions: the base's layout is R33's and stepping B's respin came from a
copy of its folder. The spares' share is mended in the spares stage
(47ffaf1), which lays the base out again.

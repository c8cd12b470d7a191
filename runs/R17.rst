R17: one make signoff from a clean checkout at 4069fe3, both revisions
======================================================================

Run R17 is ``make signoff THREADS=8`` in a new worktree of main at 4069fe3,
whose build folder started empty. Since R15 (014e067) the flow's inputs for
the base have not changed; stepping B's respin carries fada7cb's load checks,
refinement and reset rule, and its equivalence netlist comes from
``scripts/stepb_synth_graft.py``. The run built the base from synthesis to
GDS at 8 threads, then ran stepping B's ECO at 4 threads on the base's final
database and ``signoff run`` on both revisions side by side (4 threads each,
both with ``--record``), and every own script. Release 1.0 rests on this run.

Flow
----

Stage times from the log files' times:

==========================  ========  =========================================================
stage                       time      result
==========================  ========  =========================================================
synthesis to scan           2 min     69,059 cells
placement and repair        8 min
clock tree and repair       25 min    setup -0.109 ns at slow, hold +0.029 ns at fast
global route                7 min     no overflow
detailed route              26 min    no violation
ECO                         106 min   two rounds
final views and GDS         3 min     58% of the core
==========================  ========  =========================================================

The base took 2 h 57 min to GDS. ``5_route.odb``, ``6_final.odb`` and
``6_final.def`` have the MD5 sums of R15's (and so of R14's); the GDS files
differ only in the dates that the stream writes. Every figure of the base's
flow is therefore R14's and R15's, among them the ECO's last line::

    ECO after: setup 0.052 ns, hold 0.050 ns, capacitance pins 0, clock skew 0.362 ns (latest 2.974)

The layout picture of this database is runs/R14_layout.png.

Sign-off of the base
--------------------

``signoff run signoff/basalt_rx.toml -j 4 --record`` (build/signoff/full,
about 94 minutes, beside stepping B's respin and sign-off; DRC 5,549 s,
mutants 5,754 s, rtl 5,654 s)::

    SIGNOFF FAIL basalt_rx (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

Every check but ``rtl`` passed with R15's figures: setup +0.228 ns at slow
(func) and +2.882 ns in shift, hold +0.0805 ns at fast in both modes; equiv
6 of 6; no antenna net, no DRC marker (862 rules), routing and LVS clean,
electrical 19 of 19 (the largest SRAM output load 15.85 fF against 64 fF);
IR drop 0.138% (1.65 mV) on VDD; power 58.56 mW on the workload run; bench
16 of 16, gatesim 24 of 24, coverage 99.10% lines and 98.52% branches,
mutants 93.3% and control 90%.

``rtl`` ended in an error, with no item proved or compared::

    nothing behind [[retimed]] changed in the random cycles (u_detector.energy[0],
    u_detector.energy[10], u_detector.energy[11] and 47 more); check the design's
    clocks and each reset's level

The layout, the netlists and the configuration are R15's, on which ``rtl``
passed twice: in R15 (3,901 s) and in the ``--release`` run at 1b26856
(1,832 s), each with ``0 differences from the RTL in 64 random runs of 20000
cycles``. The registers behind the ``[[retimed]]`` entry (the detector's
``word_valid_1``, which synthesis merges with ``shift_enable``) are the
detector's energy registers, which change only on ``word_valid_1``, that is
while the detector reads sample words in a detection pass; in R17's random runs they
never changed. The check took 5,654 s here, against 3,901 s in R15, with
stepping B's respin and sign-off on the same cores. What decides whether
the random runs reach the detector was not traced; the check's verdict on the
same inputs differs between runs. The cause on the project's side is the
``[[retimed]]`` entry itself: the entry is needed only because synthesis
merges ``word_valid_1`` with ``shift_enable`` (and ``near_lower[0]`` with
``incoming_position[0]``). Keeping those registers apart in synthesis would
let ``rtl`` prove them and drop the entry; that changes the netlist and needs
a new run from synthesis, which R17 does not carry.

Stepping B in R17 (R17B)
------------------------

``make signoff-stepb`` ran ``make stepb THREADS=4`` at 4069fe3 on R17's final
database (04:18 to 05:03, 45 minutes beside the base's sign-off), then
``make stepb-formal stepb-test``, ``signoff run signoff/basalt_rx_b.toml -j 4
--record`` (build/signoff/stepb), the layer comparison and its self-test and
``make respin-gates``. The respin's log repeats R16B's line for line: eight
refinement moves in two passes, ``stepb_net42`` estimated at 163 fF,
23 gates and 1 flop for the write-back priority, 23 gates and 4 flops for
the saturation flag, the antenna round's ``spare_gate_28_8`` on
``u_banks/net24879``, 23 released nets and no DRC or antenna violation left.
Stepping B's ``6_final.odb`` and ``6_final.def`` have R16B's MD5 sums. Flow
extraction: setup -0.077 ns at slow on the base's estimator-to-canceller path
(TNS -0.549 ns), hold +0.179 ns at slow and +0.049 ns at fast; the priority
path's hold +0.969 ns at slow.

Sign-off (97 minutes; DRC 5,758 s, rtl 5,565 s, mutants 5,754 s)::

    SIGNOFF PASS basalt_rx-b: 30 passed; not applicable: rebuilt, levels, faults, record

with R16B's figures: setup +0.210 ns at slow and hold +0.0805 ns at fast;
electrical 19 of 19, the largest load ``spare_gate_202_4/X`` at 282.9 fF
against 300 fF; frozen 6 of 6 with no cell added, moved, removed or resized
and 177 nets rerouted; equiv 6 of 6; rtl 7 of 7 (8,968 of 9,248 registers'
next states proved, the rest on 64 random runs of 20,000 cycles); routing,
antenna, LVS and DRC (862 rules) clean; IR drop 0.135% (1.62 mV); power
58.56 mW; bench 16 of 16, gatesim 24 of 24, coverage 99.11% lines and
98.52% branches, mutants 90% and control 90%.

Own scripts
-----------

On the base, after its sign-off: the floorplan check passed; ``make
check-spares`` passed (2.66% of cell area, farthest cell 99.8 um); ``make
scan-sim`` shifted 4,060 cycles through each of the eight chains and passed;
``make reset-sim`` passed (212 samples, none unknown). ``make check-clocks``
failed with R14's and R15's figures, the listed miss (skew 0.362 ns at slow,
0.327 ns at typical, 0.313 ns at fast; ``u_res0`` leads by 0.490 ns and
``u_res6`` by 0.428 ns at slow).

On stepping B: ``make stepb-formal`` passed and ``make stepb-test`` printed
``BENCH PASS``; the layer comparison's self-test passed (it failed each of
its three bad inputs: an Activ change, a missing pSD layer and a missing
file) and the comparison of the two GDS files found every base
layer equal (``LAYERS PASS``), with Metal1 to Metal5 and Via1 to Via4
changed (Metal2 12,330 polygons, Metal3 4,960, Via2 2,746); ``make
respin-gates`` passed (23 and 23 gates against 30).

``make signoff`` ended with ``SIGN-OFF FAILED``, from the base's ``rtl`` and
the own clock report.

During the ECO, at 03:51, a congestion report of the global router (88
lines of horizontal congestion entries, each with its nets, such as
"capacity:21 usage:22 overflow:1") appeared in the worktree under a file
name of unprintable bytes; the ECO's detailed route then ended with no
violation. The ECO script names ``reports/5_eco_round_congestion.rpt`` as
the report file of round 2's ``global_route -end_incremental``, and that
file was not written; the router took the name wrongly in the incremental
mode, which was not traced further. The stray file was deleted and not
committed.

Release bars on R17's files
---------------------------

From the same worktree at 4069fe3, on R17's build: ``signoff run
signoff/basalt_rx.toml --release -j 4 --out build/signoff/release_base``
(05:55 to 06:42, beside stepping B's sign-off) and ``signoff run
signoff/basalt_rx_b.toml --release -j 6 --out build/signoff/release_stepb``
(06:42 to 07:15). Their last lines::

    SIGNOFF PASS basalt_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS basalt_rx-b: 31 passed; not applicable: rebuilt, levels, faults

``make views THREADS=2`` on R17's build (06:49 to 07:11) then wrote every
view of both revisions into build/views: GDS, LEF, Liberty and SPEF at the
three corners, the final Verilog and the SDC of both modes.

In the base's release run ``rtl`` passed 7 of 7 items (2,674 s; 8,967 of
9,250 registers' next states proved, ``0 differences from the RTL in 64
random runs of 20000 cycles``) on the files on which R17's own sign-off had
ended in the error above. The record check passed on both (19 of 19 figures
within 2% of runs/signoff.csv).

Release 1.0 rests on this run: the design files of 4069fe3, the base and
stepping B as R17 built them, stepping B's SIGNOFF PASS from R17's ``make
signoff``, and both release runs' SIGNOFF PASS on R17's files. The base's
sign-off inside ``make signoff`` did not pass: its ``rtl`` ended in the
random-run error, which the release run on the same files did not repeat.

R19: R18's routed database through the answered ECO at 755c74e, both revisions
==============================================================================

Run R19 is ``make signoff THREADS=12`` in a new worktree of main at 755c74e,
whose build folder held a copy of R18's databases, stamps, logs and reports up
to the detailed route (``5_route.odb``) and nothing after it. The stage
stamps up to the detailed route came out equal to R18's, since no input of
those stages changed after f5fb247, so make ran the ECO, the final stage and
the GDS again, then stepping B's ECO at 6 threads and ``signoff run`` on both
revisions side by side (6 threads each, both with ``--record``), and every
own script. R19 is therefore not a clean-checkout run: by the stamps its
stages up to the detailed route are R18's, which a clean checkout of 755c74e
at 12 threads would build again, but that was not run.

The ECO was started once at 4d30b1b, with a second route of each net in
pieces, and stopped after 25 minutes, before it reached that step, once the
trial on R18's final database had shown that a second route leaves
``spare_gate_250_lo`` in pieces (runs/R18.rst). It ran again from the start
at 755c74e.

Flow
----

==========================  ========  =========================================================
stage                       time      result
==========================  ========  =========================================================
up to the detailed route    (R18)     R18's databases, stamps equal
ECO                         76 min    two rounds; one port buffer
final views and GDS         3 min
==========================  ========  =========================================================

The ECO's lines that differ from R18's::

    ECO port buffer on scan_in[6]
    ECO port buffers added 1
    ECO cells added or resized 608
    ECO round 2 before: setup -1.115 ns, hold -0.009 ns, antenna nets 1
    ECO round 2 cells added or resized 87, buffers upsized or added for antennas 1, nets cleared 377
    ECO nets in pieces on extraction: 0
    ECO after: setup 0.092 ns, hold 0.039 ns, capacitance pins 0, clock skew 0.357 ns (latest 3.089)

With the port buffer in place, round 1's route came out differently from
R18's, and the flow's extraction of the final database found no net in
pieces, so the paths over collinear runs were not needed in this run: that
step has been exercised only on R18's final database (runs/R18.rst), where
it made ``spare_gate_250_lo`` whole. Round 2's congestion report went to
``reports/5_eco_round_congestion.rpt`` (184 lines, equal to round 1's
``5_eco_congestion.rpt``), and no other file appeared in the worktree.

At slow the A_CLK leads are 0.521 to 0.685 ns but ``u_res0``'s, at 0.429 ns.
The final layout's picture is runs/R19_layout.png.

Sign-off of the base
--------------------

``signoff run signoff/basalt_rx.toml -j 6 --record`` (build/signoff/full,
16:39 to 18:08; DRC 5,309 s, mutants 2,818 s, rtl 1,002 s)::

    SIGNOFF PASS basalt_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``parasitics`` and ``electrical``, which failed in R18, pass: no net without
full parasitics, and every input port meets a buffer or delay cell.
``rtl`` passes 7 of 7 with no ``[[retimed]]`` entry: every one of the
RTL's 9,203 registers has a partner, 8,961 next states are proved and the
other 242 (products and sums of products, as in R18's first layout) rest on
``0 differences from the RTL in 64 random runs of 20000 cycles``. Setup
+0.353 ns at slow (func) and +2.858 ns in shift, hold +0.077 ns at fast in
func and +0.084 ns in shift; equiv 6 of 6 (9,254 of 9,254 registers); no
antenna net, no DRC marker (862 rules), routing and LVS clean, electrical 19
of 19 (largest SRAM output load 14.22 fF against 64 fF); IR drop 0.096%
(1.15 mV); power 59.32 mW on the workload run; bench 16 of 16, gatesim 24
of 24, coverage 99.10% lines and 98.52% branches, mutants 93.3% and control
90%. ``--record`` rewrote the base's rows of runs/signoff.csv, which is
committed with R19's figures; stepping B's rows keep R17's.

Own scripts on the base: the floorplan check passed; ``make check-spares``
passed (2.63% of cell area, farthest cell 99.9 um); ``make scan-sim`` and
``make reset-sim`` passed (212 samples, none unknown). ``make check-clocks``
failed at slow in both modes and passed at typical and fast::

    CLOCK FAIL func slow clk insertion 3.089 ns over 3.0
    CLOCK FAIL func slow clk skew 0.357 ns over 0.3
    CLOCK FAIL func slow u_banks/u_res0.u_sram.u_macro leads by 0.429 ns, outside 0.5 to 1.0

The skew at typical and fast (0.296 and 0.265 ns) is under 0.3 ns, where
R17's failed (0.327 and 0.313 ns); the insertion at slow is over its 3 ns
for the first time, by 0.089 ns. The row in signoff/pending carries these
figures.

Stepping B in R19 (R19B)
------------------------

``make stepb THREADS=6`` on R19's base (16:40 to 17:07): 22 gates and 1 flop
for the write-back priority and 23 gates and 4 flops for the saturation flag
(``make respin-gates``: GATES PASS against 30); 108 nets rerouted, 16
released, 15 other nets with changed wires; no DRC or antenna violation
left. Flow extraction: setup +0.010 ns and hold +0.128 ns at slow, hold
+0.038 ns at fast. The layer comparison found every base layer equal
(``LAYERS PASS``; Metal1 to Metal5 and Via1 to Via4 changed) and its
self-test passed.

Its ``signoff run signoff/basalt_rx_b.toml -j 6 --record`` did not finish:
at 17:50, with its DRC running beside the base's, the kernel's out-of-memory
killer stopped it at 9.8 GB resident. Before that 25 checks had passed,
among them frozen 6 of 6, equiv 6 of 6, rtl 7 of 7 with no ``[[retimed]]``
entry, parasitics 3 of 3, electrical 19 of 19, slack, clocks, IR drop,
power and mutants (2,818 s); DRC, LVS, routing and gatesim had not reported.
Those four were started again alone, ``signoff run signoff/basalt_rx_b.toml
--only drc,lvs,routing,gatesim -j 4`` (build/signoff/stepb_rest), at 17:55.
Of these, routing (6 of 6, 708 s), LVS (10 of 10, 1,296 s) and gatesim (24
of 24, 4,879 s) passed, and DRC passed (3 of 3, 862 rules, 5,970 s); the
run ended ``SIGNOFF PARTIAL basalt_rx-b (not signed off): 4 passed``. This partial
run cannot give a verdict for the revision, so stepping B has no SIGNOFF
PASS from R19.

``make signoff`` ended with ``SIGN-OFF FAILED``, from the own clock report
and stepping B's stopped sign-off.

Against R17
-----------

======================================  ==========================  ==========================
figure                                  R17 (release 1.0)           R19
======================================  ==========================  ==========================
synthesized cells (sign-off)            69,047                      68,769
cells placed; cell area                 108,908; 1,607,675 um2      108,451; 1,601,714 um2
setup at slow, sign-off (func)          +0.228 ns                   +0.353 ns
hold at fast, sign-off (func, shift)    +0.081, +0.081 ns           +0.077, +0.084 ns
setup, hold after the ECO (flow)        +0.052, +0.050 ns           +0.092, +0.039 ns
clock skew, own report (slow/typ/fast)  0.362 / 0.327 / 0.313 ns    0.357 / 0.296 / 0.265 ns
clock insertion at slow                 2.974 ns                    3.089 ns
A_CLK leads under 0.5 ns at slow        u_res6 0.428, u_res0 0.490  u_res0 0.429
antenna nets (sign-off)                 0                           0
DRC markers (sign-off)                  0 (5,549 s)                 0 (5,309 s)
IR drop                                 0.138% (1.65 mV)            0.096% (1.15 mV)
spares share, farthest cell             2.66%, 99.8 um              2.63%, 99.9 um
ECO time                                106 min (8 threads)         76 min (12 threads)
rtl                                     error (random runs)         pass, no [[retimed]] entry
stepping B gates (priority, flag)       23 + 1 flop, 23 + 4 flops   22 + 1 flop, 23 + 4 flops
stepping B sign-off                     SIGNOFF PASS, 30 passed     stopped by memory; see above
======================================  ==========================  ==========================

MD5 sums
--------

==================================  ================================  ================================
file                                R18                               R19
==================================  ================================  ================================
base ``5_route.odb``                7dd255a8e2c2a3e3bef0c89551b099bf  7dd255a8e2c2a3e3bef0c89551b099bf
base ``6_final.odb``                ad7d17d3a56fe881a212ff1ed669fcf6  5a1d03c103405197e75f5edaace82ab6
base ``6_final.def``                0ca999bee7a9123cc2f781fe959e89aa  3a0d4f4cb2c1f99066840269228c00ca
stepping B ``6_final.odb``                                            40a764fc9477e7c876f3b891a90f0320
stepping B ``6_final.def``                                            66aaf0456dccfab68508278a597afed4
==================================  ================================  ================================

Stepping B's respin writes no ``5_route.odb`` of its own; it starts from the
base's ``6_final.odb``.

Open after R19
--------------

Release 1.0.1 still needs one ``make signoff`` from a clean checkout of the
release commit with an empty build folder, at a thread count whose two
sign-offs fit the machine's memory, passing for both revisions; then
``signoff run --release`` on each revision's files from that run, the
README's release section, runs/signoff.csv from that run's ``--record`` and
the tag. A clean checkout at 12 threads should rebuild R18's databases up to
the detailed route and R19's after it; the MD5 sums above are there to
compare it with.

R20: release 1.0.1, one make signoff from a clean checkout at 9cf6799, both revisions
====================================================================================

Run R20 is ``make signoff THREADS=8`` in a new worktree of main at 9cf6799,
whose build folder started empty (26 December, 19:49). It built the base from
synthesis to GDS at 8 threads, then ran stepping B's ECO at 4 threads on the
base's final database and ``signoff run`` on both revisions side by side (4
threads each, both with ``--record``), and every own script. The design
files are those of R18 and R19: since 755c74e only documents changed. Release
1.0.1 rests on this run.

Flow
----

Stage times from the log files' times:

==========================  ========  =========================================================
stage                       time      result
==========================  ========  =========================================================
synthesis to scan           3 min     68,781 cells
placement and repair        9 min
clock tree and repair       23 min    setup -0.210 ns at slow, hold +0.045 ns at fast
global route                8 min     no overflow
detailed route              28 min    no violation
ECO                         115 min   two rounds; one port buffer
final views and GDS         3 min     58% of the core
==========================  ========  =========================================================

The base took 3 h 9 min to GDS. ``5_grt.odb`` and ``5_route.odb`` have the
MD5 sums of R18's, built at 12 threads, so every stage up to the detailed
route gave R18's result (runs/R18.rst; its congestion picture is
runs/R18_congestion.png). The ECO's detailed routes at 8 threads drew a few
wires otherwise than R19's at 12: ``6_final.def`` differs from R19's in 155
lines of ``diff`` output, all in net wiring, and the ECO's lines are R19's::

    ECO before: setup -0.653 ns, hold -0.090 ns, antenna nets 57, capacitance pins 0, clock skew 0.428 ns (latest 3.184), leads over 0
    ECO port buffer on scan_in[6]
    ECO round 2 before: setup -1.115 ns, hold -0.009 ns, antenna nets 1
    ECO nets in pieces on extraction: 0
    ECO after: setup 0.092 ns, hold 0.039 ns, capacitance pins 0, clock skew 0.357 ns (latest 3.089)

Round 2's congestion report went to ``reports/5_eco_round_congestion.rpt``
(30,773 bytes, as round 1's ``5_eco_congestion.rpt``), and ``git status
--ignored`` in the worktree showed nothing but the build link. No net was
in pieces, so the ECO's paths over collinear runs were again not needed.
The final layout's picture, drawn by ``make picture`` from R20's GDS, came
out byte for byte equal to R19's, runs/R19_layout.png, and is not committed
again.

Sign-off of the base
--------------------

``signoff run signoff/basalt_rx.toml -j 4 --record`` (build/signoff/full,
22:58 to 01:00, beside stepping B's respin and sign-off; DRC 6,816 s,
mutants 6,019 s, gatesim 5,561 s, rtl 1,120 s)::

    SIGNOFF PASS basalt_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.353 ns at slow (func) and +2.858 ns in shift, hold +0.077 ns at
fast in func and +0.084 ns in shift; ``rtl`` 7 of 7 with no ``[[retimed]]``
entry, every register matched, and its note "not a full proof: 242 of 31158
compare points rest on 20000 random cycles" (the products and sums of
products listed in runs/R18.rst); equiv 6 of 6; no antenna net, no DRC
marker, routing and LVS clean, electrical 19 of 19, parasitics 3 of 3; IR
drop 0.096% (1.15 mV); power 59.32 mW on the workload run; bench 16 of 16,
gatesim 24 of 24, coverage 99.10% lines and 98.52% branches, mutants 93.3%
and control 90%. Each of these figures equals R19's to the digits that the
report gives, but the wire length (7,386,371.0 um against R19's
7,386,371.1). ``--record`` rewrote the base's rows of runs/signoff.csv.

Own scripts on the base: the floorplan check passed; ``make check-spares``
passed (2.63% of cell area, farthest cell 99.9 um); ``make scan-sim`` passed (8 chains, 4,060 shift cycles each) and ``make
reset-sim`` passed (212 samples of the control outputs, none unknown).
``make check-clocks`` failed at slow in both modes and passed at typical and
fast, with R19's figures::

    CLOCK FAIL func slow clk insertion 3.089 ns over 3.0
    CLOCK FAIL func slow clk skew 0.357 ns over 0.3
    CLOCK FAIL func slow u_banks/u_res0.u_sram.u_macro leads by 0.429 ns, outside 0.5 to 1.0

Typical and fast: skew 0.296 and 0.265 ns. This is the row in
signoff/pending.

Stepping B in R20 (R20B)
------------------------

``make stepb THREADS=4`` on R20's base (23:00 to 23:38): 22 gates and 1 flop
for the write-back priority and 23 gates and 4 flops for the saturation flag (``make
respin-gates``: GATES PASS against 30); 152 nets touched, 16 released, 15 other nets
with changed wires. Flow extraction: setup +0.010 ns and hold +0.128 ns at
slow, hold +0.038 ns at fast, as R19B. The layer
comparison found every base layer equal (``LAYERS PASS``; Metal1 to Metal5
and Via1 to Via4 changed) and its self-test passed; ``make stepb-formal``
(the arbiter's proofs) and ``make stepb-test`` (BENCH PASS) passed.

``signoff run signoff/basalt_rx_b.toml -j 4 --record`` (build/signoff/stepb,
23:39 to 01:29, beside the base's sign-off; DRC 6,626 s, mutants 6,249 s,
gatesim 4,954 s, rtl 2,147 s)::

    SIGNOFF PASS basalt_rx-b: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.263 ns at slow (func) and +2.442 ns in shift, hold +0.077 ns at
fast in func and +0.084 ns in shift; frozen 6 of 6 (no cell added, removed,
moved or resized; 166 nets rerouted); ``rtl`` 7 of 7 against the patched
RTL with no ``[[retimed]]`` entry, with its note "not a full proof: 289 of
31152 compare points rest on 20000 random cycles", whose points were not
listed one by one here; no antenna net, no DRC marker, routing and LVS
clean; IR drop 0.093% (1.12 mV); power 59.33 mW; bench 16 of 16, gatesim 24
of 24, coverage 99.11% lines and 98.52% branches, mutants 90% and control
90%. ``--record`` rewrote stepping B's rows of runs/signoff.csv, which
carried R17's figures until this run.

So the one ``make signoff`` gave SIGNOFF PASS for both revisions. It ended
``SIGN-OFF FAILED: see the checks above``, from the own clock report alone
(``build/flow/signoff.failed`` written by ``check-clocks``; no
``build/stepb/signoff.failed``).

Release bars on R20's files
---------------------------

From the same worktree at 9cf6799, on R20's build: ``signoff run
signoff/basalt_rx.toml --release -j 4 --out build/signoff/release_base``
(01:01 to 01:52, beside stepping B's sign-off and then its release run) and ``signoff run
signoff/basalt_rx_b.toml --release -j 4 --out build/signoff/release_stepb``
(01:42 to 02:31). Their last lines::

    SIGNOFF PASS basalt_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS basalt_rx-b: 31 passed; not applicable: rebuilt, levels, faults

In both the record check passed (19 of 19 figures against
runs/signoff.csv as this run's ``--record`` wrote it), and ``rtl`` passed 7
of 7 in both. Its note gave 242 of 31,158 compare points on the random
cycles for the base, as in the run, and 243 of 31,152 for stepping B,
against 289 in the run's sign-off of the same files: how many points the
check proves varies between runs on equal inputs. DRC notes that the kit's extra rules are not run for a
release of over 10,000 cells. ``make views`` was not run on R20's build.

Release 1.0.1 rests on this run: the design files of 9cf6799 (tag
``release-1.0.1``), both revisions' SIGNOFF PASS from R20's ``make
signoff``, and both release runs' SIGNOFF PASS on R20's files. The own clock
report's row stays open.

Against R17
-----------

======================================  ==========================  ==========================
figure                                  R17 (release 1.0)           R20 (release 1.0.1)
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
DRC markers (sign-off)                  0 (5,549 s)                 0 (6,816 s)
IR drop                                 0.138% (1.65 mV)            0.096% (1.15 mV)
spares share, farthest cell             2.66%, 99.8 um              2.63%, 99.9 um
ECO time (8 threads)                    106 min                     115 min
base to GDS (8 threads)                 2 h 57 min                  3 h 9 min
rtl in make signoff                     error (random runs)         pass, no [[retimed]] entry
stepping B gates (priority, flag)       23 + 1 flop, 23 + 4 flops   22 + 1 flop, 23 + 4 flops
stepping B setup, hold (sign-off)       +0.210, +0.081 ns           +0.263, +0.077 ns
stepping B in make signoff              SIGNOFF PASS, 30 passed     SIGNOFF PASS, 30 passed
======================================  ==========================  ==========================

MD5 sums
--------

==================================  ================================  ================================
file                                R19                               R20
==================================  ================================  ================================
base ``5_route.odb``                7dd255a8e2c2a3e3bef0c89551b099bf  7dd255a8e2c2a3e3bef0c89551b099bf
base ``6_final.odb``                5a1d03c103405197e75f5edaace82ab6  955a22584c3f8d03718461782094d523
base ``6_final.def``                3a0d4f4cb2c1f99066840269228c00ca  e8c7caa817b7d6e006f7c48778c20490
stepping B ``6_final.odb``          40a764fc9477e7c876f3b891a90f0320  f851a363d06b9e91ca0e884816027649
stepping B ``6_final.def``          66aaf0456dccfab68508278a597afed4  df32d793840d10131f01c8942420abe9
==================================  ================================  ================================

Stepping B's respin writes no ``5_route.odb`` of its own; it starts from the
base's ``6_final.odb``, so its routed database before the respin is the
base's final one above.

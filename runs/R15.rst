R15: one make signoff from a clean checkout at 014e067
======================================================

Run R15 is ``make signoff THREADS=8`` in a new worktree of main at 014e067,
whose build folder started empty. 014e067 carries fee9e2d's ``[[retimed]]``
entry for the two registers that synthesis merges, which R14 lacked, and the
respin's tie-net reroute of 6723fa5; its flow inputs are R14's. It built the
base from synthesis to GDS at 8 threads, then ran stepping B's ECO at that
commit on the base's final database and ``signoff run`` on both revisions
side by side (4 threads each, both with ``--record``), and the own scripts.
Stepping B's respin here is the one before fada7cb, so R15B repeats R14B's
layout; stepping B's fixed respin is run R16B (runs/R16B.rst).

Flow
----

Stage times from the log files' times:

==========================  ========  =========================================================
stage                       time      result
==========================  ========  =========================================================
synthesis to scan           2 min     69,059 cells
placement and repair        7 min
clock tree and repair       24 min    setup -0.109 ns at slow, hold +0.029 ns at fast
global route                7 min     no overflow
detailed route              25 min    no violation
ECO                         96 min    two rounds
final views and GDS         2 min     58% of the core
==========================  ========  =========================================================

The base took 2 h 43 min to GDS. The routed database after the detailed
route and the final database are the same files as R14's to the last bit
(equal MD5 sums of ``5_route.odb``, ``6_final.odb`` and ``6_final.def``), so
every figure of the flow is R14's (runs/R14.rst), among them the ECO's last
line::

    ECO after: setup 0.052 ns, hold 0.050 ns, capacitance pins 0, clock skew 0.362 ns (latest 2.974)

The ECO took 96 minutes here and 134 minutes in R14 for the same result.

Sign-off of the base
--------------------

``signoff run signoff/basalt_rx.toml -j 4 --record`` (build/signoff/full,
about 74 minutes; DRC 4,173 s, mutants 4,010 s, rtl 3,901 s)::

    SIGNOFF PASS basalt_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

This is the base's first SIGNOFF PASS from one ``make signoff`` on a clean
checkout. Its figures:

* setup +0.228 ns at slow (func), shift +2.882 ns; hold +0.0805 ns at fast
  in both modes, +0.237 ns at slow;
* rtl 7 of 7 items: 8,967 of 9,250 registers' next states proved, the other
  283 compare points (the canceller's products) on 64 random runs of 20,000
  cycles without a difference; equiv 6 of 6;
* no antenna net, no DRC marker (862 rules), routing and LVS clean, every
  pin within its capacitance, slew and fanout limits (electrical 19 of 19);
* IR drop 0.138% (1.65 mV) on VDD; power 58.56 mW on the workload run;
* bench 16 of 16, gatesim 24 of 24, coverage 99.10% lines and 98.52%
  branches, mutants 93.3% and control 90%.

These are R14's figures, as the layouts are the same; R14 failed only
``rtl``, which fee9e2d's ``[[retimed]]`` entry answers.

Own scripts
-----------

After sign-off, ``make signoff-base`` ran the own scripts on the final
database: the floorplan check passed; ``make check-spares`` passed (2.66% of
cell area, farthest cell 99.8 um); ``make scan-sim`` shifted 4,060 cycles
through each of the eight chains (1,347 or 1,348 flops, and 84) and passed;
``make reset-sim`` passed (212 samples, none unknown). ``make check-clocks``
failed with R14's figures, the listed miss::

    CLOCK func slow clk registers 9433 insertion_ns 2.974 earliest_ns 2.612 skew_ns 0.362
    CLOCK func typ clk registers 9433 insertion_ns 2.029 earliest_ns 1.702 skew_ns 0.327
    CLOCK func fast clk registers 9433 insertion_ns 1.486 earliest_ns 1.173 skew_ns 0.313
    CLOCK FAIL func slow u_banks/u_res0.u_sram.u_macro leads by 0.490 ns, outside 0.5 to 1.0
    CLOCK FAIL func slow u_banks/u_res6.u_sram.u_macro leads by 0.428 ns, outside 0.5 to 1.0

Stepping B in R15 (R15B)
------------------------

R15's ``make signoff-stepb`` ran ``make stepb`` at 014e067 on R15's final
database, with the respin from before fada7cb but with 6723fa5's reroute of
the tie net that the antenna round's diode leaves. The respin placed every
spare as R14B did (23 gates and 1 flop, 23 gates and 4 flops), put
``spare_gate_34_8`` on ``stepb_net42`` and routed it with
``spare_gate_34_lo``; flow extraction gave R14B's figures (setup -0.074 ns at
slow, the priority path +0.508 ns). ``make stepb-formal``, ``make
stepb-test``, the layer comparison and its self-test, and ``make
respin-gates`` passed.

Stepping B's sign-off did not finish. At 00:36, in its DRC, the kernel's
out-of-memory killer stopped the ``signoff`` process (10 GB resident), after
two further sign-off runs had been started beside it on the same machine
(the ``--release`` runs in README.md, section Release); it wrote no
report.json, and ``make signoff`` ended with ``SIGN-OFF FAILED``. The checks
that had reported by then, from the log:

* routing and lvs: nothing failed under the rows ``basalt_rx-b:routing`` and
  ``basalt_rx-b:lvs``, which sign-off reports as a failure of each check
  ("remove the row"): with the tie net rerouted, the short of R14B is gone;
* electrical: open on its row, R14B's figures (``spare_gate_207_4`` at
  318 fF, four reset buffers at 9 loads);
* equiv: open on its row, the same 20 undecided canceller registers;
* lock, design, size, structure, crossings, antenna, placement, bench, grid,
  frozen, parasitics, slack, corners, coverage, macros, clocks, constrained,
  exceptions, sdc, power, ir and gatesim passed; rtl, mutants and DRC had
  not reported.

So R15 gives no verdict for stepping B. The respin that answers electrical
and equiv is fada7cb's (run R16B).

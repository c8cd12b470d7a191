R14: one make signoff from a clean checkout
===========================================

Run R14 is ``make signoff THREADS=8`` in a new worktree of main at ca60e52,
whose build folder started empty, on a build machine that held nothing of
earlier runs. It built the base from synthesis to GDS at 8 threads, then ran
stepping B's ECO on the base's final database and ``signoff run`` on both
revisions side by side (4 threads each, the base with ``--record``), and the
own scripts, and ended with ``SIGN-OFF FAILED`` after 349 minutes of wall
time. After stepping B's sign-off, ``make layer-compare`` passed (base layers
equal; Metal1 to Metal5 and Via1 to Via4 changed) and ``make respin-gates``
passed (23 and 23 gates against 30). The flow is R13's (its last flow commit, fdcfeb2, has the same
stage inputs as ca60e52), and R14 is the first run of it in one make
invocation from nothing.

Flow
----

Stage times from the log files' times:

==========================  ========  =========================================================
stage                       time      result
==========================  ========  =========================================================
synthesis to scan           3 min     69,059 cells
placement and repair        8 min
clock tree and repair       27 min    setup -0.109 ns at slow, hold +0.029 ns at fast
global route                8 min     no overflow
detailed route              29 min    no violation
ECO                         134 min   two rounds (below)
final views and GDS         4 min     58% of the core
==========================  ========  =========================================================

Every figure of the flow's logs that R13 records came out the same, to the
last digit: after the tree, after the ECO's first round and after its second.
From the ECO's log::

    ECO before: setup -2.453 ns, hold -0.073 ns, antenna nets 53, capacitance pins 0, clock skew 0.329 ns (latest 2.905), leads over 0
    LEAD_RAISE u_banks/u_raw3.u_sram.u_macro lead_ns 0.461 tap moves to clock_pad31165_net
    ECO hold cells removed from setup paths 70: setup 0.026 ns, hold -0.073 ns
    ECO round 2 before: setup -0.092 ns, hold -0.030 ns, antenna nets 1
    ECO round 2 cells beyond 100 um of a spare cluster: 1
    ECO round 2 antenna on u_banks/net21665: u_banks/wire21665 sg13g2_buf_2 -> sg13g2_buf_8 (ratio 255.21, gate area 0.2132 -> 0.7254)
    ECO round 2 spare clusters added 2
    ECO round 2 cells added or resized 350, buffers upsized or added for antennas 1, nets cleared 1661
    ECO after: setup 0.052 ns, hold 0.050 ns, capacitance pins 0, clock skew 0.362 ns (latest 2.974)

The final stage's report (flow SDC, scan ports free)::

    TIMING slow clk setup_wns_ns 0.052 setup_tns_ns 0.000 endpoints 29180 hold_wns_ns 0.178 hold_tns_ns 0.000
    TIMING slow pclk setup_wns_ns 1.236 setup_tns_ns 0.000 endpoints 285 hold_wns_ns 0.355 hold_tns_ns 0.000
    TIMING fast clk setup_wns_ns 2.822 setup_tns_ns 0.000 endpoints 29180 hold_wns_ns 0.050 hold_tns_ns 0.000
    TIMING fast pclk setup_wns_ns 5.148 setup_tns_ns 0.000 endpoints 285 hold_wns_ns 0.108 hold_tns_ns 0.000
    WORST 0.052 u_estimator/est_rd_word[1]$_DFFE_PN0P_/Q -> u_canceller/cnl_rmw_replica[52]$_DFFE_PP_/D

Macro leads after the ECO (window 0.5 to 1.0 ns), as on R13: u_raw0 0.585,
u_raw1 0.712, u_raw2 0.850, u_raw3 0.740, u_res0 0.490, u_res1 0.545, u_res2
0.540, u_res3 0.544, u_res4 0.651, u_res5 0.647, u_res6 0.428, u_res7
0.694 ns.

The ECO took 134 minutes, most of it in its two full detailed routes; it is
the longest stage and the one that moves the clock tree's wires (spread
0.329 ns after the detailed route, 0.362 ns after the ECO).

Sign-off of the base
--------------------

``signoff run signoff/basalt_rx.toml -j 4 --record`` (build/signoff/full,
about 95 minutes; DRC 5,307 s, LVS 2,420 s, rtl 4,823 s)::

    SIGNOFF FAIL basalt_rx (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

Figures from its report (runs/signoff.csv holds the recorded ones):

* setup +0.228 ns at slow (func), on ``u_banks/u_chan_es.cancel_select[7]``
  into ``u_banks/cnl_rdata[63]``; shift +2.882 ns;
* hold +0.0806 ns at fast (func and shift), +0.237 ns at slow; recovery and
  removal met;
* no antenna net, no DRC marker (862 rules), no open, short or router
  violation, LVS clean, every SRAM output within its capacitance limit
  (electrical 19 of 19), the extraction row of R08 and R11 passes;
* IR drop 0.138% (1.65 mV) on VDD and 0.085% on VSS; power 58.56 mW on the
  workload run at typical;
* bench 16 of 16, gatesim 24 of 24, coverage 99.10% lines and 98.52%
  branches, mutants 93.3% (control 90%).

``rtl`` failed on one item::

    registers: 50 of 9203 registers' next states differ from the RTL: u_detector.energy[0], ... and 45 more
    note: 2 registers of the RTL have no partner: u_scheduler.near_lower[0], u_detector.word_valid_1
    note: every difference comes through those registers

Cause: synthesis merges identical register copies. ``u_detector.word_valid_1``
and ``shift_enable`` both load ``word_valid`` with the same reset; the one
register left drives the shift clock gates and is named
``g_group[0].u_shift_gate.enable`` in the netlist. ``near_lower[0]`` and
``incoming_position[0]`` both load ``cand_offset[0]`` without a reset (adding
2 leaves bit 0). The 50 registers (``u_detector.energy``, ``u_scheduler``'s
``compared_near_*``) read those two. The RTL is frozen and the netlist is
right, so fee9e2d lists the two registers in a ``[[retimed]]`` entry of both
sign-off configurations with that reason, and what they feed rests on the
check's random runs. ``signoff run --only rtl`` at fee9e2d on R14's layouts
(build/signoff/rtl_base and rtl_stepb, 3 threads each) then passed::

    PASS  rtl          7 of 7 items passed, 360 s
            note: not a full proof: 283 of 31203 compare points rest on 20000 random cycles (u_canceller.cnl_rmw_replica[0], ... and 280 more)
    PASS  rtl          7 of 7 items passed, 377 s     (stepping B: 280 of 31199 points on random cycles)

The base's 28 other checks passed at ca60e52, whose configuration differs
from fee9e2d's only by that entry; a whole ``signoff run`` at fee9e2d has
not been made, so the base has no SIGNOFF PASS from one run.

Own scripts (``make signoff-base``, after sign-off): floorplan check
passed; ``make check-clocks`` failed (below); ``make check-spares`` passed
(2.66%, farthest cell 99.8 um); ``make scan-sim`` shifted 4,060 cycles
through each of the eight chains (1,347 or 1,348 flops, and 84) and passed;
``make reset-sim`` passed (212 samples of the control outputs, none
unknown).

Clock report (``make check-clocks``)::

    CLOCK func slow clk registers 9433 insertion_ns 2.974 earliest_ns 2.612 skew_ns 0.362
    CLOCK func typ clk registers 9433 insertion_ns 2.029 earliest_ns 1.702 skew_ns 0.327
    CLOCK func fast clk registers 9433 insertion_ns 1.486 earliest_ns 1.173 skew_ns 0.313
    CLOCK FAIL func slow u_banks/u_res0.u_sram.u_macro leads by 0.490 ns, outside 0.5 to 1.0
    CLOCK FAIL func slow u_banks/u_res6.u_sram.u_macro leads by 0.428 ns, outside 0.5 to 1.0

The shift mode gives the same figures. R12 read 0.319, 0.236 and 0.235 ns;
R14's ECO moved the tree's leaves further (0.329 ns at slow after the
detailed route, 0.362 ns after the ECO), and at typical and fast the spread
now misses too. This is the listed miss.

``make exception-report`` on R14's final layout: 678 excepted endpoints of
21,271 timed in func and 3,446 of 20,347 in shift, each exception covering
the endpoints that it covered on R11.

Stepping B
----------

``make stepb`` (4 threads) gave R13B's figures: 23 spare gates and 1 flop for
the priority, 23 gates and 4 flops for the flag (``make respin-gates``
passed against 30), no violation and no antenna net after the respin's
route, 21 released nets and 19 other nets with changed wires. Flow
extraction: setup -0.074 ns at slow on ``u_estimator/est_rd_word[1]`` into
``u_canceller/cnl_rmw_replica[52]``, TNS -0.524 ns; hold +0.178 ns at slow
and +0.050 ns at fast (the base's); the priority path +0.508 ns at slow and
+6.168 ns at fast. ``make stepb-formal`` (prove, cover, streams and their
cover) and ``make stepb-test`` passed, and ``make layer-compare`` found the
base layers equal with Metal1 to Metal5 and Via1 to Via4 changed.

``signoff run signoff/basalt_rx_b.toml -j 4`` (build/signoff/stepb)::

    SIGNOFF FAIL basalt_rx-b (not signed off): 26 passed; failed: equiv, routing, lvs, electrical, record; not applicable: rebuilt, levels, faults

Sign-off's setup at slow is +0.213 ns on the path that the flow read at
-0.074 ns, and hold +0.081 ns at fast; rtl, bench, gatesim, frozen,
placement, antenna, DRC (4,970 s) and IR pass. The failures:

* routing and lvs: one Metal1 and Via1 short between ``spare_gate_34_lo`` and
  ``stepb_net42`` at (1194.2, 433.4) um, with a Metal1 minimum area there.
  The respin's antenna round moved a spare diode from its cluster's tie net
  to ``stepb_net42`` and rerouted only ``stepb_net42``; the tie net's wire
  still ends on the diode's pin. The respin's scratch route did not report
  it. flow/respin.tcl now reroutes the tie net with the repaired one (after
  R14, not run).
* electrical: ``spare_gate_207_4`` (``sg13g2_a21o_1``, flag change) drives
  ``stepb_net42`` 2.4 mm west, 318.1 fF against 300 fF at slow; four base
  buffers (``fanout22775``, ``u_banks/fanout19234`` and two more) reach 9
  loads against 8, from the respin reading them as equivalent nets. The
  respin checks neither; not fixed.
* equiv: 20 of 9,259 registers undecided (``u_canceller.product_high``),
  which equiv counts as a failure; not traced.
* record: ``make signoff-stepb`` ran without ``--record``; the Makefile
  records from after R14 (not run).

Whole-run follow-up
-------------------

The two checks that fee9e2d changed or that need a new run were run alone on
R14's layouts; a whole ``make signoff`` at a commit with the respin fix has
not been made.

Views
-----

``make views-base`` and ``make views-stepb`` (2 threads) wrote every view of
both revisions; sizes and figures are in the integration notes, section
Hand-off views.

R13: the last antenna net, spares after the last buffer, and stepping B routed apart
===================================================================================

Run R13 is ``make gds`` in a separate worktree and build folder, started empty
at main's 03d384e with ``make cts`` and carried on with ``make gds`` at
b994895 and, after the first try of global routing was stopped, at fdcfeb2.
Synthesis to the clock tree ran at THREADS=8, global route to GDS at 10. The
stages that ran at an earlier commit have the same inputs at the later ones
(the stamps hash every script and setting that a stage reads). Against R12 it
carries:

* the ECO's raise of a lagging macro tap that walks back past the global-route
  repeater to the tap buffer (86c02da, committed after R12);
* a buffer of the gate area needed ahead of any input other than a buffer's
  that is left over the antenna rule (R12's scan input at ratio 240.55), in
  the ECO's second round;
* spare clusters added in the ECO's second round, after its last buffer,
  beside each cell that no cluster reaches within 100 um (R12: a hold buffer
  at 102.4 um);
* for stepping B, the respin's held route (section Stepping B on R13).

Reproduction of R12
-------------------

Synthesis, floorplan, placement and the clock tree gave R12's figures again
from an empty folder (69,059 cells; after the tree, setup -0.109 ns at slow
and hold +0.029 ns at fast), and so did the global route (9 spare clusters
added, balanced skew 0.239 ns) and the detailed route, at 10 threads where
R12 had 12. Up to the ECO the two runs are the same layout.

First try of global routing (stopped)
-------------------------------------

The first try gave the global route's spare clusters a margin: a cluster was
added beside each cell further than 85 um (100 um less 15) from one, so that
the ECO's buffers would stay within 100 um. It added 141 clusters where R12
added 9, and the spare check on its detailed route read::

    SPARES clusters 408 spare_cells 4467 spare_flops 263 spare_area_um2 52396 cell_area_um2 1603304 share_pct 3.27 cells_beyond_100um 0 farthest_um 84.4
    SPARES FAIL spare share 3.27% outside 2.0 to 3.0%

The run was stopped in the ECO. The margin came out, and the ECO's second
round now adds a cluster only beside a cell that is actually out of reach
after its last buffer (``flow/spare_clusters.tcl``, shared with global
routing).

ECO
---

From the ECO's log (``build/flow/logs/5_eco.log``)::

    ECO before: setup -2.453 ns, hold -0.073 ns, antenna nets 53, capacitance pins 0, clock skew 0.329 ns (latest 2.905), leads over 0
    LEAD_RAISE u_banks/u_raw3.u_sram.u_macro lead_ns 0.461 tap moves to clock_pad31165_net
    ECO hold cells removed from setup paths 70: setup 0.026 ns, hold -0.073 ns
    ECO round 2 before: setup -0.092 ns, hold -0.030 ns, antenna nets 1
    ECO round 2 cells beyond 100 um of a spare cluster: 1
    ECO round 2 antenna on u_banks/net21665: u_banks/wire21665 sg13g2_buf_2 -> sg13g2_buf_8 (ratio 255.21, gate area 0.2132 -> 0.7254)
    ECO round 2 spare clusters added 2
    ECO round 2 cells added or resized 350, buffers upsized or added for antennas 1, nets cleared 1661
    ECO after: setup 0.052 ns, hold 0.050 ns, capacitance pins 0, clock skew 0.362 ns (latest 2.974)

With the tap raised as intended, the first round's route differs from R12's
from there on. Its diode rounds left one net, this time at a repair buffer's
input, which the second round upsized; the register scan input of R12 did not
recur, so the new buffer ahead of such an input was not used on R13. The
final antenna check of the flow finds no net.

The final stage's report (flow SDC, scan ports free)::

    TIMING slow clk setup_wns_ns 0.052 setup_tns_ns 0.000 endpoints 29180 hold_wns_ns 0.178 hold_tns_ns 0.000
    TIMING fast clk setup_wns_ns 2.822 setup_tns_ns 0.000 endpoints 29180 hold_wns_ns 0.050 hold_tns_ns 0.000
    WORST 0.052 u_estimator/est_rd_word[1]$_DFFE_PN0P_/Q -> u_canceller/cnl_rmw_replica[52]$_DFFE_PP_/D

Macro leads after the ECO (window 0.5 to 1.0 ns): u_raw0 0.585, u_raw1
0.712, u_raw2 0.850, u_raw3 0.740 (R12 -0.078), u_res0 0.490, u_res1 0.545,
u_res2 0.540, u_res3 0.544, u_res4 0.651, u_res5 0.647, u_res6 0.428,
u_res7 0.694 ns. The registers' spread at slow is 0.362 ns (R12 0.319 ns).

Spares on the final layout (``scripts/check_spares.tcl``)::

    SPARES clusters 278 spare_cells 3297 spare_flops 263 spare_area_um2 42725 cell_area_um2 1607675 share_pct 2.66 cells_beyond_100um 0 farthest_um 99.8
    SPARES PASS

Stepping B trials on R12's layout
---------------------------------

While R13 ran, the respin was worked on R12's final database and patch
(``flow/respin.tcl`` with R12's ``patch.json``, 4 threads; timing from
``flow/respin_timing.tcl``, flow extraction). Each trial carries the changes
before it:

=====  =======  ===================================================  ==========  ===========  ========  ========  =======
trial  commit   change                                                setup slow  hold fast    released  DRC left  antenna
=====  =======  ===================================================  ==========  ===========  ========  ========  =======
A      111cd1d  touched nets routed apart, every other net held,      -0.776      +0.048       16        0 [1]_    2
                neighbours at the violations released (2 rounds)
B      29887c2  layer jump in the scratch route; gates on nets with   -0.272      +0.048       18        4         1
                under 0.5 ns of slack choose first, distance x10
C      3c9819d  release at the current route's violations, 3         -0.163      +0.048       17        0         1
                rounds, weight graded by slack
D      11d9e45  critical net behind a smallest-size driver read      -0.083      +0.048       18        0         1
                from a base buffer's copy
=====  =======  ===================================================  ==========  ===========  ========  ========  =======

.. [1] A's figure is the last route's report only; its patch route had left 17
   violations, and its antenna round routed only the repaired nets.

Trial A ran 111cd1d with the report's net names read through the escaped
form, which 3cd75ca committed with the rest. "Released" counts the held
signal nets that the rounds released; in every trial they are also the only
nets besides the touched ones whose wires changed (R12B: 700). The antenna
column counts nets over the rule after the respin; from B on it is R12's own
``u_banks/res_capture[135]``, which the respin does not touch. Hold at fast
is R12's own figure in every trial (R12B: -0.081 ns).

The setup miss in A was the arbiter's ``writeback[7]`` path into u_res7's
``A_ADDR[3]`` (+0.060 ns on R12): the ``a21o`` that reads ``writeback[7]``
took the last free one, 300 um from the net's loads, because the gates were
placed in order of their connection count. Gates on critical nets now choose
first (B, C). In C the remaining 0.22 ns came from two loads, traced with
``report_checks`` on the trial's extraction::

     3    0.016    0.109    0.384    3.135 v u_banks/u_arbiter.writeback[7]$_DFF_PN0_/Q   (R12)
     4    0.023    0.140    0.419    3.170 v u_banks/u_arbiter.writeback[7]$_DFF_PN0_/Q   (C)
     2    0.011    0.138    0.195    5.241 ^ u_banks/_08677_/Y (sg13g2_nand2_1)          (R12)
     3    0.025    0.216    0.311    5.419 ^ u_banks/_08677_/Y (sg13g2_nand2_1)          (C)

The ``nand2_1`` drives the net ``_03043_`` that the priority's mux reads, and
a base buffer (``fanout15516``) already repeats that net; D reads the copy.
The priority path itself meets in every trial (D: +0.702 ns at slow,
+6.283 ns at fast). A base net at the fanout limit with no equivalent net
(``u_regs/_0423_``, 8 loads, which would take 9) is now split by a spare
``buf_4`` (eb303f2); that was written after D and first runs on R13.

Stepping B on R13
-----------------

``make stepb THREADS=4`` ran on R13's final database at 1f7fd71 (the respin
of trial D with the fanout split). From its log and ``flow/respin_timing.tcl``
on the flow's extraction:

* the write-back priority took 23 spare gates and 1 spare flop, the
  saturation flag 23 gates and 4 flops, the spare ``buf_4`` that splits
  ``u_regs/_0423_`` among them (the respin fails over 30 a change);
* the respin's last detailed route left no violation and its antenna check
  no net; 21 held nets were released at the scratch route's violations, and
  19 other nets' wires changed besides the touched ones;
* setup at slow -0.074 ns, on ``u_estimator/est_rd_word[1]`` into
  ``u_canceller/cnl_rmw_replica[52]``, a base path (R13 +0.052 ns on the same
  extraction; sign-off read that path on the base 0.287 ns better than the
  flow, section Sign-off); hold at slow and fast equal to R13's (+0.178 and
  +0.050 ns); the priority path +0.508 ns at slow and +6.168 ns at fast;
* ``make stepb-formal`` (4 properties) and ``make stepb-test`` passed, and
  ``make layer-compare`` found the base layers equal, with Metal1 to Metal5
  and Via1 to Via4 changed.

Sign-off (interrupted)
----------------------

``make signoff-base`` and ``make signoff-stepb`` ran at 1f7fd71 at 8 threads
each and were cut off when the build machine stopped, with DRC, rtl, gatesim,
mutants, routing and the record not yet reported and no own script run. The
checks that had reported on the base all passed: lock, design, size,
structure, crossings, antenna, placement, equiv, bench, coverage, grid,
parasitics, electrical, slack, corners, power, constrained, clocks,
exceptions, sdc and lvs. Sign-off's worst setup was +0.228 ns (func, slow),
on ``u_chan_es.cancel_select[7]`` into ``cnl_rdata[63]``, and it read the
flow's worst path (``est_rd_word[1]`` into ``cnl_rmw_replica[52]``, +0.052 ns
in the flow) at +0.339 ns. On stepping B lock, design, size, structure,
bench, crossings, antenna and placement had passed. The build folder was lost
with the machine, and the next run (R14) is the clean-checkout ``make
signoff`` of the same flow.

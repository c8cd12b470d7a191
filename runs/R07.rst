R07: first full pass to GDS
===========================

``make`` from synthesis to GDS on the frozen RTL (96a8fed) at THREADS=8, in
``build/flow``, with the outline fixed from the freeze's synthesis. The scan
order, the channel mouth buffers and the clock-net exception came from R06.
Each stage ran from the committed scripts; a stage that failed ran again once
its script was fixed, and the commits after each failure say what it was.

Stages
------

======================  ========  ==========================================================
stage                   time      result
======================  ========  ==========================================================
synthesis to scan       5 min     65,760 cells, 8 chains of 1,283 to 1,284 flops and 85 on pclk
placement and repair    about 20  128 crossing nets split by 422 mouth buffers, 33 more after repair
clock tree and repair   about 21  975 balance buffers before the taps and 444 after, 750 hold buffers
global route            2 min     no overflow (23 s); 1,704 macro diodes, antenna repair to 0
detailed route          16 min    no violation after the last pass; 43 antenna nets
ECO                     30 min    hold repair, new global route (no overflow) and detailed route, two antenna rounds
final views and GDS     2 min     101,769 cells before fill, 57% of the core
======================  ========  ==========================================================

Slack by stage
--------------

The slow corner's setup and the fast corner's hold on ``clk``, from the
stages' own reports (the flow's SDC, with ``scan_en`` and ``test_mode`` left
free, so the scan paths count for hold):

=====================================  ==============  ==============  ================
stage, parasitics                      setup WNS       setup TNS       hold WNS
=====================================  ==============  ==============  ================
placement, estimated                   -0.099 ns       -0.442 ns       (ideal clock)
clock tree, estimated                  -0.223 ns       -1.698 ns       +0.048 ns
global route, from the routes          -0.914 ns       -50.417 ns      -0.709 ns
detailed route, extracted              +0.132 ns                       -0.355 ns
after the ECO, extracted               +0.101 ns       0               -0.112 ns
=====================================  ==============  ==============  ================

Global route reads about 1 ns worse than extraction here, as expected of its
pessimistic wire model, so detailed routing was started from it. The worst
setup path at global route was the estimator's rotation, two 8x8 products and
a sum in one cycle (``u_estimator/s1_sin0[0]`` to ``s2_x0_q[15]``, 34 levels)::

    13.125   data arrival time
    12.167   data required time
    -0.958   slack (VIOLATED)

The hold misses after routing are scan paths (``SCD`` from the previous
flop's ``Q`` and ``SCE`` from ``scan_en``), which the shift mode times::

    u_scheduler/g_report[3].entry[29]$_DFF_P_/SCD   -0.355

Clock tree
----------

Before the macro taps the registers lay within 0.252 ns (2.700 to 2.952 ns);
the taps loaded their tree nets, and three more leaf rounds put them within
0.250 ns again, with the latest at 3.004 ns (placement parasitics). Each
A_CLK leads its capture registers by 0.501 to 0.746 ns.

ECO
---

The routed database needed a hold repair and an antenna repair. Three
attempts failed before the fourth ran through, each for a reason that the
stage's script now handles:

* The extracted SPEF could not be read back for over 1,000 nodes
  (STA-1652): a mouth buffer and its net share one name, and the reader takes
  ``NET:INDEX`` for a pin. Such nets are renamed first (1,793).
* The incremental global route after the repair stopped with congestion
  (GRT-0116), and with congestion allowed its guides were refused by the
  detailed router (DRT-0352). An incremental detailed route also stopped at
  non-orthogonal Metal2 wires beside macro pins (DRT-1010) on nets that the
  repair had not touched.
* The ECO therefore routes the whole design again from a fresh global route
  (no overflow), with diodes set against it.

After the ECO the extracted hold misses were -0.110 ns at slow and -0.112 ns
at fast (TNS -0.829 ns), with 4 antenna nets left after two diode rounds
(37, then 6, then 4).

Clock tree after routing
------------------------

The own clock report on the final layout (``make check-clocks``), identical
in both modes::

    CLOCK func slow clk registers 8986 insertion_ns 3.308 earliest_ns 2.666 skew_ns 0.642
    CLOCK func typ clk registers 8986 insertion_ns 2.224 earliest_ns 1.748 skew_ns 0.475
    CLOCK func fast clk registers 8986 insertion_ns 1.585 earliest_ns 1.209 skew_ns 0.376
    CLOCK FAIL func slow u_banks/u_res0.u_sram.u_macro leads by 1.054 ns, outside 0.5 to 1.0

The same report on the database after the first detailed route, before the
ECO, read 3.344 ns and 0.691 ns, so the spread comes with routing, not with
the ECO. The tree is balanced on placement parasitics with clock wires taken
as Metal4, which the routed tree does not follow. Balancing again on
parasitics from the global route, after the ECO's own global route too, is
the next step; it was not tried here.

Sign-off
--------

``signoff run signoff/basalt_rx.toml`` ran whole on this GDS, in both modes,
at ``-j 10`` (flow at 58543d0). Pass: lock, design, size, bench, coverage,
mutants, equiv, placement, macros, grid, routing, power (51.8 mW), ir (0.12%),
lvs, drc (no marker, 71 minutes with the kit's extra rules; density not
checked), corners, parasitics, clocks, sdc, constrained, exceptions. The
``record`` check had no row yet. Open or failed:

=============  =====================================================================
check          finding
=============  =====================================================================
structure      apb_paddr[1:0] and apb_penable unread; listed with reasons since
crossings      298 crossings from u_regs._3951_, a held request register left
               unnamed by synthesis; listed since
gatesim        the bench judged outputs before the first reset, and refused a slot
               reused while its report waited at the port; bench fixed since
rtl            413 of 8,855 registers differ: state re-encoding in synthesis
antenna        4 nets, ratios 230 to 321 against 200
slack          setup -0.352 ns (func, slow, 7 endpoints), hold down to -0.065 ns
electrical     15 A_DOUT pins up to 90 fF (limit 64); 12 gated-clock root buffers
               with 32 sinks (limit 8)
=============  =====================================================================

With the fixes, ``signoff --only structure,crossings`` and ``--only
design,bench,gatesim`` pass their items (gatesim 24 of 24 on both netlists).
The own scripts ran on the final layout: scan flush, reset simulation,
floorplan check and spare check pass (2.10%, farthest cell 99.8 um); the
clock report fails as above.

The sign-off setup miss is the debug write path into u_res0, whose A_CLK
leads by 1.054 ns once routed. The flow's own extraction read +0.101 ns;
sign-off extracts with its own corners (max RC at 1.12 times the nominal
capacitance), which the flow's report does not.

A second sign-off run at the landing commit, every check but drc with
``--record`` (build/signoff/record, 1,140 s), wrote ``runs/signoff.csv``: 24
checks pass, gatesim 24 of 24, structure and crossings included; open are rtl,
antenna, slack and electrical, as in ``signoff/pending``.

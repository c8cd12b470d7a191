R34: the spares' plan laid out, both revisions from one make signoff
===================================================================

Run R34 is ``make signoff THREADS=12`` in a new worktree of main at
45ba6df whose build folder started empty (30 December, 00:54). Its flow
inputs are those of 47ffaf1: R33's RTL, testbench and flow with the spares
stage's plan (2.8% of a final cell area taken as 1.28 times the placed
area) and the stage check of the share in the global route stage and the
ECO. Stepping B's respin at 50acce1 (an untouched base gate that computes a
spare's function is read instead) ran in the same make on R34's base.

Flow up to the ECO
------------------

Stage times from the log files' times (12 threads):

==========================  ========  =========================================================
stage                       time      result
==========================  ========  =========================================================
synthesis to scan           2 min     done 00:56:21
placement and repair        7 min     setup -0.543 ns at slow (ideal clocks)
clock tree and repair       17 min    setup -0.400 ns at slow, hold -0.018 ns at fast
global route                12 min    no overflow; setup -1.228 ns, hold -0.169 ns
detailed route              16 min    0 violations; 68 nets over the antenna rule
ECO                         62 min    see below
==========================  ========  =========================================================

The figures up to the spares stage equal R33's. The scan stage stitched 8
chains (1,346 flops in seven, 84 in the eighth), and the spares stage
printed::

    SPARES gate_clusters 286 flops 250 (247 of 280 grid sites) area_um2 42228 share_pct 3.68 projected_final_pct 2.80

R33's spares stage had placed 283 flops, one at every grid site. The
global route stage added 7 gate clusters for cells that repair had put
beyond 100 um, as R33's did, and its stage check read::

    SPARES added_gate_clusters 7
    SPARES global_route spare_area_um2 42764 cell_area_um2 1485596 share_pct 2.88

ECO and join
------------

The ECO ran from 01:49 to 02:51. Its lines::

    ECO before: setup 0.017 ns, hold -0.151 ns, antenna nets 68, capacitance pins 0, clock skew 0.378 ns (latest 3.475), leads over 0
    ECO cells added or resized 509
    ECO nets cleared for routing 94827
    ECO round 2 before: setup -0.030 ns, hold -0.036 ns, antenna nets 0
    ECO round 2 spare clusters added 1
    ECO round 2 cells added or resized 257, buffers upsized or added for antennas 0, nets cleared 1138
    SPARES eco spare_area_um2 42838 cell_area_um2 1511453 share_pct 2.83
    ECO after: setup 0.067 ns, hold 0.037 ns, capacitance pins 0, clock skew 0.345 ns (latest 3.462)

The second round's detailed route left three nets over the antenna rule
(``ANT-0002 Found 3 net violations``). The round had one diode round
only, which inserted 4 diodes and left one net
(``ANT-0002 Found 1 net violations``), and the stage saved its database
without a word on it. The join stage joined both tie nets that the
extraction read in pieces, as in R33::

    SPLIT net spare_gate_208_lo: joined, 14 paths, 5 patches
    SPLIT net spare_gate_39_lo: joined, 14 paths, 6 patches
    JOIN nets in pieces after joining: 0

The final stage and the GDS ended at 02:54. The layout picture of the
final GDS is ``R34_layout.png`` (``scripts/layout_picture.py``).

Sign-off of the base
--------------------

``signoff run`` on the base (4 threads, beside stepping B's) ended at
about 04:05::

    FAIL  antenna      0 of 1 items passed, 148 s
        fail nets: 1 nets break an antenna rule: u_banks/net25928 on Metal2 at u_banks/u_res2.g_residual.subtract_load[2]$_DFF_PN0_/D (ratio 261.29, at most 200.00)
    SIGNOFF FAIL basalt_rx (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record

This is the net that the ECO's second round left. Every other item
passed: setup +0.279 ns at slow and hold +0.078 ns at fast (func and
shift); power 50.19 mW on the workload run; cell area 1,511,453 um2;
100,311 placed cells; IR drop 0.129%; no DRC marker (drc 4,146 s); LVS
clean; goals 5 of 5 (53.4 mW and 1,570,000 um2 among them).

The project's own scripts on the base's final files:

* ``check-floorplan``: FLOORPLAN CHECK PASSED (8 chains, 1,346 flops in
  seven and 84 in the pclk chain, 9,506 scan flops, spares among them).
* ``check-clocks``: misses at slow, as before (``clock_report``): clk
  insertion 3.462 ns (limit 3.0 ns) and spread 0.345 ns (limit 0.3 ns) over
  9,422 registers; typical (2.250 and 0.247 ns) and fast (1.604 and
  0.246 ns) pass; each SRAM's A_CLK leads its registers by 0.519 to
  0.745 ns at slow.
* ``check-spares`` passes::

      SPARES clusters 294 spare_cells 3402 spare_flops 250 spare_area_um2 42838 cell_area_um2 1511453 share_pct 2.83 cells_beyond_100um 0 farthest_um 99.9
      SPARES PASS

* ``hold-cells``: HOLD_CELLS PASS (1,875 delay cells, none listed).
* ``scan-sim``: SCAN PASS, 8 chains of 84 to 1,346 flops, 4,054 cycles each.
* ``reset-sim``: RESET PASS, 212 samples of the control outputs, none
  unknown.

The spares' share at each stage
-------------------------------

===============================  ==============  ===========  =======
stage                            spare area um2  of um2       share
===============================  ==============  ===========  =======
spares, on the other cells       42,228          1,147,500    3.68%
spares, projected final          42,228          1,511,000    2.80%
global route                     42,764          1,485,596    2.88%
ECO                              42,838          1,511,453    2.83%
final (``check-spares``)         42,838          1,511,453    2.83%
R33 final                        45,596          1,515,953    3.01%
===============================  ==============  ===========  =======

The spares stage prints its share against the cells placed before it
(1,147,500 um2, from the printed 3.68%) and projects the final cell area as
1.28 times that plus the spares. The projection came within 500 um2 of the
final cell area.

The stage check ``check_spare_share`` (``flow/spare_clusters.tcl``) was run
on 29 December in a scratch session on R33's final database, which is no
longer on the build machine. It printed the line below and stopped with
its error on the share (3.01% outside 2.0 to 3.0%)::

    SPARES r33_final spare_area_um2 45596 cell_area_um2 1515953 share_pct 3.01

In a scratch session on R34's final database it passes, and on a copy in
which 1,000 logic cells were renamed as spare gates it fails::

    SPARES r34_final spare_area_um2 42838 cell_area_um2 1511453 share_pct 2.83
    renamed 1000 cells as spare gates
    SPARES r34_final_renamed spare_area_um2 55755 cell_area_um2 1511453 share_pct 3.69
    Error: stage_check.tcl, 17 r34_final_renamed: spare share 3.69% outside 2.0 to 3.0%

The spares stage's own check was seen to fail in R34's preparation, with a
plan of 1.5% on R33's placement (projected 1.49%, make's status 2).

Stepping B on R34
-----------------

The respin (02:56 to 03:29, 4 threads) read one base gate in place of a
spare (``u_banks/_02959_`` from its equivalent ``u_banks/net15188``), built
the two changes from 22 gates and 1 flop and 24 gates and 4 flops, routed
them clean and ended on the same antenna net as the base::

    RESPIN antenna on untouched net u_banks/net25928
    RESPIN drc 0 antenna nets 1: u_banks/net25928

Its sign-off ended at about 04:50::

    FAIL  antenna      0 of 1 items passed, 359 s
        fail nets: 1 nets break an antenna rule: u_banks/net25928 on Metal2 at u_banks/u_res2.g_residual.subtract_load[2]$_DFF_PN0_/D (ratio 261.29, at most 200.00)
    SIGNOFF FAIL basalt_rx-b (not signed off): 29 passed; failed: antenna; not applicable: rebuilt, levels, faults, record

Every other item passed, frozen and equiv among them: setup +0.197 ns at
slow and hold +0.078 ns at fast, power 50.20 mW, IR drop 0.129%, no DRC
marker, LVS clean. ``layer-compare`` passed (changes on Metal1 to Metal5
and Via1 to Via4 only), as did ``respin-gates`` (at most 30 gates a
change), ``check-floorplan``, ``scan-sim`` and ``reset-sim`` on stepping
B's final files, and the arbiter's proof and directed run.

``make signoff`` ended at 04:56 with ``SIGN-OFF FAILED: see the checks
above`` (make's status 2). The machine's used memory peaked at 38.6 GB
(``free``, sampled every 30 s), at 03:50, with both DRC runs going.

Cause and mend
--------------

The ECO's second round had a single diode round after its detailed route,
where the first round has up to four (``ECO_ANTENNA_ROUNDS``) and then a
jumper round, and the stage wrote its antenna report without reading it.
From 0cc0985 the second round repairs antennas as the first does, and the
stage stops where a net stays over the rule, before it saves its
database. That mend has not run from a clean checkout. The antenna miss is
listed on both revisions (``basalt_rx*:antenna``).

Not run or not checked
----------------------

* The own clock report was not run on stepping B, as in earlier runs.
* No stricter antenna deck than sign-off's was run on the GDS.

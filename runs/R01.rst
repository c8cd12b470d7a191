R01: first full-size placement
==============================

Commit 4b06089, ``make place`` with the flow's settings at that commit
(THREADS=8). Synthesis of every unit at 16 lanes, scan flops swapped in at the
floorplan, the grid, global placement, spare clusters, electrical repair and
detailed placement. No timing repair, no clock tree.

Results
-------

==============================  ==========================
figure                          value
==============================  ==========================
cells after synthesis           72,062 (9,119 flops)
standard-cell area after scan   1.15 mm2 (plan 0.72 mm2)
core                            4,989.6 x 1,663.2 um, 3:1
utilization at the floorplan    52.0%
channel N / channel S           200 / 454 um
spare cells                     310 gate and 100 flop clusters, 2.26% of cell area
buffers from electrical repair  14,912
clk setup, slow corner          WNS -4.569 ns, TNS -3,164 ns
pclk setup, slow corner         WNS +7.806 ns
hold (ideal clocks)             -0.62 ns
==============================  ==========================

Cells by unit after synthesis: diff_detector 19,760, coherent_estimator
15,199, packet_scheduler 13,646, canceller 10,401, sample_banks 9,602,
apb_regfile 2,425, top 1,029.

Worst paths
-----------

From ``report_checks -format summary`` on ``4_place.odb`` with placement
parasitics, grouped by start point:

=======  =========  =============================================================
slack    endpoints  start point
=======  =========  =============================================================
-4.57    108        ``u_detector/readout_pair`` (lane readout into the magnitude units)
-4.55    197        ``u_estimator/est_rd_valid`` through the arbiter and
                    ``cnl_rmw_grant`` into ``u_canceller/replica_count``
-3.34    417        ``u_scheduler/lookup_slot`` into the retry table
-2.91    949        ``u_scheduler/candidate_position`` (distance compares into the queue)
-2.58    24         ``u_banks/packet_stage2`` into ``dbg_rdata``
-1.82    198        ``u_detector/g_lane[*].u_lane.first`` (lane broadcast)
-0.75    136        ``u_banks/u_res5.subtract_load`` (select fanning out to the subtract)
-0.62    36         ``u_raw0`` A_DOUT to the capture register (before the early A_CLK tap)
=======  =========  =============================================================

The estimator-to-canceller path shows the arbiter taking 5.6 ns from a
request register, against its 3 ns budget, and then about 8 ns of buffer
chains in the canceller because the grant loads some 150 register enables.

Decision
--------

The long paths are in the RTL, so no flow setting can close them. The
scheduler's compares and lookup, the arbiter and the canceller's response to
its grant, the detector's readout and lane broadcast, and the estimator's
state decode are pipelined next. The design is 2.3 times the planned 31,000
cells, so LANES moves to 8 (detector 15,458 mapped cells against 18,602 at
16), the nearest the total can come to the plan.

Not checked
-----------

No clock tree, so hold and the A_DOUT paths are not meaningful yet. No
global route, so congestion was not measured.

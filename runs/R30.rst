R30: the ECO routing only its nets in its own session, a whole stage (failed)
=============================================================================

R30 is the ECO stage on R26's routed database (build e5, 6 threads, beside
R27), with the full route of the flow replaced by an incremental one in the
stage's own session: the nets on changed cells lose their wires, the
router reads every other net's stored wire and may move it, and the nets
that the antenna check fails get a diode each (within an incremental global
route) and are routed again. Extraction for the second round ran in a
session of its own, so that the stored wires stayed as drawn (R24). The
change was kept outside the repository. R24 had routed such a set once (16.5
minutes at 8 threads, no violation); R30 ran the whole stage.

From ``build/flow/logs/5_eco.log`` of e5 and the stage's wall time::

    ECO before: setup -0.695 ns, hold -0.217 ns, antenna nets 45, capacitance pins 0, clock skew 0.329 ns (latest 3.515), leads over 0
    ECO cells added or resized 507
    ECO nets to route 2698
    ECO route round1: 2698 nets, 0 violations left
    ECO route round1_antenna1: 22 nets, 0 violations left
    ECO route round1_antenna2: 1 nets, 0 violations left
    ECO round 2 before: setup -0.827 ns, hold -0.167 ns, antenna nets 0
    ECO round 2 cells added or resized 640, buffers upsized or added for antennas 0, nets to route 4601
    ECO route round2: 4601 nets, 0 violations left
    ECO nets routed 6731, other nets with changed wires 787: ...
    ECO router violations left 0
    ECO nets in pieces on extraction: 86 ...
    Error: eco.tcl, 771 net clknet_0_u_scheduler\/g_slot\[3\]\.dispatch_clk of the extraction has no routed wire in the database
    Elapsed (wall clock) time (h:mm:ss or m:ss): 1:25:22

Each detailed route in the session took its pin access again (4.8 minutes
at 6 threads) and passes over the whole die: the first route of 2,698 nets
took about 13 minutes, each antenna round about 8, the second round's 4,601
nets 11.5 minutes of passes. Round 1's repair (3 lead moves, 5 cells
resized, 502 hold cells) read setup +0.068 ns and hold +0.050 ns on its own
estimates, and the routed result read setup -0.827 ns and hold -0.167 ns,
so round 2 added 637 more hold cells.

The router rewrote 787 kept nets, and after the fill 86 nets read in
pieces on extraction, 84 of them clock nets; the stage's collinear-run
paths did not join 45 of them, and the name of one (with an escaped ``/``
and ``.``) was not found in the database, which stopped the stage at 85
minutes.

Findings
--------

- An incremental ECO in the stage's own session routes clean, but costs
  pin access and whole-die passes for every route: 85 minutes for two
  rounds and three antenna rounds, against the target of 30.
- It rewrites kept clock nets (the trunk rule's wires, R24), which then
  read in pieces on extraction.
- Repair on the routed database misjudges the nets it changes: the
  first round's hold repair left 668 endpoints failing once routed.

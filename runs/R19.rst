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

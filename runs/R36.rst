R36: the ECO's antenna mend from a clean checkout
=================================================

Run R36 is ``make signoff THREADS=12`` in a new worktree of main at
8f48de7 whose build folder started empty (31 December, 02:35). Its flow
is that of 0cc0985: R34's flow with the ECO's second round repairing
antennas as the first does and stopping where a net stays over the rule.
The machine of 31 December (15 cores of a 2.0 GHz Xeon) took about twice
R34's time over each stage.

This record is written while the run's sign-off is still going: it holds
the flow up to the GDS, sign-off's antenna check alone on the final
layout, and the stage check of the spare share. The sign-off of both
revisions and the project's own scripts had not ended when it was
written.

Flow up to the GDS
------------------

Stage times from the log files' times (12 threads):

==========================  ========  =========================================================
stage                       ended     result
==========================  ========  =========================================================
synthesis to scan           02:38     8 chains (1,346 flops in seven, 84 in the eighth)
placement and repair        02:50     setup -0.543 ns at slow (ideal clocks)
clock tree and repair       03:26     setup -0.400 ns at slow, hold -0.018 ns at fast
global route                03:45     no overflow; setup -1.228 ns, hold -0.169 ns
detailed route              04:22     0 violations; 68 nets over the antenna rule
ECO                         06:58     see below
join                        07:01     both tie nets joined
final and GDS               07:04
==========================  ========  =========================================================

Every figure up to the detailed route equals R34's (runs/R34.rst). The
spares stage printed the same plan, and the global route stage the same
share::

    SPARES gate_clusters 286 flops 250 (247 of 280 grid sites) area_um2 42228 share_pct 3.68 projected_final_pct 2.80
    SPARES global_route spare_area_um2 42764 cell_area_um2 1485596 share_pct 2.88

ECO
---

The ECO ran from 04:22 to 06:58 (156 minutes; R34's took 62 on the
machine of 30 December). Its first round is R34's: 509 cells added or
resized, 94,827 nets cleared, then four diode rounds (61, 8, 3 and 1 nets
over the rule, 105, 8, 3 and 1 diodes) and none left. The second round,
as R34's, added one gate cluster, 257 cells and 1,138 nets; its detailed
route left three nets over the rule, and where R34's stage stopped after
one diode round, R36's took two::

    ECO round 2 before: setup -0.030 ns, hold -0.036 ns, antenna nets 0
    ECO round 2 cells added or resized 257, buffers upsized or added for antennas 0, nets cleared 1138
    [INFO ANT-0002] Found 3 net violations.
    [INFO GRT-0015] Inserted 4 diodes.
    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO ANT-0002] Found 0 net violations.
    ECO antenna nets left 0
    SPARES eco spare_area_um2 42838 cell_area_um2 1511459 share_pct 2.83
    ECO after: setup 0.067 ns, hold 0.037 ns, capacitance pins 0, clock skew 0.345 ns (latest 3.462)

The join stage joined the two tie nets that extraction read in pieces
(``spare_gate_208_lo``, ``spare_gate_39_lo``), as in R34. The layout
picture of the final GDS is ``R36_layout.png``
(``scripts/layout_picture.py``).

Antenna rule and spare share on the final layout
------------------------------------------------

Sign-off's antenna check alone (``signoff run signoff/basalt_rx.toml
--only antenna``, in R36's worktree at 8f48de7, beside the run's own
sign-off) found no net over the rule on R36's final layout, and failed on
the project's list of open items, which at 8f48de7 still held the row
for R34's antenna miss::

    FAIL  antenna      1 of 2 items passed, 142 s
    nets: 0 nets break an antenna rule
    pending/*: nothing fails under the pending row basalt_rx*:antenna: remove the row

The row leaves the list after 8f48de7. R36's own sign-off runs at
8f48de7 and reads the same list, so its antenna check is expected to
fail on the row in the same way.

At b3607e1, whose list no longer holds the row, the same check on R36's
final database (a worktree of its own whose build folder links to that
file) passes::

    PASS  antenna      1 of 1 items passed, 153 s

The stage check ``check_spare_share`` (``flow/spare_clusters.tcl``), run
in a scratch session on R36's final database, passes, and on a copy in
which 1,000 logic cells were renamed as spare gates it fails::

    SPARES r36_final spare_area_um2 42838 cell_area_um2 1511459 share_pct 2.83
    renamed 1000 cells as spare gates
    SPARES r36_final_renamed spare_area_um2 55755 cell_area_um2 1511459 share_pct 3.69
    Error: stage_check.tcl, 21 r36_final_renamed: spare share 3.69% outside 2.0 to 3.0%

The same check on R36's global route database read 2.85%
(1,497,940 um2 of cells after that stage's repair), and 3.72% on a copy
with 1,000 cells renamed, which it failed.

Not run or not finished
-----------------------

* The sign-off of either revision, stepping B's respin and the project's
  own scripts on R36's final files had not ended when this record was
  written. R36's figures do not stand for the design's sign-off until
  they have.

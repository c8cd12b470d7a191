R36: the ECO's antenna mend from a clean checkout
=================================================

Run R36 is ``make signoff THREADS=12`` in a new worktree of main at
8f48de7 whose build folder started empty (31 December, 02:35). Its flow
is that of 0cc0985: R34's flow with the ECO's second round repairing
antennas as the first does and stopping where a net stays over the rule.
The machine of 31 December (15 cores of a 2.0 GHz Xeon) took about twice
R34's time over each stage.

The session's end cut the run during its sign-off (08:35). The sign-off
then ran again as ``make signoff THREADS=8`` in a new worktree of main at
9a9a522 whose build folder is a copy of R36's (31 December, 14:33; section
Sign-off, resumed). The flow files of 9a9a522 are those of 8f48de7, and
every stage stamp matched, so no stage of the flow or of stepping B's
respin ran again. This is therefore not one make signoff of a clean
checkout: the layout is R36's, and the sign-off ran in a second make.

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

The row leaves the list after 8f48de7. R36's own sign-off at 8f48de7,
which reads the same list, failed its antenna check on the row in the
same way before the session ended (``FAIL  antenna      1 of 2 items
passed, 756 s``).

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

Sign-off, resumed
-----------------

``make signoff THREADS=8`` at 9a9a522 on the copy of R36's build folder
(14:33 to 17:52) ran the two sign-offs side by side at 4 threads each, as
R36's make would have, and the project's own scripts on both revisions.
A 12-thread flow run (R37) shared the machine. At about 15:54 the machine's
memory ran out and the kernel killed stepping B's sign-off process
(``Killed  signoff run signoff/basalt_rx_b.toml``); its KLayout DRC
processes were stopped by hand. Its antenna check had passed before. That
sign-off ran again alone from 17:33, on the same files (section Stepping
B's sign-off, run again).

The base::

    PASS  antenna      1 of 1 items passed, 548 s
        nets: 0 nets break an antenna rule
    PASS  drc          3 of 3 items passed, 10532 s
    SIGNOFF PASS basalt_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal R35's: setup +0.279 ns at slow
(``u_scheduler/retry_chosen[1]`` to ``u_scheduler/est_position[8]``),
hold +0.078 ns at fast, 50.19 mW on the workload run, 1,511,459 um2 of
cells, IR drop 0.129% (VDD) and 0.113% (VSS), no DRC marker, LVS clean.

The project's own scripts on the base: ``check-floorplan`` passed (8
chains, 9,506 scan flops), ``check-spares`` passed::

    SPARES clusters 294 spare_cells 3402 spare_flops 250 spare_area_um2 42838 cell_area_um2 1511459 share_pct 2.83 cells_beyond_100um 0 farthest_um 99.9
    SPARES PASS

``hold-cells`` passed (1,875 cells, none listed), ``scan-sim`` and
``reset-sim`` passed, and ``check-clocks`` missed at slow, as R34's
(listed as ``clock_report``)::

    CLOCK func slow clk registers 9422 insertion_ns 3.462 earliest_ns 3.117 skew_ns 0.345
    CLOCK FAIL func slow clk insertion 3.462 ns over 3.0
    CLOCK FAIL func slow clk skew 0.345 ns over 0.3

At typical the clk spread is 0.247 ns and the insertion 2.250 ns, at
fast 0.246 ns and 1.604 ns; each SRAM's A_CLK leads its registers by
0.519 to 0.745 ns at slow. Stepping B's own scripts passed:
``layer-compare`` (``LAYERS PASS no layer outside the metal and via
layers differs``) and its self-test, ``respin-gates`` (22 gates and
1 flop for ``u_banks/u_arbiter.turn``, 24 gates and 4 flops for
``u_regs/saturation_flag``), ``check-floorplan``, ``scan-sim`` and
``reset-sim``, with ``stepb-formal`` and ``stepb-test``. The make ended
with ``SIGN-OFF FAILED``, on the clock report and the killed sign-off.

The ECO's stop on a bad input
-----------------------------

R34's ECO database is gone with its build folder, so the stop that
0cc0985 added could not be shown on the net that R34 left. The stop's own
lines (``flow/eco.tcl``, from ``set antennas_left`` to the end of its
``if``) ran in a scratch session on two of R36's databases. On the
detailed route's database, whose 68 nets the ECO repairs, it stops::

    ECO antenna nets left 68
    Error: stop_check.tcl, 15 ECO: 68 nets over the antenna rule, see 5_eco_antenna.rpt

and on the ECO's own database it passes (``ECO antenna nets left 0``).

Stepping B's sign-off, run again
--------------------------------

``signoff run signoff/basalt_rx_b.toml -j 4 --record --out
build/signoff/stepb``, the make's own line, ran again alone in the same
worktree from 17:33 to 20:13, beside R37's flow::

    PASS  antenna      1 of 1 items passed, 330 s
        nets: 0 nets break an antenna rule
    PASS  frozen       6 of 6 items passed, 911 s
    PASS  equiv        6 of 6 items passed, 1764 s
    PASS  rtl          7 of 7 items passed, 2458 s
    PASS  lvs          10 of 10 items passed, 2866 s
    PASS  drc          3 of 3 items passed, 9554 s
    SIGNOFF PASS basalt_rx-b: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.197 ns at slow, hold +0.078 ns at fast, 50.20 mW on
the workload run, 1,511,459 um2 of cells, IR drop 0.129%, no DRC marker,
LVS clean; the bench's 8,580 and 1,554,976 cycles. ``runs/signoff.csv``
holds both revisions' figures from these two sign-offs.

Not run or not finished
-----------------------

* R36 is not one make signoff of a clean checkout: its sign-off ran in a
  second make, at 9a9a522, on its build folder.

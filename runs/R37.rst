R37: make signoff of main from a clean checkout
===============================================

Run R37 is ``make signoff THREADS=12`` in a new worktree of main at
9a9a522 whose build folder started empty (31 December, 14:27:45), on the
machine of R36 (15 cores of a 2.0 GHz Xeon). R36's resumed sign-off shared
the machine: its base sign-off until 17:52, and its stepping B sign-off
from 17:33 on.

This record is written while the run is still going, at the end of the
round: it holds what the run had done by then.

Flow
----

Stage times from the log files' times (12 threads):

==========================  ========  =========================================================
stage                       ended     result
==========================  ========  =========================================================
synthesis to scan           14:31     8 chains, as R36
placement and repair        14:43     log equal to R36's
clock tree and repair       15:25     same figures as R36; trial lines name other pad nets
global route                15:45     log equal to R36's: no overflow
detailed route              16:33     log equal to R36's: 0 violations, 68 antenna nets
ECO                         19:17     see below
join                        19:21     both tie nets joined
final and GDS               19:24
==========================  ========  =========================================================

The spares stage and the global route stage printed R36's lines::

    SPARES gate_clusters 286 flops 250 (247 of 280 grid sites) area_um2 42228 share_pct 3.68 projected_final_pct 2.80
    SPARES global_route spare_area_um2 42764 cell_area_um2 1485596 share_pct 2.88

ECO
---

The ECO ran from 16:33 to 19:17 (164 minutes). Its figures are R36's; only
the router's counts between its passes differ. The first round added or
resized 509 cells and cleared 94,827 nets; its diode rounds::

    [INFO ANT-0002] Found 61 net violations.
    [INFO GRT-0015] Inserted 105 diodes.
    [INFO ANT-0002] Found 8 net violations.
    [INFO GRT-0015] Inserted 8 diodes.
    [INFO ANT-0002] Found 3 net violations.
    [INFO GRT-0015] Inserted 3 diodes.
    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO ANT-0002] Found 0 net violations.

The second round::

    ECO round 2 before: setup -0.030 ns, hold -0.036 ns, antenna nets 0
    ECO round 2 spare clusters added 1
    ECO round 2 cells added or resized 257, buffers upsized or added for antennas 0, nets cleared 1138
    [INFO ANT-0002] Found 3 net violations.
    [INFO GRT-0015] Inserted 4 diodes.
    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO ANT-0002] Found 0 net violations.
    ECO antenna nets left 0
    SPARES eco spare_area_um2 42838 cell_area_um2 1511459 share_pct 2.83
    ECO after: setup 0.067 ns, hold 0.037 ns, capacitance pins 0, clock skew 0.345 ns (latest 3.462)

The join stage (ended 19:21) joined ``spare_gate_208_lo`` and
``spare_gate_39_lo``, as in R36.

Not run or not finished
-----------------------

* From 19:24 the make runs stepping B's respin and the base's sign-off
  side by side. On this machine the respin takes about 80 minutes and
  each sign-off about three hours, so the run cannot end within the
  round. A scratch watchdog stops R37's sign-off runs if the machine's
  free memory falls under 5 GB, to keep R36's stepping B sign-off alive.
* Nothing of R37 after the GDS is recorded here.

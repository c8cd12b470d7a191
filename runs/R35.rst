R35: the ECO's antenna mend resumed on R34's routed database
=============================================================

Run R35 is ``make signoff THREADS=12`` in a worktree of main at 0cc0985
whose build folder was a copy of R34's, so make resumed at the ECO (30
December, 04:09). The ECO's second round repairs antennas as the first
does from 0cc0985, and the stage stops where a net stays over the rule.
This is not a run from a clean checkout: the stages before the ECO are
R34's (runs/R34.rst). The machine was shared with R34's stepping B
sign-off while the ECO ran. The run's build folder is no longer on the
build machine; the figures below were read from its logs and reports on
30 December.

ECO
---

The ECO ran from 04:09 to 05:23 (74 minutes). Its first round gave the
figures of R34's. The second round's detailed route left three nets over
the antenna rule; the first diode round inserted 4 diodes and left one
net, the second inserted 1 diode and left none, and the stage printed
``ECO antenna nets left 0`` before it saved its database. The share of
spare cells after the ECO::

    SPARES eco spare_area_um2 42838 cell_area_um2 1511459 share_pct 2.83

After the ECO: setup +0.067 ns, hold +0.037 ns, clock skew 0.345 ns
(latest 3.462 ns), as in R34. The join stage joined both tie nets read in
pieces, and the final stage and the GDS ended at 05:28.

Sign-off
--------

Base::

    SIGNOFF PASS basalt_rx: 29 passed

Setup +0.279 ns at slow, hold +0.078 ns at fast, power 50.19 mW, cell area
1,511,459 um2, 100,312 placed cells, IR drop 0.129%, no DRC marker (drc
4,436 s), LVS clean, and the antenna check passed.

Stepping B, respun on R35's base in the same make::

    SIGNOFF PASS basalt_rx-b: 30 passed

The respin took 22 gates and 1 flop and 24 gates and 4 flops
(``respin-gates`` passes); ``layer-compare``, ``check-floorplan``,
``scan-sim`` and ``reset-sim`` on stepping B's final files passed, as did
the arbiter's proof and directed run.

Of the project's own scripts on the base, all passed but ``check-clocks``,
which misses at slow as in R34 (0.345 ns spread, 3.462 ns insertion;
listed as ``clock_report``), and make ended with ``SIGN-OFF FAILED: see
the checks above`` (make's status 2) for that reason only.

What it decides
---------------

The antenna net that R34's ECO left (``u_banks/net25928``) is repaired by
the second round's diode rounds of 0cc0985, and both revisions then pass
sign-off. A run from a clean checkout with that mend is run R36.

R26: the release 1.1 flow through detailed routing
===================================================

R26 is the flow of ee91f76 (shared tie cells, buf_4 leaves, eight gate
rounds, macro clock repeaters at the tree stage) from R20's synthesis,
floorplan and power grid through the detailed route: placement at 4
threads (R22's e2, equal inputs), the tree stage at 4 threads, global and
detailed routing at 6 threads, each in its own worktree. It stops before
the ECO. The routed database was extracted in a session of its own
(``flow/extract.tcl``), and R20's routed database with its own pre-ECO
extraction was read the same way, so the two columns compare.

Stages
------

- Tree stage: 9 macro clock repeaters (``MACRO_REPEAT repeaters 9``), 960
  balance pads, ``HOLD buffers 1127``, setup -0.153 ns at slow and hold
  -0.023 ns at fast on placement estimates.
- Global route: no overflow (``Total 3745512 1058580 28.26% 0 / 0 / 0``,
  picture runs/R26_congestion.png), and no GRT-0183 with the repeaters in
  place before the balance on the global routes. After that balance::

      GRT balanced: setup -0.984 ns, hold -0.168 ns, clock earliest 3.312 latest 3.512 skew 0.200

- Detailed route: 0 violations after 38 minutes at 6 threads, 45 antenna
  nets left for the ECO (R20: 57).

Figures before the ECO
----------------------

=======================================  ==============  ==============
routed database, flow's extraction       R20             R26
=======================================  ==============  ==============
power, workload activity (mW)            58.251          48.791
  clock network                          28.917          19.370
  registers                              20.549          20.531
  combinational logic                    6.776           6.881
  SRAM macros (estimate)                 2.009           2.009
cell area (um2)                          1,590,218       1,497,479
cells                                    107,652         99,047
tie cells                                11,162          3,027
hold cells                               1,164           1,127
balance pads                             1,769           1,193
setup at slow (ns)                       -0.653          -0.695
hold at fast (ns)                        -0.090          -0.217
clock spread, latest register (ns)       0.428, 3.184    0.329, 3.515
``make hold-cells``                      47 listed       0 listed (PASS)
=======================================  ==============  ==============

The power column is ``scripts/power_breakdown.tcl`` computing with the
workload activity of R20's sign-off run; on R20's final layout sign-off
read 59.316 mW, 1.07 mW over this column's R20 figure. Added to R26's, that
gives about 49.9 mW, under the 53.4 mW goal, and the area about
1,509,000 um2 if the ECO adds what it added on R20; neither is a sign-off
figure yet.

Sign-off's own ``power`` check was also run on the routed database, from
a scratch configuration that differs from ``signoff/basalt_rx.toml`` only
in naming the routed database (``signoff run ... --only power -j 4``).
The database first had its instance-named nets renamed as the ECO renames
them, since the check's netlist reader stopped on a net and a cell of one
name (``channel_mouth10959``)::

    PASS  power        4 of 4 items passed, 298 s
    figures: power_mw=50.034

It annotated 100% of 309,237 pins from the workload run. By sign-off's
groups: clock 20.314, sequential 20.617, combinational 7.076 and macro
2.027 mW (R20's final layout: 29.454, 20.731, 7.102 and 2.029 mW). This is
the layout before the ECO, so it is not the release figure.

Worst paths on the routed database::

    setup  u_banks/u_res0.u_sram.u_macro/A_ADDR[2]   -0.69 (VIOLATED)
    setup  u_scheduler/rpt_data[7]$_DFF_P_/D          -0.38 (VIOLATED)
    setup  u_banks/cnl_rdata[63]$_DFF_P_/D            -0.09 (VIOLATED)
    hold   u_banks/u_res4.u_sram.u_macro/A_MEN        -0.22 (VIOLATED)
    hold   spare_flop_193_flop/SCE                    -0.18 (VIOLATED)
    hold   u_estimator/product[22]$_DFF_P_/SCE        -0.16 (VIOLATED)

u_res4's lead fell to 0.336 ns at global route and 0.341 ns routed (the
other eleven 0.410 to 0.717 ns); the ECO raises a lead under the window.
The flow does not converge before the ECO (the target is within 0.1 ns of
setup and no worse than -0.02 ns of hold), and the insertion grew by
0.33 ns, set by the builder's delay chains (runs/R22.rst).

Not run: the ECO, the final views, sign-off and stepping B on this base.

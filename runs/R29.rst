R29: timing repair on the global routes, through the detailed route
=====================================================================

R29 is a trial of the global-route stage (build e6, 4 threads, beside R27
and R28), from R26's tree (``5_cts.odb`` of build e5, the flow of
7639d1c). Its change to ``flow/global_route.tcl`` was kept outside the
repository: after the balance on the global routes, setup repair with the
router in incremental mode (margin 0), then hold repair outside it (margin
0.1 ns, since R26's hold read 0.05 ns worse after the detailed route than
on the global routes), detailed placement, and the whole design routed
globally again over the new cells, since in R25 hold repair in incremental
mode had not ended after 25 minutes.

Global route (``5_grt.log``)::

    GRT balanced: setup -0.984 ns, hold -0.168 ns, clock earliest 3.312 latest 3.512 skew 0.200
        final |       0 |     197 |       95 |      0 |    67 |    +0.0% |   -0.213 |      -27.8 |       -1.5 |     23 | u_detector/threshold_low\[15\]$_DFFE_PP_/D
    GRT setup repaired: setup -0.210 ns, hold -0.168 ns
    [INFO RSZ-0046] Found 1783 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 950 hold buffers.
    Total          3745512       1068981           28.54%             0 /  0 /  0
    GRT repaired: setup -0.316 ns, hold 0.023 ns, clock earliest 3.309 latest 3.626 skew 0.317

Setup repair took about 5 minutes and hold repair about 14 (950 cells,
+0.5% of area). The new global route had no overflow. The detailed route
took 52 minutes at 4 threads and ended with no violation and 43 antenna
nets. The ECO's first lines on its extraction (made in a session of its own,
as in the flow)::

    ECO before: setup -1.243 ns, hold -0.027 ns, antenna nets 43, capacitance pins 0, clock skew 0.504 ns (latest 3.677), leads over 0

against R26's ``setup -0.695 ns, hold -0.217 ns ... clock skew 0.329 ns
(latest 3.515)``. The ECO was then stopped.

Findings
--------

- Hold on the flow's extraction came to -0.027 ns, near the target of
  -0.02 ns, but for 950 delay cells against the ECO's 502 on R26 (R28).
- The second global route draws the clock tree's nets again, without the
  balance that the stage had made on the first: the spread grew from 0.200
  to 0.317 ns on the global routes and to 0.504 ns after the detailed route,
  and setup fell to -1.243 ns. Repair on the global routes needs the clock
  nets' routes kept, which only the incremental mode does; in that mode
  R25's hold repair had not ended after 25 minutes, where this trial's took
  14 outside it.
- The setup that the detailed route misses lies mostly at the macro leads
  (R28), which this trial did not change.

A second trial (build e7, 3 threads) also moved the taps of the macros
whose leads on the global routes were under the window's 0.5 ns one tree
level up before the repair, as the ECO does (R28). On the global routes::

    GRT lead raise u_banks/u_raw3.u_sram.u_macro lead_ns 0.437 tap moves to clknet_1_1_0_clk_regs
    GRT lead raise u_banks/u_res3.u_sram.u_macro lead_ns 0.493 tap moves to clknet_1_0_0_clk_regs
    GRT lead raise u_banks/u_res4.u_sram.u_macro lead_ns 0.336 tap moves to clknet_1_1_0_clk_regs
    GRT balanced: setup -0.984 ns, hold -0.257 ns, clock earliest 3.312 latest 3.677 skew 0.365

The three taps load the upper tree nets, whose registers then came 0.165 ns
later, and hold fell from -0.168 to -0.257 ns; setup did not move. The
trial was stopped in its setup repair. The leads want their own buffers at
the tree stage rather than a move onto the register tree's upper nets.

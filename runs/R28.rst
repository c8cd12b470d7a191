R28: an ECO that routes its nets apart, every other wire held (stopped)
=========================================================================

R28 is a trial of the ECO stage on R26's routed database (build e5, 6
threads, beside R27), with the stage's routing changed as follows. The
trial's change to ``flow/eco.tcl``, ``flow/config.mk`` and the Makefile,
with a new ``flow/route_apart.tcl``, was kept outside the repository; the
flow of R27 keeps its full route.

- The ECO records each net's stored wire and each cell's connections before
  any change. After repair, the nets to route are those on new, resized or
  moved cells, those on pins whose net changed, and any net of two or more
  pins without a wire.
- Those nets are routed in a session of their own, as stepping B's respin
  routes its patch (specification, section Stepping B): it reads the
  database as DEF, turns every other net into a special net whose boxes are
  the database's own shapes (so a trunk keeps its rule's width), routes,
  and hands each routed net's paths back to the stage, which encodes them on
  the same nets. No other wire of the stage's database is rewritten.
- Violations that the held wires cause are answered by routing the routed
  nets at them again and releasing the held signal nets that they name (a
  held clock net only in the last of three rounds).
- Each net that the antenna check fails gets a diode beside the pin that the
  check names, and only the diode moves in placement.

What it did (log ``build/flow/logs/5_eco.log`` of e5)::

    ECO before: setup -0.695 ns, hold -0.217 ns, antenna nets 45, capacitance pins 0, clock skew 0.329 ns (latest 3.515), leads over 0
    LEAD_RAISE u_banks/u_raw3.u_sram.u_macro lead_ns 0.410 tap moves to clknet_1_1_0_clk_regs
    LEAD_RAISE u_banks/u_res3.u_sram.u_macro lead_ns 0.477 tap moves to clknet_1_0_0_clk_regs
    LEAD_RAISE u_banks/u_res4.u_sram.u_macro lead_ns 0.341 tap moves to clknet_1_1_0_clk_regs
    ECO hold cells removed from setup paths 0: setup -0.695 ns, hold -0.177 ns
    ECO cells added or resized 507
    ECO nets to route 2698
    APART route: 2698 nets to route, 92826 held as special wires

Repair took 3 minutes: after the lead moves only 3 endpoints failed setup
(5 cells resized, +0.068 ns), and hold repair put in 502 cells for 624
endpoints. The 45 antenna nets of the routed database got 40 diodes (the
check counts some nets twice).

========================================  ==========================================
route                                     result
========================================  ==========================================
2,698 nets, 92,826 held (6 threads)       23.5 min: pin access 4.8 min, 16 passes;
                                          5,199 violations after the first pass,
                                          431 after the fourth, 323 after the 16th
round 1: 201 routed nets again, 195       about 39 min; 1,074 violations after the
held signal nets released (396 nets)      first pass, 52 from the eighth to the 16th
round 2                                   24 violations at its start; stopped at
                                          74 minutes into the stage
========================================  ==========================================

With every other wire held, the router could not place the 2,698 nets
without conflicts: each pass after the fourth removed only a few of them,
and each round costs the scratch session's pin access again (4.8 minutes at
6 threads) and passes over the whole die. The trial was stopped; the
violation reports of its rounds were not kept (each round clears the
report before it routes), so the kinds of violation were not read.

Findings
--------

- Routing apart with every wire held, which serves stepping B's 152 nets,
  does not serve the ECO's 2,698: 74 minutes without a clean route, against
  the target of 30 minutes.
- The lead moves of the ECO (three macros' taps one level up) take setup
  from -0.695 ns to 3 failing endpoints, so most of the setup that the
  detailed route misses is the leads of u_raw3, u_res3 and u_res4 (0.410,
  0.477 and 0.341 ns against the window's 0.5 ns).
- Hold needs about 500 delay cells after the detailed route (624 endpoints
  at fast).

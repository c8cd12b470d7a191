R24: an ECO that routes only what it changed
==============================================

R24 is a set of scratch sessions on copies of R20's routed database
(``5_route.odb``, before the ECO) at 6 and 8 threads. They look for what
stopped the incremental detailed route of R09 and R11 (DRT-1010), and for
what stops it once that is out of the way. Nothing of R20's build was
written.

DRT-1010
--------

The stored wires are not the cause. A walk over every wire, decoded as the
router decodes it, finds none that reads as diagonal on the database as
saved, and 2,450 once the session has extracted::

    as stored:         WALK nets with wires 103755, non-orthogonal segments as read 0 on 0 nets, turns into an extended point 0
    after extraction:  WALK nets with wires 103755, non-orthogonal segments as read 2450 on 2450 nets, turns into an extended point 2451

Extraction rewrites each net's wire as one ordered path. At a bank macro
pin or a port, that path turns into the pin's extended end, and the router
reads such a turn as one diagonal segment. The ECO extracted before its
first ``detailed_route``, so it stopped::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(26.62, 351.45) end=(26.4, 351.96), layer Metal2 on net net3862

That net reaches ``u_banks/u_res2.u_sram.u_macro/A_BM[0]`` (Metal2, 26.490
to 26.750 by 351.320 to 351.580). The pin positions are not the cause
either: the macros' x origins are on the 0.48 um track grid, but each
macro's 350 signal pins sit at 64 different offsets from it (no origin puts
more than 13 on tracks), and port pins on the grid show the same turn.

Fix (in the flow): the routed database is extracted in a session of its own
(``flow/extract.tcl``), and the ECO reads that extraction. Its first lines
were run four times on R20's database and gave R20's figures (setup
-0.653 ns, hold -0.090 ns, skew 0.428 ns, 608 cells added or resized).

DRT-1231
--------

With extraction out of the session, an ECO that cleared only the nets on
its 608 changed cells (3,453 nets, and 58 for diodes) read every kept wire,
then stopped in its first pass::

    [ERROR DRT-1231] Pin u_banks/_11157_/Y does not have access point
    [ERROR DRT-1231] Pin clkbuf_1_1_0_clk_regs/X does not have access point

All eight failing pins were on nets that the ECO had cleared. The antenna
repair on the global routes draws wires from the routes to check them and
leaves them in the database (3,199 of the 3,511 cleared nets had a wire
again). The router took those nets as routed and found their pins by the
wire ends, and where an end lay on a pin in one router tile (7 x 7 gcells of
7.2 um) and the pin's access point in the next, it stopped. Clearing the
wires again right before ``detailed_route`` removed it. Moving the guides of
the 22 pins across tile edges on nets to route did not.

Incremental route with that fix, 8 threads:

========================================  ========================================
nets routed                               3,511
detailed route                            16.5 min (pin access 4.9, passes 3.6,
                                          3.6, 1.4, 1.75, 0.25)
violations by pass                        4,525, 912, 827, 58, 0
kept nets with unchanged wires            100,075 of 100,821
kept nets with new wires                  746: 438 clock trunk nets (rule
                                          clock_trunk), 19 other clock nets,
                                          289 signal nets
antenna nets after the route              12
========================================  ========================================

Trunk wires and the whole stage
-------------------------------

The router reads a stored wire at its layer's default width and ignores
the net's non-default rule, which was still set on all 479 trunk nets after
``read_db``; setting it again changes nothing. Compared by shape rather
than by encoding, 107 of the 438 trunk nets above really moved (the rest
were written back in another order), with 19 other clock nets and 287
signal nets. A trial held each kept trunk net as a special net with a
full-width copy of its shapes, so that the router only avoids it: 385 trunk
nets held, and the kept nets that changed fell to 201 signal and 9 other
clock nets. It showed two faults of the trial, both mended in it: a held
trunk beside a new delay cell blocked its pins (12 shorts), so trunks
within 1.0 um of a changed cell on Metal1 to Metal3 are routed again (52
nets on R20), and a lead move left a net without a wire that was not on the
list to route (5 shorts). The held nets came back from the router with
empty wires, so each held wire has to be rebuilt after every route (a
rebuild without routing matched all 438 exactly). A whole ECO stage with
these changes (3,564 nets, 8 threads beside other runs) reached 3
violations after four passes in 11.5 minutes, then stayed at 2 Metal2
shorts between a held trunk (``clknet_4_3__leaf_u_detector/peak_clk``)
and a new delay cell's net for 56 passes, and was stopped.

Still open
----------

- The ECO keeps its full route: none of the incremental variants ran to
  the end of the stage, so there is no stage time, no ``ECO after:`` line
  and no timing after an incremental route. They stay out of the flow.
- ``detailed_route`` in this build has no incremental start: its first two
  passes cover the die (3.6 min each) however few nets are dirty, and pin
  access takes 4.9 min. With an antenna round or a second repair round, the
  stage comes to about 20 minutes and 11 more for each round (estimates,
  not measured).
- The stuck shorts beside held trunks, and an iteration limit for the
  ECO's route lower than the flow's 64, are the next trials.

R23: why the tree stage inserts its hold cells
================================================

R23 retraces the tree stage's ``repair_timing -hold`` on R20's placement.
A scratch copy of ``flow/cts.tcl``, run through the Makefile's settings at
4 threads from R20's ``4_place.odb``, stops before hold repair and writes
the database. Its BALANCE, MACRO_TAP and setup repair lines equal R20's.
The paths it would repair were then read by corner set and by mode, and
compared with the same pins on R20's routed database (``5_route.odb`` with
its extraction). Nothing of R20's build was written.

Cause
-----

Two residual banks, u_res0 and u_res2, take their clock from a tap near the
root of the tree, 2,610 um from their A_CLK pins. The repeaters on such tap
nets went in only at global route, so at the tree stage the placement
estimate gave both A_CLK pins a slew of 2.117 ns at slow (1.623 ns at
fast). The macro's Liberty tables end at 0.595 ns, and the timer
extrapolated its hold constraints:

=============================  ========  ========  ============  ========  ========
pin (fast, func)               launch    capture   library hold  slack     A_CLK slew
=============================  ========  ========  ============  ========  ========
u_res0/A_ADDR[3], tree stage   1.260     1.347     1.554         -0.554    1.623
u_res0/A_ADDR[3], routed       1.241     1.148     0.399         +1.562    0.123
u_res2/A_ADDR[6], tree stage   1.255     1.347     1.551         -0.660
u_res2/A_ADDR[6], routed       1.237     1.157     0.442         +1.525
u_res6/A_DIN[0], tree stage    1.280     1.034     0.349         -0.123
u_res6/A_DIN[0], routed        1.259     1.088     0.372         +0.031
=============================  ========  ========  ============  ========  ========

The register clocks agree within 0.05 ns between the two stages, and where
the tap net is short (u_res6) the need is the same. Of R20's 1,160 delay
cells and hold buffers at the tree stage, 347 sit on u_res0's and u_res2's
pins or on arbiter nets that also feed them. On the routed database 241
cells have over 0.5 ns of hold slack at both corners (225 of them on those
two macros), and 47 of those are on paths with under 0.5 ns of setup slack.

Not the cause:

- Corners. Fast alone finds 9,221 hold endpoints under the 0.05 ns margin,
  against 9,230 with both corners loaded, and no endpoint fails at slow
  alone. The design has no generated clock.
- The free scan_en and test_mode. They make up 8,266 of the 9,230
  endpoints, but their repair costs about 15 cells at the roots of their
  own nets. The 375 cells on SCD pins and the data-pin cells of the other
  six residual banks are still needed on the routed layout (4 of those 782
  have over 0.5 ns of hold slack there).

Fix
---

The repeater block moves from the global-route stage into the tree stage,
after the balance rounds and before timing repair (``flow/cts.tcl``,
section MACRO CLOCK REPEATERS), with parasitics estimated first (without
that ``insert_buffer`` stopped with EST-0104). In the scratch copy of the
stage on R20's placement:

=======================================  ===========  ============  ========
tree stage, R20's placement              hold cells   setup (ns)    repeaters
=======================================  ===========  ============  ========
as R20                                   1,164        -0.210        0
repeaters before timing repair           912          -0.21         8
=======================================  ===========  ============  ========

The macros' address and enable pins no longer fail (26 endpoints before, 0
after). The leads move as well: u_res0 and u_res2 to 0.845 and 0.837 ns,
u_raw3 and u_res3 to 0.463 and 0.470 ns, under the 0.5 ns minimum, which the
ECO's lead raise treats on the routed layout. The move was not run through
global route in this trial. The global-route stage recorded that repeaters
in place before its balance made R12's incremental route stop with GRT-0183
(run R26 is the trial).

Listing script
--------------

``scripts/hold_cells.tcl`` (``make hold-cells``, database and extraction
given as ``HOLD_CELLS_DB`` and ``HOLD_CELLS_SPEF``) lists each delay cell or
hold buffer with over 0.5 ns of hold slack at fast on a path with under
0.5 ns of setup slack at slow, both modes timed together, and fails when
the list is not empty. It is now one of ``make signoff``'s own scripts. On
R20's routed database before the ECO::

    HOLD_CELL u_banks/hold29729 sg13g2_dlygate4sd3_1 hold_fast_ns 0.797 setup_slow_ns -0.653 setup_end u_banks/u_res0.u_sram.u_macro/A_ADDR[2]
    ...
    HOLD_CELLS cells 1160 listed 47 without_setup_path 13 hold_over_ns 0.5 setup_under_ns 0.5
    HOLD_CELLS FAIL 47 cells with more than 0.5 ns of hold slack on paths under 0.5 ns of setup slack

24 are on u_res2's and 23 on u_res0's address paths. On R20's final layout
it still finds 13 (10 on u_res2/A_ADDR, 2 on u_res0/A_ADDR, 1 on the
canceller's replica path, 0.25 to 0.47 ns of setup slack), which the ECO
left because it takes cells only off failing paths::

    HOLD_CELLS cells 1813 listed 13 without_setup_path 14 hold_over_ns 0.5 setup_under_ns 0.5
    HOLD_CELLS FAIL 13 cells with more than 0.5 ns of hold slack on paths under 0.5 ns of setup slack

It fails on a missing extraction (``HOLD_CELLS FAIL cannot read ...``) and
on the final layout read with the pre-ECO extraction (``HOLD_CELLS FAIL
687 drivers with loads have no parasitics``). Its pass was seen once, on
the final layout with the setup limit lowered to 0.2 ns (``listed 0``,
``HOLD_CELLS PASS``).

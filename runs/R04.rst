R04: clock tree with the gated branches balanced
================================================

The R03 tree missed its budgets, so the tree was read before any setting was
changed. Run by hand from ``build/flow/4_place.odb`` of R03 (RTL at 48ca429)
with a working copy of the clock-tree script at THREADS=6 (1,186 s), which
is the ``flow/cts.tcl`` committed with this record.

Causes
------

* About 1.08 ns went before the tree branched at all: the port's driving cell
  drove some 750 um of wire to the tree root, with a 0.507 ns slew at the
  first buffer.
* The obstruction-aware builder pushed branch buffers that fall over the
  macros out to the edge of the logic block, and fed the west channels' bank
  ports by wires of about 1 mm (``clkbuf_7_15__f_clk_regs`` at (1625, 1217)
  feeding a leaf at (570, 782)). Those registers were the latest, 3.0 to
  3.36 ns.
* The builder treats the 34 clock gates as sinks of a separate three-level
  tree, and its balancing left the gated registers at 2.45 to 2.87 ns.

Fixes
-----

* The tree is built without obstruction awareness, so branch buffers stand
  over the macros and are legalized into the channels below (skew 0.901 ->
  0.625 ns on its own).
* A root buffer (sg13g2_buf_16) is placed at the ``clk`` pin after the tree
  (about 0.235 ns less insertion everywhere).
* Early gates, then early leaf drivers, get one buffer a round until every
  register lies within 0.25 ns of the latest one (340 buffers).

Tries that did not help: ``-balance_levels`` (identical tree), a buffer
distance of 200 um (insertion 4.205 ns), a root buffer before the tree (the
builder then built no tree for the free registers), buf_4 pads, and pads on
the register pins.

Results
-------

=======================================  ==================  ==================
figure                                   R03                 R04
=======================================  ==================  ==================
clk insertion, slow / typ / fast         3.36 ns             2.883 / 1.947 / 1.386 ns
clk skew, slow / typ / fast              0.90 / 0.67 / 0.55  0.332 / 0.277 / 0.244 ns
setup WNS / TNS, slow                    -0.137 / -0.452     -0.064 / -0.091 ns
hold WNS, slow / fast                    +0.158 / +0.033     +0.134 / +0.038 ns
hold buffers                             1,183               889
A_CLK lead, slow                         0.496 to 0.754      0.498 to 0.814 ns
=======================================  ==================  ==================

Paths by name: SRAM read +0.848 ns, arbiter +2.704 ns, lane broadcast
+0.061 ns, inputs +0.222 ns.

Still missed
------------

The slow-corner clock report fails on skew (0.332 ns against 0.3 ns) and on
``u_res3``'s A_CLK lead (0.498 ns against 0.5 ns). Both moved after the
balance, when the macro taps were loaded and the pads legalized; a last
balance round after the taps is the next step. The run started from R03's
placement, so the committed flow has not yet been run end to end with it.

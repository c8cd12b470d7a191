R03: clock tree, and a global route that did not converge
=========================================================

RTL at 48ca429, ``make cts`` then ``make global_route`` in ``build/flow`` at
THREADS=8. Placement with repair took 16.8 min and the clock tree with its
repair 18 min, of which about 12 min go to the twelve macro taps. The
``5_cts`` database was built with ``make -o 4_place.odb``, so its placement
predates the last edit of the placement script, and a clean rerun is needed
before these figures stand.

.. image:: R03_cts.png

After the clock tree
--------------------

========================  ===================  ======================
figure                    before the tree      after the tree
========================  ===================  ======================
clk setup WNS/TNS, slow   -0.312 / -4.08 ns    -0.137 / -0.452 ns
clk hold WNS, slow        -0.635 ns            +0.158 ns
clk setup/hold, fast      +2.68 / -0.264 ns    +2.58 / +0.033 ns
pclk setup/hold, slow     +8.2 / +0.44 ns      +8.061 / +0.360 ns
hold buffers                                   1,183
cell area, utilization                         1,553,870 um2, 57%
========================  ===================  ======================

Paths by name (``5_cts.log``): SRAM read +0.819 ns, arbiter +2.834 ns, lane
broadcast -0.044 ns, inputs +0.114 ns (``scan_en``), outputs +2.832 ns. The
channel subtract, from the capture registers to the write data registers,
was reported afterwards on the same database with propagated clocks:
+3.691 ns (``u_banks/res_capture[241]`` to ``res_write_data[179]``). Each
A_CLK leads its bank port's capture registers by 0.503 to 0.752 ns at the
slow corner, inside the planned 0.5 to 1 ns::

    MACRO_TAP u_banks/u_res6.u_sram.u_macro registers 64 mean_ns 2.928 a_clk_ns 2.175 lead_ns 0.752
    MACRO_TAP u_banks/u_raw3.u_sram.u_macro registers 64 mean_ns 2.896 a_clk_ns 2.392 lead_ns 0.503

The tree misses its budgets (``scripts/clock_report.tcl``): insertion on clk
is 3.36 ns at slow (limit 3 ns), and the register skew is 0.90, 0.67 and
0.55 ns at slow, typical and fast (limit 0.3 ns). The tree builder puts the 34
clock gates on a tree of their own, and the gated branches arrive up to
0.6 ns ahead of the free ones. No trunks along the channels are built yet.
After the last buffer 17 repair buffers in the channels lie up to 130 um from
a spare gate cluster (limit 100 um).

Global route
------------

The first attempt ran on a database where ``scan_en`` drove 9,245 loads
unbuffered, and was stopped at 22 min. The flow's SDC now leaves ``scan_en``
and ``test_mode`` free with a 2 ns input delay, so they are buffered and shift
hold is repaired; the sign-off modes still hold them by case analysis. The
second attempt was still in its timing-driven maze passes, with two corners
loaded, after 33 min and was stopped. Global route now runs for congestion
alone (critical nets 0%) and is to be judged on overflow before any detailed
route.

Not checked
-----------

No overflow figure, congestion map, routed timing, DRC or GDS.

R02: placement after the RTL fixes, LANES 8
===========================================

RTL at commit 96a8fed, flow scripts as committed in a8b6f3c, run as
``make place BUILD=build/lead/b8 THREADS=4`` (18 min 49 s). Against R01 the
RTL is pipelined on every path that R01 named, LANES is 8, and the flow now
repairs timing at both corners and stitches scan after placement.

.. image:: R02_place.png

Results
-------

===========================  ==================  ==================
figure                       R01                 R02
===========================  ==================  ==================
cells after synthesis        72,062              65,760
standard-cell area           1.15 mm2            1.086 mm2
core                         4,989.6 x 1,663.2   4,955.5 x 1,651.9
utilization at floorplan     52.0%               52.0%
clk setup WNS, slow          -4.569 ns           -0.101 ns
clk setup TNS, slow          -3,164 ns           -0.533 ns
pclk setup WNS, slow         +7.806 ns           +7.888 ns
clk setup WNS, fast                              +2.511 ns
hold WNS (ideal clocks)      -0.62 ns            -0.614 slow, -0.254 fast
spare cells                  2.26%               2.65% (264 gate, 133 flop)
scan chains                  none                8: 7 of 1,283 or 1,284, one of 85
===========================  ==================  ==================

Worst paths by name at the slow corner (``flow/report_timing.tcl``):

==================  ==========  ===========================================================
path                slack (ns)  from, to
==================  ==========  ===========================================================
SRAM read           +0.731      ``u_res2`` A_DOUT[0] to ``res_capture[128]``
arbiter             +2.463      ``u_canceller/cnl_rmw_word[0]`` to ``u_res2`` A_WEN
lane broadcast      -0.101      ``u_detector/first_2`` to ``g_lane[1].u_lane.floor_q[14]``
inputs              +0.075      ``rpt_ready`` to ``u_rpt_skid.skid_data[58]``
outputs             +2.952      ``rpt_data[8]`` to its port
channel subtract    none        the report follows the kept ``saturated`` nets, which reach
                                no register; the subtract paths are not reported by name
==================  ==========  ===========================================================

The five worst endpoints are all within 0.1 ns: the lane broadcast, the
detector's threshold multiplier and the estimator's derotator table.

Decision
--------

Setup at the slow corner is within 0.1 ns of the period, inside the 5%
(0.5 ns) aimed at before the clock tree. Hold is left to the tree and the
repair after it. The next runs take this netlist through the clock tree and
global route.

Not checked
-----------

No clock tree, so the SRAM read path is timed without its early A_CLK tap and
hold is not meaningful yet. No global route, so congestion is unknown. The
channel subtract path needs a report of its own.

Basalt-RX integration notes
===========================

Basalt-RX is one hard block on the gateway die, between the FEC decoder to the
north and the control subsystem to the south. Its outline is 4,986.24 x
1,682.10 um. It has one supply, signals on Metal1 to Metal5 and its supply
pins on TopMetal1, and it leaves TopMetal2 to the chip. These notes give what
the chip must provide and what it gets from ``make views``.

Every figure below names the run that made it. Run R14 (commit ca60e52) is
one ``make signoff`` from a clean checkout (runs/R14.rst), and ``make views``
ran on its layouts. Run R15 (commit 014e067, runs/R15.rst) is the next one;
its final database is R14's to the last bit, and its base sign-off passed
whole (``SIGNOFF PASS basalt_rx``), so R14's figures below are R15's too.
Run R17 (commit 4069fe3, runs/R17.rst), on which release 1.0 rests, built
R14's final database again and stepping B's as R16B built it, each to the
last bit. Runs R18 and R19 (runs/R18.rst, runs/R19.rst) build the RTL of
f5fb247, which keeps one register for each of two merged pairs and changes
nothing at the pins; their pin positions equal R17's (global-route DEF
compared pin by pin). Run R20 (commit 9cf6799, runs/R20.rst), on which
release 1.0.1 rests, builds the same RTL from a clean checkout; its
databases up to the detailed route are R18's to the last bit. The views
listed below were written from R17's build and were not written again
from R20's. Where a section still gives R11's figures (commit
d1799dd, runs/R11.rst), it says so; the floorplan, pins and supplies are the
same in both. The misses are listed in the last section.

Pins
----

The pins are placed by ``flow/floorplan.tcl`` (section PINS), which gives each
group a region of one edge and lets the pin placer order the pins in it. Pins
on the north and south edges are Metal2, and pins on the west and east edges
Metal3. Each pin is a 0.20 x 0.72 um rectangle at the die edge, at least 2 um
from its neighbour and 20 um from a corner.

Positions are taken from R14's final database (the same as R11's final DEF)
and measured along the edge, from
the west end of the north and south edges and from the south end of the west
and east edges. The budget is the part of the period that the SDC leaves
outside the block in the functional mode (delay before an input, or after an
output).

============================================  =====  =======  ====================  ==============
ports                                         edge   layer    position (um), R14    budget outside
============================================  =====  =======  ====================  ==============
``smp_valid``, ``smp_data[15:0]``             west   Metal3   759.78 to 793.38      4.0 ns
``rpt_valid``, ``rpt_ready``, ``rpt_data``    east   Metal3   656.88 to 793.38      5.5 ns
``soft_*``, ``renc_*``                        north  Metal2   2,461.44 to 2,526.24  3.5 ns
``apb_*``                                     south  Metal2   1,626.24 to 2,583.84  8.0 ns of 20
``clk``, ``pclk``                             south  Metal2   1,633.44, 2,384.64    clock
``rst_n``, ``presetn``                        south  Metal2   2,382.24, 2,540.64    see Resets
``test_mode``, ``scan_en``                    south  Metal2   2,370.24, 2,485.44    held by mode
``scan_in[7:0]``                              south  Metal2   1,635.84 to 1,652.64  2.0 ns
``scan_out[7:0]``                             south  Metal2   2,372.64 to 2,576.64  2.0 ns
============================================  =====  =======  ====================  ==============

The samples and reports enter and leave at channel S, between the middle and
south macro rows. The decoder streams and the south-edge groups sit over the
logic block, between the two macro blocks. Every port is registered inside the
block at its edge, so the budget outside covers the neighbour's logic and the
chip's wire. The SDC takes an ``sg13g2_buf_2`` as the driver of every input
and 15 fF as the load of every port. Port names, widths and protocols are in
the interface specification.

Clocks
------

``clk`` (100 MHz) clocks everything but the APB bridge, and ``pclk`` (50 MHz)
the bridge. They are asynchronous to each other and both must run while
either reset is asserted. In scan shift both run at 20 MHz.

==========  ==========  ==========  ============================  ============================
clock       func        shift       tree from the pin, R14 views  registers, R14 clock report
==========  ==========  ==========  ============================  ============================
``clk``     10 ns       50 ns       slow 1.71 to 2.68 ns          slow 2.612 to 2.974 ns
                                    typ 1.09 to 1.84 ns           typ 1.702 to 2.029 ns
                                    fast 0.77 to 1.36 ns          fast 1.173 to 1.486 ns
``pclk``    20 ns       50 ns       slow 0.46 to 0.52 ns          slow 0.896 to 0.942 ns
                                    typ 0.30 to 0.35 ns           typ 0.559 to 0.589 ns
                                    fast 0.21 to 0.24 ns          fast 0.363 to 0.382 ns
==========  ==========  ==========  ============================  ============================

The first figure column is the minimum and maximum clock-tree path of the
timing models that ``make views`` wrote from R14's final database, which a
top-level timer reads. The second is the spread of clock arrivals over the
9,433 ``clk`` and 84 ``pclk`` registers in R14's own clock report
(``make check-clocks``), which reads the whole SDC. Its figures are late
arrivals with the 5% derate, and they include the ``sg13g2_buf_2`` that the
SDC puts in front of each clock port. On R11 at the slow corner, taking the
driver away moves the latest register from 2.866 to 2.709 ns on ``clk`` and
from 0.923 to 0.559 ns on ``pclk``, and taking the derate away as well gives
2.580 and 0.532 ns, the models' maxima. That comparison was run once, by
hand, on R11 and not again on R14.
The chip's tree should balance against the models' figures. The clock report
gives the same figures in both modes.

The SRAM clocks (A_CLK) are tapped from the same tree to lead their bank port
registers by 0.5 to 1 ns, and have no pin of their own. In R14 two of them
lead by less at the slow corner, u_res6 by 0.428 ns and u_res0 by 0.490 ns
(Known misses); sign-off's hold check passes at every corner.

Port delays in the SDC refer to the clock arrival at one register near the
mean of its clock, so a later tree inside the block moves the budget with
it. In R14's hand-off SDC these are ``u_banks/raw_capture[119]`` for the
``clk`` ports and ``u_regs/u_bridge.u_core_reset_sync.stage1`` for the
``pclk`` ports.

Resets
------

Both resets are active low, assert asynchronously, and release through
two-flop synchronizers. The lengths cover the handshake between the clocks
(interface specification, section Resets).

============  ==========  ====================  ======================================
reset         clock       minimum assertion     released by
============  ==========  ====================  ======================================
``rst_n``     ``clk``     200 ns (10 ``pclk``   ``u_core_reset``, two ``clk`` edges
                          cycles)               after the release
``presetn``   ``pclk``    80 ns (4 ``pclk``     ``u_apb_reset``, two ``pclk`` edges
                          cycles)               after the release
============  ==========  ====================  ======================================

* ``clk`` and ``pclk`` must both run during each reset.
* ``rst_n`` clears the core and makes the bridge refuse accesses with PSLVERR.
  SRAM contents stay, except that a word being written as ``rst_n`` asserts
  may be lost or corrupted.
  ``presetn`` alone returns only the bridge to idle, and the receiver keeps
  running.
* The decoder's stream logic must be reset with ``rst_n``, so that neither
  side holds part of a frame after a core reset.
* The SDC bounds each reset pin to its synchronizer's two stages by one period
  of its clock (10 ns for ``rst_n``, 20 ns for ``presetn``) without a hold
  check. With ``test_mode`` high the synchronizers are bypassed.

Stream partners
---------------

* Samples arrive at 512 ksps as 8-bit I and Q on ``smp_data``, at most one
  every two ``clk`` cycles, with ``smp_valid`` high for one cycle a sample.
* The chip pulse at the sample input must be rectangular and two samples long.
  A front end that shapes the chips with a band-limited pulse must filter back
  to rectangular chips, because the canceller builds its replica from held
  chips and loses depth on any other pulse.
* The carrier is taken as 2 GHz or above, so that code Doppler stays under 0.1
  chip over a packet at 50 kHz of Doppler.
* The decoder returns one re-encoded frame of 32 bytes for every soft-symbol
  frame of 249 words, in order. It may hold a return while it takes soft
  symbols, or the reverse.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps, 3.0 um
wide and 6.0 um apart, one pair every 75 um, running north to south over the
whole core (``flow/pdn.tcl``). R14's final database has 67 straps of each
net (69 pin shapes). The
pair at x = 815 and 825 um is broken into three pieces, and every other strap
is whole. The SRAM supplies (VDD!, VDDARRAY! and VSS!) are joined to ``VDD``
and ``VSS`` inside the block by Metal5 straps over each macro row.

Static IR drop is judged with the chip's TopMetal2 straps assumed to run east
to west at a 150 um pitch, the first 75 um in from the core edge, feeding
every TopMetal1 strap that they cross. That gives 733 feed points a net, which
``make power-sources`` writes from the grid into the ``[power]`` table of
``signoff/basalt_rx.toml``.

===================================  =====================  ========================
figure                               limit                  R14, sign-off
===================================  =====================  ========================
static IR drop, each rail            3% (36 mV at typical)  0.14% (1.65 mV)
power, bench workload run                                   58.6 mW
===================================  =====================  ========================

The chip's own drop in TopMetal2 adds to the block's, so the chip must keep
its share of the 3% with the block's 0.14% on top. A coarser feed than the one
above was not analysed.

Scan and test mode
------------------

The block has full scan in eight chains, stitched by placement. Chains never
cross clocks and no chain ends on a synchronizer's first stage.

=========  ========  =================  ===================
chain      clock     ports              flops, R14
=========  ========  =================  ===================
0 to 6     ``clk``   ``scan_in[6:0]``,  1,347 or 1,348 each
                     ``scan_out[6:0]``  (9,433 in all)
7          ``pclk``  ``scan_in[7]``,    84
                     ``scan_out[7]``
=========  ========  =================  ===================

* In shift, ``test_mode`` and ``scan_en`` are high and both clocks run at
  20 MHz. The shift SDC leaves 20 ns of the 50 ns period outside the block at
  each scan port.
* ``test_mode`` bypasses both reset synchronizers, so the reset pins drive the
  registers directly, and it holds every SRAM disabled. ``scan_en`` opens
  every clock gate.
* In functional use the chip must hold ``test_mode`` and ``scan_en`` low.
* Only the functional and shift modes are constrained. Capture timing has no
  SDC of its own.
* The flush test of ``make scan-sim`` shifted through every chain of R14's
  final netlist at 20 MHz and passed. No ATPG patterns are delivered.

Hand-off views
--------------

``make views`` writes the views of both revisions, the base from
``build/flow/6_final.*`` into ``build/views/base`` and stepping B from
``build/stepb/flow/6_final.*`` (made by ``make stepb``) into
``build/views/stepb``. ``make views-base`` and ``make views-stepb`` write one
revision. It fails if any view is missing or empty. None of the views is
committed.

=========================  ==============================================  ==============
file                       view                                            R14, base
=========================  ==============================================  ==============
``basalt_rx.gds``          final layout                                    122.9 MB
``basalt_rx.lef``          abstract: pins, supply straps, every layer up   40.5 kB
                           to TopMetal1 blocked over the whole outline
``basalt_rx.v``            final netlist, without filler cells             17.0 MB
``basalt_rx.CORNER.lib``   timing model at slow, typ and fast              178 kB each
``basalt_rx.CORNER.spef``  extracted parasitics at slow, typ and fast      104.2 MB each
``basalt_rx.MODE.sdc``     constraints for ``func`` and ``shift``          104 kB each
=========================  ==============================================  ==============

The corners are those of sign-off:

=======  =================================  ==================================================  =================
corner   standard cells                     SRAM                                                wire capacitance
=======  =================================  ==================================================  =================
slow     sg13g2_stdcell_slow_1p08V_125C     RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C    1.12 of nominal
typ      sg13g2_stdcell_typ_1p20V_25C       RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C      1.0
fast     sg13g2_stdcell_fast_1p32V_m40C     RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C    0.88
=======  =================================  ==================================================  =================

* Each corner's SPEF and timing model come from an OpenROAD session with only
  that corner loaded. With several corners in one session, the fast model
  would get the slow corner's clock-to-output and hide hold misses at the top.
* The kit sets up OpenRCX with a single rules file,
  ``IHP_rcx_patterns.rules``, for nominal wires. It also ships min and max
  rules files, but leaves them out of its own setup. The flow therefore
  extracts with the one file and scales the capacitance by corner, and each
  corner's SPEF is that extraction with its ``*C_UNIT`` set to the factor in
  the table. Sign-off's parasitics carry the same factors.
* The timing models are of the functional mode, with ``scan_en`` and
  ``test_mode`` held low, so those two pins have no arcs. Each model is read
  from the functional SDC without its port drivers and loads, which the top
  supplies, since a driving cell would be counted into every arc. R14's models
  have 82 setup and 80 hold arcs at the inputs (``rst_n`` and ``presetn`` have
  no hold arc) and 125 clock-to-output arcs.
* Shift timing at the top uses the netlist, the SPEF and the shift SDC.
* The SDC of each mode is written by OpenROAD from the constraints as read on
  the final database with all three corners' parasitics. The committed SDC
  finds its reference registers with a helper of our build machine, and the
  written one names them, so it needs no helper. On R11 at the slow corner the
  written ``func`` SDC gave the same worst setup slack (-0.522 ns), total
  negative slack (-0.57 ns) and worst hold slack (+0.109 ns) as the committed
  one, both on the flow's extraction. That comparison was run once by hand and
  is not part of ``make views``.

``make views`` ran on R14's final files for both revisions, after R14's
``make signoff`` had built them, ``make views-stepb`` again on R16B's, and
``make views`` on R17's for both revisions, after R17's ``make signoff``.

Stepping B
----------

Stepping B is a metal-only respin of the base. It adds two changes:

* Canceller write-backs take priority over detector reads on a bank while
  the replica FIFO holds four or more of its eight words. A detector read then
  waits at most two cycles instead of one.
* STATUS bit 4 (offset 0x008) becomes SATURATED, a sticky flag that is set
  when a canceller subtract clamps and cleared by writing 1.

Its sign-off configuration freezes the ports, pins, pin order, outline,
placement and base layers against the base, so the LEF and the pin table
above hold for both revisions. The GDS differs in metal and via layers only.
The netlist, timing models, SPEF and SDC reference registers can differ, so a
stepping B die takes the views from ``build/views/stepb``.

================================  ===============================  ===============================
what software sees                base                             stepping B
================================  ===============================  ===============================
ID (0x000)                        0x42520001                       0x42520001
STATUS bit 4                      reads 0, ignores writes          SATURATED, write 1 to clear
================================  ===============================  ===============================

The ID is the same in both, so a driver that uses SATURATED must learn the
stepping from the system. In the bench's workload and contention runs the
priority never decided a contention, and both revisions gave the same cycle
counts (specification, section Stepping B).

``make stepb`` at fada7cb ran on R14's final database (run R16B,
runs/R16B.rst). The write-back priority took 23 spare gates and 1 spare flop
and the saturation flag 23 gates and 4 flops; the respin's route left no
violation and no antenna net, and besides the nets it touched it changed the
wires of 21 nets. Stepping B's sign-off passed whole (``SIGNOFF PASS
basalt_rx-b``, 30 checks): setup +0.210 ns at slow and hold +0.081 ns at
fast in both modes, equivalence with the patched synthesis (whose canceller
is the base's synthesis plus the cone of its one new output) and rtl with the
patched RTL, no cell added, moved or removed, DRC and LVS clean, IR drop
0.135%. The largest load of a spare is ``spare_gate_202_4`` (``a21o_1``, the
flag's OR of the east channels) at 282.9 fF against 300 fF at slow. On the
flow's extraction the priority path meets setup with 0.498 ns at slow.

The base of R16B is R14's database; R14B, stepping B in R14's own run, failed
on a short, a spare's load, four reset buffers' fanout and equivalence, which
the respin and equiv's netlist now answer (runs/R16B.rst). R17's ``make
signoff`` at 4069fe3 built stepping B again from its own base, to R16B's
database to the last bit, and its sign-off there gave the same ``SIGNOFF PASS
basalt_rx-b`` (runs/R17.rst). The views of release 1.0 in ``build/views``
are R17's.

Known misses
------------

This was the only row of the pending list after R15, R16B and R17. It is
inside the block and changes no pin. Sign-off passes whole on the base (R15,
and the release run on R17's files) and on stepping B (R16B and R17), setup
and hold at every corner among its checks. In R17's own ``make signoff`` the
base's ``rtl`` check ended in an error from its random runs ("nothing behind
[[retimed]] changed in the random cycles") on the files on which it passed
in R15 and in the release run; it changes nothing at the pins, and the
README lists it.

=================================  ========================================================  ======================
item                               figure                                                    run
=================================  ========================================================  ======================
clock skew (``clock_report``)      spread of ``clk`` arrivals 0.362 ns at slow, 0.327 ns     R17, own clock report
                                   at typical and 0.313 ns at fast against 0.3 ns; at
                                   slow u_res6's A_CLK leads its registers by 0.428 ns
                                   and u_res0's by 0.490 ns, under the 0.5 to 1.0 ns
                                   window
=================================  ========================================================  ======================

On the layout of the RTL since f5fb247 (runs R19 and R20) the same row reads, at
slow: spread 0.357 ns, insertion 3.089 ns against 3 ns, and u_res0's A_CLK
leading by 0.429 ns; typical and fast pass (0.296 and 0.265 ns).

The spread was balanced three ways (on placement estimates, on the global
routes, and with a wide trunk on a non-default rule) and grows each time the
detailed route and the ECO's full new route draw the leaves. The block's
setup and hold pass at every corner in sign-off with these arrivals. A chip
that balances its own tree against the block's models sees the spread through
the models' minimum and maximum clock-tree paths above.

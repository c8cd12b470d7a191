R21: power and area of release 1.0.1's layout, before any change
===================================================================

R21 is no new layout. It reads R20's final layout (release 1.0.1, 9cf6799)
and sign-off's power of it, and splits both by group, unit and cell role,
to find what a power and area recovery can take.

The command, on R20's build folder::

    make power-breakdown BUILD=<R20's build> POWER_DB=<R20's build>/flow/6_final.odb \
        POWER_SIGNOFF=<R20's build>/signoff/full

``scripts/power_breakdown.tcl`` takes each instance's power from sign-off's
own table (``power/instances.tsv`` of R20's sign-off run), so the total is
sign-off's ``power`` figure to the microwatt. The activity is that of the
workload run (``test=workload,case=workload``) on R20's final netlist, which
annotated 100% of 319,751 pins, at the typical corner with sign-off's
typical extraction. The script finds the registers and the clock network
itself: a cell is in the clock network when an output carries a clock once
the functional SDC is read with propagated clocks. With a table that does
not match the layout (R20's table against R20's ``5_cts.odb``) it stops::

    Error: power_breakdown.tcl, 69 u_banks/hold29681 is not in .../power/instances.tsv

Power by group
--------------

============================  ==========  =======  ========
group                         power (mW)  share    cells
============================  ==========  =======  ========
clock network                 29.454      49.7%    4,681
registers                     20.731      35.0%    9,514
combinational logic           7.102       12.0%    94,256
SRAM macros (estimate)        2.029       3.4%     12
total                         59.316
============================  ==========  =======  ========

The SRAM figure is an estimate. The kit's typical Liberty gives the macro
one scalar energy per clock edge for each state of its enables (for example
110.9 pJ for a write), with no dependence on slew or load, and no view of
the array's own activity.

Power by unit
-------------

Flat synthesis names each unit's logic cells by the unit alone, so only the
detector lanes' registers can be told from the rest of the detector. The
clock tree is the tree builder's cells above the units' own gated branches.

===============  ======  ==========  =============  =========  ======
unit             clock   registers   combinational  SRAM       total
===============  ======  ==========  =============  =========  ======
clock tree       28.029                                        28.029
banks            0.414   5.981       3.556          2.029      11.981
detector         0.092   3.707       2.595                     6.393
detector lanes           0.998                                 0.998
canceller        0.035   3.029       0.431                     3.495
scheduler        0.367   3.005       0.016                     3.387
estimator        0.057   1.129       0.419                     1.604
APB registers    0.028   0.991       0.005                     1.025
spare flops              1.144                                 1.144
top level        0.433   0.747       0.079                     1.259
===============  ======  ==========  =============  =========  ======

Clock network by role
---------------------

============================  =====  ==========  ==========
role                          cells  cell        power (mW)
============================  =====  ==========  ==========
leaf buffers                  605    buf_16      12.445
tree buffers                  170    buf_16      4.470
                              66     buf_8       0.356
buffers below clock gates     1226   buf_16      3.667
balance pads                  1724   buf_2       4.589
                              45     buf_16      0.556
builder's delay buffers       56     buf_16      1.162
builder's dummy loads         703    buf and inv 1.393
macro taps and repeaters      20     buf_16      0.694
clock gates                   66     slgcp_1     0.123
============================  =====  ==========  ==========

A register on a running clock with a constant input takes about 4.3 uW (the
260 spare flops: 1.144 mW), and 2,993 of the 9,514 registers take under
0.5 uW, all of them behind a clock gate.

Cell area by role
-----------------

Sign-off's cell area, 1,601,714 um2 in 108,451 cells, by the cells' roles:

=================================  =======  ===========  ======
role                               cells    area (um2)   share
=================================  =======  ===========  ======
registers                          9,254    588,793      36.8%
logic                              59,453   543,845      34.0%
repair buffers (wire, fanout,      17,672   185,787      11.6%
channel, macro output, port)
clock tree, gates and taps         2,911    107,881      6.7%
tie cells                          11,162   81,009       5.1%
spare cells                        1,904    33,376       2.1%
hold cells                         1,817    29,685       1.9%
balance pads                       1,769    17,681       1.1%
diodes                             2,509    13,657       0.9%
=================================  =======  ===========  ======

Placement gives every tied input a tie cell of its own
(``repair_tie_fanout``): 8,649 tiehi for the registers' unused resets and
1,728 tielo, 75,300 um2 between them.

What can be recovered without a change of function
--------------------------------------------------

- **Leaf buffers.** The tree builder drives every leaf of eight sinks with
  buf_16, the largest of its list. With buf_4 at all 927 leaves of R20's
  final layout (``swapMaster`` in a scratch copy, the same activity, power
  computed by the script), the total fell from 58.99 to 50.53 mW, with buf_8
  to 53.50 mW. (Computed rather than read from sign-off's table, the script
  gives 0.33 mW under sign-off on the unchanged layout, all in the loads of
  the SRAM outputs.)
- **Balance pads.** 1,769 pads (5.1 mW, 17,681 um2) bring early branches up
  to the latest register. They follow from how unequal the builder's
  branches are.
- **Registers on running clocks.** 20.7 mW, of which the bank ports'
  capture and write registers (1,275 on running clocks, 5.5 mW), the
  detector's delay line and feeds (878, 3.8 mW) and the canceller's enabled
  registers (690, 2.4 mW) are the largest. Gating them is an RTL and
  architecture change.

The tie cells are the largest recoverable share of area. The hold cells
(1,817) are traced separately (runs/R23.rst).

At the tree stage the same script, computing power with placement
parasitics and the same activity file (``POWER_SIGNOFF=`` with
``POWER_ACTIVITY`` given), reads 50.553 mW on R20's ``5_cts.odb``: clock
24.395, registers 20.217, logic 3.931, SRAM 2.009 mW. Ideas are judged
against this figure at that stage.

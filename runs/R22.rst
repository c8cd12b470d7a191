R22: tie cells and the clock tree's leaves, judged at the tree stage
=====================================================================

R22 is three trial builds from R20's synthesis, floorplan and power grid
(the RTL and these stages unchanged), each run to the clock tree stage at 4
threads in its own worktree. Each was judged by ``make power-breakdown``
on its ``5_cts.odb`` with the workload activity of R20's sign-off run and
placement parasitics (``POWER_SIGNOFF=``, ``POWER_ACTIVITY`` given), against
the same reading of R20's ``5_cts.odb`` (runs/R21.rst).

Causes and changes
------------------

- **Tie cells.** ``repair_tie_fanout`` gives each tied input its own tie
  cell. After global placement, the ties of loads in one square of 40 um now
  share one tie cell, up to eight loads (the library's fanout limit), placed
  at the middle of its loads (``flow/global_place.tcl``, section SHARED TIE
  CELLS). A first try with 20 um squares found about two tied loads a square
  and left 4,701 tiehi::

      TIE sg13g2_tielo before 1728 after 277
      TIE sg13g2_tiehi before 8649 after 1921

- **Leaf buffers (trial e1).** ``clock_tree_synthesis`` took buf_16 from its
  list for every leaf of eight sinks. ``-sink_clustering_buffer
  sg13g2_buf_4`` gives the leaves buf_4, with the upper tree still buf_8 and
  buf_16 (``CTS_SINK_BUF``).
- **Gate rounds (trial e2).** With buf_4 leaves the gated branches came out
  earlier, and two gate rounds left most of the balance to the leaf rounds,
  which pad each leaf (1,969 pads). Eight gate rounds pad a gate's whole
  branch in front of the gate (890 pads).
- **Builder's insertion delay (trial e3).** The builder puts chains of
  buf_16 delay buffers (68, ``CTS-0036 inserted 68 delay buffers``) ahead of
  the register tree and ahead of gated branches, about 1 ns each, which sets
  the insertion. ``-delay_buffer_derate 0`` changed nothing (68 again, and
  the same arrivals). ``-no_insertion_delay`` left no delay buffer, but the
  branches then spread from 1.712 to 3.448 ns and the leaf rounds lost
  ground (latest 3.619 ns after three rounds and 1,536 pads), so the trial
  was stopped and the option is not used.

Figures at the tree stage
-------------------------

==============================  ==========  ==========  ==========
tree stage (5_cts.odb)          R20         e1          e2
==============================  ==========  ==========  ==========
power, workload (mW)            50.553      42.876      41.156
  clock network                 24.395      16.651      14.922
  registers                     20.217      20.259      20.258
cell area (um2)                 1,576,995   1,496,122   1,486,220
tie cells                       11,153      3,017       3,017
balance pads                    1,516       2,090       960
hold cells (tree stage)         1,164       1,227       1,249
setup at slow, clk (ns)         -0.210      -0.132      -0.153
hold at fast, clk (ns)          +0.045      -0.010      -0.010
latest register (ns)            3.132       3.542       3.542
==============================  ==========  ==========  ==========

The power figures are placement estimates and read about 15% under
sign-off on the same layout (R20: 50.553 at the tree stage, 59.316 mW at
sign-off), so they serve only to compare. Scaled by that ratio, e2 would
come to about 48 mW at sign-off.

The latest register moved from 3.13 to 3.54 ns. The clock path to the
latest register of e1 shows where the insertion comes from::

    clock_port_buffer  buf_16   10.25
    wire28056          buf_16   10.46
    delaybuf_57 .. 67  buf_16   10.59 .. 11.55   eleven delay buffers
    clkbuf_regs_0_clk  buf_16   11.64
    clkbuf_0_clk_regs .. clkbuf_7_110__f_clk_regs   five tree levels, 11.80 .. 12.81
    clock_pad28190     buf_2    12.93
    clkbuf_leaf_233    buf_4    13.10

The delay buffers stay. Swapping all 68 to buf_2 in a copy of e1 took
1.0 mW off but spread the arrivals to 5.58 ns, since some of them drive the
tree's root nets; it was not taken further. The own clock report's
insertion figure (3 ns) is therefore further off than on R20.

Decision
--------

Tie sharing, buf_4 leaves and eight gate rounds go into the flow (e2's
settings without the derate, which had no effect). The trees of e1 and e2
went on to global and detailed routing (runs/R25.rst).

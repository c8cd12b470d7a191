R06: global route overflows over the middle macro row
=====================================================

Global route was run by hand on R05's database after the clock tree (the R02
netlist), with signal routing moved to Metal2 to Metal5 as the kit's platform
has it and the layer adjustments of ``flow/config.mk``. Each run used 2 or 3
threads, beside other jobs.

=============================  ============  ==========  =================
router                         passes        time        total overflow
=============================  ============  ==========  =================
FastRoute                      3             30 s        2,325
FastRoute                      50            901 s       496
CUGR (``-use_cugr``)           its own       9 s         2,779
=============================  ============  ==========  =================

The three-pass run's marker file names 2,120 overflowing tiles, and 1,903 of
them have no capacity at all. They lie in columns over the middle macro row
of both blocks, where Metal1 to Metal4 are blocked and Metal5 runs east to
west, and at the mouth of the east channel S (``R06_congestion.png``, tiles in
red)::

    violation type: Horizontal congestion
        srcs: net:u_banks/net20812
        comment: capacity:0 usage:1 overflow:1
        bbox = (3420.0000, 835.2000) - (3427.2000, 842.4000) on Layer -

![Congestion after three passes](R06_congestion.png)

Cause
-----

The nets in those tiles join channel N to channel S straight across the raw
macros. A count of the nets with pins both above and below one macro gave 127
after global placement (wide buses and controls from the logic block to both
channels, whose Steiner trees put a trunk over the row), 194 after scan
stitching (the 40 um scan columns ran from channel S up into channel N) and
252 after the tree and repair, whose buffers sat at both edges of the row::

    u_banks/net12726: u_banks/wire12726/A (1202,1232) u_banks/wire12727/X (1206,764)

Such a wire can only detour through a 40 um column gap or the logic block, so
FastRoute's later passes made little headway and CUGR left the overflow.

Fix
---

* Scan chains run through regions that touch: west channel N, the north half
  of the logic block, east channel N, east channel S, the south half of the
  logic block and west channel S. On the same placement no chain link
  crosses a row.
* Before repair, a net with pins in both halves of one macro block gets a
  buffer at the mouth of each channel that it reaches from elsewhere, so that
  every wire runs along one channel or inside the logic block
  (``flow/channels.tcl``). It runs again after each repair and after
  legalization. On the R02 placement this took 129 nets and 426 buffers, and
  left none crossing.
* Clock nets are left to the tree builder. The first version also split the
  ``clk`` net, which is still a signal net before the tree, and its four mouth
  buffers put the latest register at 6.347 ns in the first balance round.

With the split, global route of R07's first placement (before the tree and the
clock-net exception, 50 passes) ended with no overflow in 87 s.

Not done here: timing at global route on the new netlist, which the next
full run gives.

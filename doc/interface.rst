Basalt-RX interface specification
=================================

This document gives what is seen at the ports and registers of ``basalt_rx``,
fully enough to verify the block from them. The function behind the ports is
in the Basalt-RX specification.

Ports
-----

Every input and output is registered at its edge. Streams use valid and ready:
a word moves on a rising edge of ``clk`` where both are high. A source never
withdraws a valid word.

================  =====  ===  =====  ==================================================
port              width  dir  edge   description
================  =====  ===  =====  ==================================================
clk               1      in   south  core clock, 100 MHz
rst_n             1      in   south  core reset, active low, asynchronous assert
pclk              1      in   south  APB clock, 50 MHz, asynchronous to ``clk``
presetn           1      in   south  APB reset, active low, asynchronous assert
test_mode         1      in   south  bypasses reset synchronizers, holds SRAMs disabled
scan_en           1      in   south  scan shift enable, opens every clock gate
scan_in           8      in   south  scan chain inputs (0 to 6 on ``clk``, 7 on ``pclk``)
scan_out          8      out  south  scan chain outputs, tied low in the RTL
smp_valid         1      in   west   sample valid, at most one sample every two cycles
smp_data          16     in   west   sample, ``I[15:8]``, ``Q[7:0]``, two's complement
soft_valid        1      out  north  soft-symbol word valid
soft_ready        1      in   north  decoder accepts a soft-symbol word
soft_data         16     out  north  header word or soft symbol
renc_valid        1      in   north  re-encoded byte valid
renc_ready        1      out  north  receiver accepts a re-encoded byte
renc_data         8      in   north  header byte or eight re-encoded bits
rpt_valid         1      out  east   report valid
rpt_ready         1      in   east   DMA accepts a report
rpt_data          64     out  east   report
apb_psel          1      in   south  APB3
apb_penable       1      in   south
apb_pwrite        1      in   south
apb_paddr         12     in   south  byte address, bits 1:0 ignored
apb_pwdata        32     in   south
apb_prdata        32     out  south
apb_pready        1      out  south
apb_pslverr       1      out  south
================  =====  ===  =====  ==================================================

``smp_valid`` has no ready. The receiver takes a sample in every cycle in which
``smp_valid`` is high and the receiver is enabled, and ignores samples while it
is disabled. The front end sends at most one sample every two cycles.

Soft-symbol stream
~~~~~~~~~~~~~~~~~~

Each packet attempt sends 249 words: a header ``{10'b0, slot[1:0], tag[3:0]}``,
then 248 soft symbols, signed 16-bit, positive for bit 0. The decoder counts
words to find headers. Words of one packet are contiguous; the receiver may
pause between them.

Re-encoded return
~~~~~~~~~~~~~~~~~

Each return is 32 bytes: a header ``{slot[1:0], tag[3:0], pass, 1'b0}``, then 31
bytes in which bit ``i`` of byte ``j`` is the re-encoded bit of symbol
``8j + i``. The decoder sends a return for every packet in the order it
received them, and may hold a return while it sends soft symbols or the
reverse. A return whose slot and tag do not name a packet waiting for its
decoder is read whole and discarded, and sets STATUS.PROTOCOL_ERROR.

Report stream
~~~~~~~~~~~~~

One 64-bit report for every attempt, fields as in the specification, section
Reports. Reports of one slot come in attempt order. The east edge has a
two-entry skid buffer, so ``rpt_ready`` may fall at any time.

Registers
---------

Registers are 32 bits, on ``clk``, reached through the APB bridge. Unlisted
bits read 0 and ignore writes. An access to an unlisted address completes with
PSLVERR, reads 0 and has no effect. A write to a read-only register is
ignored and completes without error. COUNT_CLEAR and DBG_CTRL read 0 without
error.

======  ==============  ====  ===========  ====================================================
offset  name            type  reset        fields
======  ==============  ====  ===========  ====================================================
0x000   ID              RO    0x42520001   block identifier and revision
0x004   CTRL            RW    0x00000000   [0] ENABLE
0x008   STATUS          mix   0x00000001   [0] IDLE (RO), [1] OVERRUN, [2] PROTOCOL_ERROR,
                                           [3] QUEUE_OVERFLOW, [4] SATURATED (stepping B)
                                           (1 to 4 sticky, write 1 to clear), [8] DEBUG_BUSY (RO)
0x00C   THRESHOLD       RW    0x00000A00   [15:0] detection factor, 1/65536 units
0x010   EST_DEADLINE    RW    0x00001000   [15:0] cycles the estimator may run after a step
                                           begins
0x020   PASS_CYCLES     RO    0            [19:0] longest completed detection pass
0x024   CANCEL_CYCLES   RO    0            [15:0] largest of one packet's cycles from dispatch
                                           to the last soft symbol, plus the cycles of its
                                           cancellation
0x028   STEPS           RO    0            [15:0] window steps, each counted as its seeding
                                           ends
0x02C   CANDIDATES      RO    0            [15:0] candidates that entered the queue
0x030   DROPPED         RO    0            [15:0] candidates and packets dropped
0x034   MISSED          RO    0            [15:0] queue and retry entries emptied at a step
                                           or a disable
0x038   SKIPPED         RO    0            [15:0] passes skipped at a step
0x03C   REPORTS         RO    0            [15:0] reports that have entered the east skid
                                           buffer
0x040   OVERRUNS        RO    0            [15:0] samples dropped by the raw writer
0x044   COUNT_CLEAR     WO    0            [0] write 1: clear 0x020 to 0x040
0x050   DBG_ADDR        RW    0            [9:0] word address, [19:16] bank (0 to 7 residual,
                                           8 to 11 raw)
0x054   DBG_WDATA0      RW    0            write data bits 31:0
0x058   DBG_WDATA1      RW    0            write data bits 63:32
0x05C   DBG_CTRL        WO    0            [0] start a read, [1] start a write (wins)
0x060   DBG_RDATA0      RO    0            read data bits 31:0
0x064   DBG_RDATA1      RO    0            read data bits 63:32
======  ==============  ====  ===========  ====================================================

* Counters saturate at their maximum. PASS_CYCLES and CANCEL_CYCLES hold the
  largest value seen since reset or COUNT_CLEAR.
* STATUS.SATURATED is bit 4 in stepping B. In the base revision bit 4 is
  reserved, reads 0 and ignores writes. The ID register is the same in both
  steppings, so software cannot tell them apart from the block's registers.
* SATURATED is set when a canceller read-modify-write clamps any of its four
  16-bit components in the subtract (specification, section Stepping B). For
  a read granted in ``clk`` cycle g the flag is 1 from cycle g + 4, whether or
  not the write waits. A write to STATUS with bit 4 set clears the flag in the
  ``clk`` cycle in which the access reaches the registers, its core cycle w.
  The clear removes the saturations of reads granted up to cycle w - 4. A
  saturating read granted in cycle w - 3 or later leaves the flag 1 from its
  own cycle g + 4, so the set wins when both fall in cycle w. ``rst_n`` clears
  the flag, ``presetn`` alone leaves it, and a read does not change it.
* A write to DBG_CTRL while STATUS.IDLE is 0 completes with PSLVERR and starts
  nothing, and so does a write that starts an access while DBG_ADDR names bank
  12 to 15. Otherwise the access runs on the bank ports and DEBUG_BUSY is high
  until it ends, within 16 cycles. A write to DBG_CTRL while DEBUG_BUSY is high
  completes with PSLVERR.
* A write to THRESHOLD or EST_DEADLINE takes effect at the next pass or step.

Resets
------

Both resets assert asynchronously and release through two-flop synchronizers.

================  ===============  =============================================================
reset             minimum length   what it does alone
================  ===============  =============================================================
``rst_n``         10 ``pclk``      Clears every register on ``clk``: registers to their reset
                  cycles (200 ns)  values, slots, queue, retry table, FIFOs, raw writer, pass.
                                   SRAM contents stay, except that a word being written as
                                   ``rst_n`` asserts may be lost or corrupted. The first
                                   seeding after the reset clears the other residual half.
                                   ``soft_valid``, ``renc_ready`` and ``rpt_valid`` are low
                                   from the assertion until the third ``clk`` edge after the
                                   release at least. The APB bridge
                                   completes every access that starts, or is waiting, while
                                   the core is in reset with PSLVERR and no effect.
``presetn``       4 ``pclk``       Returns the APB bridge to idle: ``apb_pready`` and
                  cycles (80 ns)   ``apb_pslverr`` low. A transfer in flight is abandoned. Its
                                   register access either happens, at the latest two ``clk``
                                   cycles after the assertion, or does not happen. Core
                                   registers keep their values, and the receiver keeps
                                   running.
================  ===============  =============================================================

The minimum lengths cover the handshake between the clocks. ``rst_n`` must
hold until the bridge has seen the core in reset (three ``pclk`` edges) and
dropped its request, and the core side has seen the request fall (three
``clk`` edges). ``presetn`` must hold until the core side has seen the
request fall and dropped its acknowledge. ``clk`` and ``pclk`` must run during
each reset.

The integration notes require the decoder's stream logic to be reset with
``rst_n``, so that neither side holds half a frame after a core reset.

After a reset ends:

* ``rst_n``: the core is out of reset two ``clk`` edges after the release. The
  bridge sees it two ``pclk`` edges later. An APB access that starts in the
  first ``pclk`` cycle after the release completes with PSLVERR and no effect.
  Samples are taken from the third ``clk`` edge after the release if CTRL.ENABLE
  is set, which it is not after a reset.
* Both released together: the first access may complete with PSLVERR or
  normally, depending on the phase of the clocks; the outcome is free there.
* ``presetn``: the bridge leaves reset two ``pclk`` edges after the release.
  An access that starts in the first cycle after the release is held with
  ``apb_pready`` low until then, and completes normally.

Where requests meet
-------------------

==========================================  ===================================================
case                                        outcome
==========================================  ===================================================
detector or estimator read of a word whose  order free: the old or the new value
read-modify-write is in flight
canceller at a packet boundary              the next packet starts only after the last
                                            write-back of the previous one
seeding against the estimator and           seeding starts only when the estimator has no
canceller at a step                         bank read left and the canceller is between
                                            packets with no write-back in flight
detector and packet side on one bank        sides alternate strictly, each bank on its own:
                                            the side that lost the bank's last contention
                                            wins it
detector read and canceller write-back on   stepping B: the write-back wins. The bank's
one bank while the replica FIFO holds four  next contention without a write-back goes to
words or more                               the detector, whatever the alternation stood
                                            at before
detector read and a canceller, estimator    stepping B: sides alternate as in the base,
or debug read on one bank, no write-back    whatever the replica FIFO holds
pending there
canceller and estimator reads in one        each returns on its own bus (cancel, packet), so
channel in one cycle                        both are granted
debug window against an enabled receiver    refused with PSLVERR unless STATUS.IDLE is 1
APB access while the core is in reset       PSLVERR, no effect
return for a slot not in DECODE, or with    read whole and discarded, PROTOCOL_ERROR set
a stale tag
candidate within 2 samples of a slot, a     not entered; a retry entry takes the new position
queue entry or a retry entry                and keeps its attempt count
a return that passed, against a second      order free, so the packet is cancelled before
step waiting behind the one just seeded     that step or clipped by it
(two halves waiting after an overrun)
two writes to one register in one access    not possible (APB carries one access at a time)
COUNT_CLEAR and a counted event or cycle    the clear wins, and the event is not counted
figure in one ``clk`` cycle
a sticky STATUS bit 1 to 3 set in the       the set wins
cycle of a write of 1 to it
saturation and a write of 1 to STATUS       SATURATED stays 1: the set wins, so no
bit 4 in one ``clk`` cycle (stepping B:     saturation is lost
read granted in w - 3, clear in w)
read of STATUS, then a write of 1 to bit 4  the clear removes every saturation up to its own
(stepping B)                                core cycle, including one that falls between
                                            the read and the write. Software writes 1 only
                                            to bits that it read as 1, and reads STATUS
                                            again after the clear to see later saturations
==========================================  ===================================================

Basalt-RX specification
=======================

Basalt-RX is a spread-ALOHA burst receiver for a LEO IoT gateway. It keeps a
sliding window of received samples in twelve SRAMs, finds packets in it with a
differential correlator, estimates each packet, sends its soft symbols to the
FEC decoder, and subtracts the re-encoded replica from the window, so that
weaker packets under it are found in a later pass. The block runs at 100 MHz in
IHP SG13G2 and sits between the decoder (north) and the control subsystem
(south).

The ports and registers, and what is seen at them, are given in the interface
specification. This document gives the function, the arithmetic, the rates, the
floorplan and the clocking. Every rule written here as pseudocode is bit exact:
the reference model in ``model/`` and the RTL follow it to the bit.

Signal
------

* Chips at 256 kchip/s, two samples a chip, 512 ksps. A sample arrives on
  average every 195.3 core cycles.
* A packet is 4,096 chips (8,192 samples): a 128-chip preamble, then 248 BPSK
  data symbols of 16 chips each. Data bit ``b`` is sent as ``1 - 2b``.
* The chips are the first 4,096 outputs of one 13-bit Fibonacci LFSR with the
  polynomial x^13 + x^4 + x^3 + x + 1, started at state 1 for every packet.
  The chip is taken from bit 0 before each step.

::

    s = 1
    for k in 0 .. 4095:
        c[k] = 1 - 2 * (s & 1)
        feedback = s[0] ^ s[1] ^ s[3] ^ s[4]
        s = (s >> 1) | (feedback << 12)

* The period is 8,191, so the chip before chip 0 is defined as
  ``c[-1] = c[8190]``, which is the output of state 0x0003.
* The chip pulse at the sample input is rectangular and lasts two samples.
  This is an integration requirement on the front end (see the integration
  notes): a front end that shapes chips with a band-limited pulse must filter
  back to rectangular chips, or the replica will not match and cancellation
  loses depth. A packet need not start on a sample. The estimator measures
  its timing to a sixteenth of a sample, and the replica gives the sample that
  straddles each chip transition the mean of the two chips over it (the model
  results, section Fractional timing).
* Samples are 8-bit two's complement I and Q. The carrier is taken as 2 GHz or
  above, so code Doppler stays under 0.1 chip over a packet and one timing
  estimate serves the whole packet.

Window
------

The receiver works on a window of 16,384 samples, two packet lengths, which
advances by 8,192 samples at each step. Positions in the window are ring
positions ``p`` from 0 to 16,383. Half ``h`` holds positions ``8192h`` to
``8192h + 8191``.

* The raw ring holds 16,384 samples of 8-bit I/Q in four macros. Raw word
  ``v`` (0 to 4,095) holds positions ``4v`` to ``4v + 3``, the lowest position
  in bits 15:0. Each sample is ``{I[7:0], Q[7:0]}``. Word ``v`` lives in raw
  bank ``v[11:10]`` at address ``v[9:0]``, so raw half 0 is in banks 0 and 1.
* The residual window holds the same 16,384 positions as 16-bit I/Q in eight
  macros. Residual word ``w`` (0 to 8,191) holds positions ``2w`` (bits 31:0)
  and ``2w + 1`` (bits 63:32). Each sample is ``{I[15:0], Q[15:0]}``. Word
  ``w`` lives in residual bank ``w[2:0]`` at address ``w[12:3]``, so
  sequential streams visit the banks in turn.
* When the raw writer completes half ``h``, a window step begins. Seeding
  copies raw half ``h`` into residual half ``h``, scaling each 8-bit value to
  16 bits as ``value << 6``. After the step, half ``h`` is the newer half and
  half ``1 - h`` the older.
* The first seeding after reset, and after every enable, also writes zeros to
  the other residual half, so that no pass searches stale or random words.
* A packet is searched for in the step in which its first sample lies in the
  older half. A pass therefore tries the 8,192 start positions of the older
  half.

Window-relative sample ``n`` (0 to 16,383, oldest first) is ring position
``(n + 8192 * older) mod 16384``.

Quantization
~~~~~~~~~~~~

The detector, the estimator and the canceller's loop read residual samples
through one quantizer, which undoes the seeding scale::

    q(x) = clamp(x >>> 6, -128, 127)        # x is one 16-bit component

``>>>`` is an arithmetic shift (rounds toward minus infinity) throughout this
document.

Sample banks
------------

Each macro is an ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` behind the
``sram_1024x64`` wrapper. A_DLY is tied to 1, the BIST inputs are tied
inactive, A_BM is all ones, and A_MEN is held low while ``test_mode`` is high.

Each macro has a bank port in the channel in front of its pins: the read
capture register (no logic between A_DOUT and it), the write data and address
registers, and the address mux. The residual banks are grouped into four
channels of two (west north: banks 0 and 1, west south: 2 and 3, east north: 4
and 5, east south: 6 and 7). The raw banks sit in the south channels (0 and 1
west, 2 and 3 east). Each channel has a subtract-and-saturate unit for its
residual banks, and pre-muxes its read data onto three 64-bit return buses:

======================  =============================================================
bus                     carries
======================  =============================================================
detector                detector reads of residual words
packet                  estimator reads, seeder reads of raw words, debug reads
cancel                  the residual word read by a canceller read-modify-write
======================  =============================================================

The third bus exists because the canceller and the estimator work on different
packets at the same time and both read one word a cycle. Two granted reads on
two banks of one channel would otherwise need the one packet bus in the same
cycle (see the design review). There are twelve return buses into the logic
block, three a channel.

Bank arbiter
~~~~~~~~~~~~

The arbiter is one module in the logic block. Its decision is combinational
from registered requests, and drives A_MEN, A_WEN and A_REN and the address
mux select of all twelve macros in the same cycle.

* Each cycle it grants each residual bank to the detector side or the packet
  side. On the packet side the requesters are, in fixed priority: a write
  (canceller write-back, seeder write or debug write, which share the bank
  port's write register and never overlap), canceller read, estimator read,
  debug read. Raw reads of the seeder and the debug window wait while the
  estimator reads, and debug accesses wait for the seeder.
* When both sides want one bank, the sides alternate strictly: the side that
  lost the bank last time it was contended wins it now. Each bank keeps its own
  alternation bit.
* Each bank's side select is one kept net (``side_select``), so that stepping
  B can change one gate per bank. In the synthesized netlist the write enables
  and read grants repeat the decision rather than read that net, so stepping B
  enters at the alternation bit instead (section Stepping B).
* The raw banks arbitrate the sample writer (first), the seeder and the debug
  window.

A residual read-modify-write runs as follows, counted from the cycle in which
the request is presented as a registered signal (E0):

===== ===================================================================
cycle event
===== ===================================================================
E0    read request registered, granted, A_MEN and A_REN driven
E1    macro read (A_CLK to A_DOUT)
E2    capture register holds the word; the replica word waits beside it
E3    subtract and saturate done in the channel, write data registered,
      write request presented and granted, A_WEN driven
E4    macro has written the word
===== ===================================================================

One lost alternation on the read and one on the write give E6. The bound is
that the word is written at most six cycles after the read request is first
presented, which the RTL asserts and a proof on the arbiter shows.

* Read data reach the logic block one cycle after capture: a read granted in
  cycle g returns in a register of the logic block in cycle g + 3 for the
  detector, the estimator and the canceller, and in cycle g + 4 for the seeder
  and the debug window, through a copy register that keeps their loads off the
  estimator's return. Data return in request order.
* Nothing interlocks detector or estimator reads against pending write-backs.
  A read of a word whose read-modify-write is in flight returns the old or the
  new value; the order is free there.
* The subtract is ``new = clamp(old - replica, -32768, 32767)`` on each of the
  four 16-bit components. Each channel's saturation detect is a kept net
  (``saturated``) that stepping B will use.
* Writes of the seeder go two words a cycle (two different banks), so seeding
  a half takes 2,048 cycles, and 4,096 with the clear, which follows the copy.
  After reset the detector side wins the first contention on each bank.

Raw writer and step request
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* While the receiver is enabled, the writer takes every valid sample into a
  four-sample word and writes it to the raw ring. Position 0 is the first
  sample after an enable.
* When the writer completes a half, it marks the half as waiting to be seeded.
* If the writer reaches a half that is still waiting to be seeded, it drops
  the sample (its position does not advance), pulses the overrun event and sets
  the sticky overrun status bit.
* The mark is cleared when the seeder has read the whole half.

Differential detector
---------------------

The detector runs one pass over the window at a time, in groups of LANES
consecutive start offsets. LANES is a parameter, a multiple of 4 from 8 to 32
(section Cell estimate gives the choice).

Differential product and code
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For quantized samples ``a = q(r[n])`` and ``b = q(r[n - 2])``::

    dI[n] = aI*bI + aQ*bQ          # 17-bit signed
    dQ[n] = aQ*bI - aI*bQ

    code[k] = c[k] * c[k - 1]      # k = 0 .. 127, with c[-1] = c[8190]

Correlation of offset ``t`` (window-relative, 0 to 8,191)::

    C(t) = sum over k = 0 .. 127 of code[k] * d[t + 2k]     # 24-bit signed, I and Q

Groups and lanes
~~~~~~~~~~~~~~~~

* Group ``g`` covers offsets ``t0 = g * LANES`` to ``t0 + LANES - 1``. Lane
  ``l`` holds offset ``t0 + l``. Offsets past 8,191 in the last group are
  masked (never candidates).
* The group reads window-relative words ``t0/2 - 1`` to
  ``t0/2 + LANES/2 + 126``, that is ``LANES/2 + 128`` reads. Word ``-1`` is
  the newest word of the window, so the first product of a pass uses it.
* Products enter a delay line of LANES entries (the group's first-word
  products are read by no lane). Lane ``l`` accumulates
  ``code[k] * d[t0 + l + 2k]`` one chip a cycle for 128 cycles. The code is
  broadcast to the lanes from one register stage, which placement buffers
  into a tree, because synthesis merges duplicated registers.
* A pass is ``ceil(8192 / LANES)`` groups. With no stalls it takes
  ``ceil(8192 / LANES) * (LANES/2 + 128) + LANES/2 + 10`` cycles from the
  ``pass_start`` cycle to the ``pass_done`` cycle, the tail being the readout
  of the last group and the pipeline: 135,182 at 8 lanes (the choice), 69,650
  at 16, 36,890 at 32.
* THRESHOLD is captured at ``pass_start``. A ``pass_start`` while busy is
  ignored, and ``pass_abort`` wins over a ``pass_start`` in the same cycle.
  After an abort no candidate and no ``pass_done`` follow, and ``pass_busy``
  stays high until reads in flight have returned.

Energy, magnitude and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    E   = sum over the 2 * (LANES/2 + 128) samples the group reads of aI^2 + aQ^2   # 24-bit
    Ct  = sign(C) * (|C| >> 8)                     # 16-bit signed, I and Q, toward zero
    M   = CtI^2 + CtQ^2                            # 30-bit unsigned
    Et  = E >> 8                                   # 16-bit unsigned
    Th  = (THRESHOLD * Et^2) >> 16                 # THRESHOLD from the register file

``Ct`` rounds toward zero because ``Th`` truncates to 0 when a group's energy
is small. A floored ``Ct`` of -1 would then pass the threshold on near-silent
groups.

The test is scale free: ``M > Th`` is ``|C|^2 > (THRESHOLD / 65536) * E^2``
to within the truncations, with the energy taken under the correlation itself.

Two magnitude units read the lanes out two a cycle, in offset order, during
the next group's fill.

Peak search
~~~~~~~~~~~

The magnitudes stream in offset order across the groups. Offset ``t`` is a
candidate when::

    M[t] > Th[t]  and  M[t] >= M[t - 1]  and  M[t] > M[t + 1]

with ``M[-1] = M[8192] = 0`` and each offset compared with the threshold of its
own group. On a flat top (rectangular chips give two equal offsets) the later
offset wins.

A candidate carries its offset, a 16-bit key that orders the queue, and the
correlation normalized to 12 bits for the coarse frequency. The key is a
floating-point form of ``M``, so that weak peaks near the threshold still
order among themselves::

    key   = 0 if M = 0, else ((e + 1) << 11) | (((M << 11) >> e) & 0x7FF)
            with e the position of M's leading one (0 .. 29)

    s     = smallest of 0 .. 3 such that CtI >>> s and CtQ >>> s both lie in -2048 .. 2047
    corrI = CtI >>> s
    corrQ = CtQ >>> s

Packet scheduler
----------------

The scheduler tracks up to four packets in flight between detection, the
decoder round trip and cancellation. It is the only control-heavy unit.

Candidates
~~~~~~~~~~

* A new candidate is converted to its ring position and compared with every
  slot in flight, every queue entry and every retry entry. A slot is in flight
  from dispatch until its report enters the report FIFO, and is compared at
  its ``ts`` once ESTIMATE has ended and at its ``t`` before. If the candidate
  lies within two samples (ring distance at most 2) of any of them, it is not
  entered and not counted. A match with a retry entry (and no slot or queue
  entry) updates that entry's position and correlation and keeps its attempt
  count.
* Otherwise it enters the 16-entry queue, ordered by key, and among equal
  keys by arrival. When the queue is full, the new candidate replaces the
  newest of the entries with the smallest key if its own key is strictly
  larger, and one candidate is dropped in either case. A drop counts in
  the dropped counter and sets the sticky queue-overflow bit.

Slots
~~~~~

Four slots follow a packet through ESTIMATE, DECODE, CANCEL and REPORT.

* Dispatch takes the eligible retry entry of lowest table index first, then
  the queue head, into the lowest free slot, whenever
  a slot is free, the estimator is idle, the report path has room, and no step
  is draining. Each dispatch gets the next value of a 4-bit sequence tag. The
  tag is 0 at the first dispatch after ``rst_n`` and runs on across enables.
* ESTIMATE ends when the estimator has sent the packet's last soft symbol. The
  slot then waits in DECODE.
* A decoder return whose header names a slot in DECODE with the same tag is
  taken. Any other return is discarded whole and sets the sticky
  protocol-error bit.
* A return that passed moves the slot to CANCEL. A return that failed moves it
  to REPORT. If the packet has had fewer than three attempts, it enters the
  eight-entry retry table, at its lowest free index, when the return's header
  is looked up. A full retry table drops the packet, which counts as dropped.
* A retry entry keeps the candidate position ``t`` and its correlation, and
  is eligible once a cancellation that wrote at least one word has ended since
  its last attempt was dispatched. A failed packet enters the table only if it
  was dispatched in the current step and no step or disable is draining,
  because otherwise its start lies in a half that is seeded again.
* Every attempt gives one report, in REPORT, after which the slot is free.

Window step
~~~~~~~~~~~

When a raw half is waiting to be seeded, a step begins:

#. The running pass stops, and its candidates not yet in the queue are dropped
   and counted. Dispatch stops. The queue and the retry table are emptied, and
   their entries are counted as missed, because their start positions lie in
   the half that is about to be seeded.
#. The estimator has up to ``EST_DEADLINE`` cycles to finish its packet. After
   that it stops reading and sends the rest of the packet's symbols as zeros,
   and the report marks it truncated.
#. The canceller keeps taking decoder returns. It finishes the packet that it
   is cancelling and starts no new one.
#. When the estimator has no bank read left and the canceller is between
   packets with no write-back in flight, the seeder runs. The estimator has no
   read left when it is idle, when it has read its packet's last word, or once
   it has stopped at the deadline. The seeding never waits for soft symbols,
   because a decoder may hold ``soft_ready`` until the canceller has taken its
   returns, and the canceller cancels none of them before the step ends.
#. The step counter advances when the seeding ends, also when ENABLE has been
   written to 0 meanwhile, and pass 0 then starts if the receiver is enabled.
   After a clearing seeding no pass runs in that step, because its older half
   holds only zeros.

STEPS counts the step counter, each report carries it as it was at dispatch,
and clipping reads it. A step that is abandoned before its seeding starts
advances nothing.

Passes run while the step has time. Pass ``i + 1`` starts once pass ``i`` has
finished, the queue is empty and no slot is in ESTIMATE or CANCEL. At most four
passes run in a step. Passes that have not started when the next step begins
are counted as skipped. A clearing step counts no skipped passes.

A packet in flight across a step is clipped: its cancellation writes only
words that are still in the window. With ``age`` the number of steps since its
dispatch, age 0 writes every word of the packet, age 1 only words in the half
that does not hold the packet's start, and age 2 or more none.

Enable and disable
~~~~~~~~~~~~~~~~~~

* Writing ENABLE to 0 stops the raw writer, stops the pass, drops the queue and
  the retry table (counted), and lets the slots in flight drain: the estimator
  finishes its packet, decoder returns are taken and cancelled, and reports are
  sent. A seeding under way completes. A step whose seeding has not started is
  abandoned, and its half is not seeded. When every slot is free and no bank
  access is pending, the receiver is idle (STATUS.IDLE) and the debug window
  opens. A slot whose return never comes stays in DECODE until ``rst_n``, and
  a disable then does not reach IDLE.
* Writing ENABLE to 1 starts the receiver from the idle state as after reset:
  the raw writer restarts at position 0, no half is waiting, and the first
  seeding clears the other residual half. If ENABLE is written to 1 before the
  drain ends, the restart waits for idle.

Reports
~~~~~~~

One 64-bit report is sent for every attempt, through a four-entry report FIFO
and the two-entry skid buffer at the east edge.

=======  ==================================================================
bits     field
=======  ==================================================================
63:50    ring position of the packet's first sample, after the timing choice
49:46    sequence tag
45:44    slot
43:42    attempt (1 to 3)
41       decoded (the decoder's pass flag)
40       truncated at a step
39       cancelled (at least one word was written)
38:36    step counter at dispatch, low three bits
35:32    zero
31:16    frequency estimate, ``fe[23:8]`` (7.8125 Hz a count, signed)
15:0     amplitude estimate ``A``
=======  ==================================================================

For a packet truncated before sweep 3 ends, ``ts``, ``fe`` and ``A`` are free.

Coherent estimator
------------------

The estimator takes one packet at a time from a slot. Its input is the
candidate's ring position ``t`` and its correlation ``corr``. Phases are 16-bit
angles (65,536 a turn) or 24-bit NCO phases (2^24 a turn). Frequencies are
24-bit signed phase steps a sample.

Rotation and CORDIC
~~~~~~~~~~~~~~~~~~~

A sample is derotated by a 24-bit phase ``P`` through an 8-bit phase and a
quarter-wave table of 64 entries::

    TABLE[i] = round(127 * sin(2*pi*(i + 0.5) / 256))     # i = 0 .. 63
    u = P[23:16]
    sin8(u) = sign * TABLE[index]  with  index = u[5:0] for u[6] = 0, 63 - u[5:0] for u[6] = 1,
                                         sign  = -1 when u[7] = 1
    cos8(u) = sin8(u + 64)

    derotate(a, P):  xI = aI*cos8 + aQ*sin8
                     xQ = aQ*cos8 - aI*sin8                # a is quantized, x is 16-bit

One CORDIC, shared inside the estimator, gives angle and magnitude in
vectoring mode, one iteration a cycle::

    ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
    cordic(x, y):                       # x, y 16-bit signed
        if x < 0:  X, Y, ang = -x, -y, 32768
        else:      X, Y, ang =  x,  y, 0
        X = X << 2;  Y = Y << 2        # 20-bit signed
        for i in 0 .. 13:
            if Y >= 0:  X, Y, ang = X + (Y >>> i), Y - (X >>> i), ang + ATAN[i]
            else:       X, Y, ang = X - (Y >>> i), Y + (X >>> i), ang - ATAN[i]
        return ang mod 65536, X >>> 2  # 17-bit magnitude with the CORDIC gain 1.6468

Wide values are brought to 16 bits first::

    norm16(x, y) = (x >>> s, y >>> s) for the smallest s >= 0 that puts both in -32768 .. 32767

Coarse frequency
~~~~~~~~~~~~~~~~

The differential peak's phase is the rotation over one chip (two samples)::

    theta  = angle of cordic(corrI, corrQ)
    fc     = sign_extend16(theta) * 128          # 24-bit phase step a sample

Preamble sweeps
~~~~~~~~~~~~~~~

A sweep at a start ``s`` derotates each sample ``s + j`` by ``P = f * j``
(mod 2^24). It reads the words that hold the samples it uses: ``s`` to
``s + 255`` for sweep 1 (128 or 129 reads), and ``s - 1`` to ``s + 256`` for
sweeps 2 and 3, which need all three phases (129 or 130 reads). Chip ``k`` at
timing phase ``p`` is the sum of its two samples::

    u_p[k] = x[s + p + 2k] + x[s + p + 2k + 1]

Frequency comes before timing. A timing phase one sample off halves the
preamble sum but keeps its phase steps, while a coarse frequency error of a
few kHz can null the coherent sum and pick the wrong timing phase (the model
results, sections Estimator and Interference).

* Sweep 1 runs at the candidate's ``t`` (``p = 0``) with ``f = fc``, and forms
  segment sums of four and of sixteen chips and their phase steps::

      S4[m]  = sum over k = 4m .. 4m+3 of c[k] * u_0[k]          # m = 0 .. 31
      S16[m] = sum over k = 16m .. 16m+15 of c[k] * u_0[k]       # m = 0 .. 7
      D4     = sum over m = 1 .. 31 of S4[m] * conj(S4[m-1])
      D16    = sum over m = 1 .. 7 of S16[m] * conj(S16[m-1])

  The products use ``clamp(S4 >>> 7)`` and ``clamp(S16 >>> 9)``, clamped to
  12-bit signed, to keep the multiplier small. The clamps never act, because
  the shifted sums stay within 1,440. D4 and D16 fit in 28 and 26 bits.
* The four-chip step is unambiguous to 32 kHz and the sixteen-chip step to
  8 kHz. The sixteen-chip step is unwrapped against four times the four-chip
  step::

      a4  = angle of cordic(norm16(D4)),   a16 = angle of cordic(norm16(D16))    # signed 16-bit
      k   = (4*a4 - a16 + 32768) >>> 16                  # -2 .. 2
      f   = fc + (a16 + 65536*k) * 8                     # mod 2^24

* Sweep 2 runs at ``t`` with the final ``f`` and all three phases
  ``p = -1, 0, +1``::

      Y_p = sum over k = 0 .. 127 of c[k] * u_p[k]       # 24-bit, I and Q

  It chooses ``p*`` with the largest ``|Y_p|^2`` (ties: 0 first, then -1) and
  the packet start ``ts = t + p*``.
* Sweep 3 runs at ``ts`` with the final ``f`` and all three phases, and
  gives the phase and amplitude from its on-time sum ``Y_0``::

      phi0 = angle of cordic(norm16(Y_0))
      A0   = ((magnitude of cordic(norm16(Y_0)) << s_Y) * 78 >> 16) mod 2^16    # s_Y is norm16's shift

* Its three sums also give the timing fraction. For rectangular chips they lie
  on a triangle of the timing error, so the fraction follows from the gaps
  between the on-time sum and the early and late ones, projected on the
  on-time sum. All three are first brought to 12 bits with one shift::

      g    = smallest g >= 0 that puts every component of Y_-1, Y_0, Y_+1 >>> g in -2048 .. 2047
      e = Y_-1 >>> g,  o = Y_0 >>> g,  l = Y_+1 >>> g      # I and Q, sums of sweep 3

      GE   = (oI - eI) * oI + (oQ - eQ) * oQ     # P - E, 26-bit signed
      GL   = (oI - lI) * oI + (oQ - lQ) * oQ     # P - L
      D    = max(GE, GL)                        # P - min(E, L)
      N    = |GE - GL|                          # |L - E|
      q    = 0 if D <= 0, else min(16, (16 * N + D) div (2 * D))
      n    = -q if GE < GL else q               # sixteenths of a sample after ts

  ``n`` is the estimated delay of the packet's chips after ``ts`` (a positive
  ``n`` means the packet starts ``n/16`` of a sample after ``ts``). The
  quotient is ``round(8 (L - E) / (P - min(E, L)))``, which is exact for the
  triangle within one sample of ``ts``. Sweep 2's choice puts the packet
  within about half a sample of ``ts``, so the fraction holds for a candidate
  up to one and a half samples from the packet. Sums taken around ``t``
  would saturate ``q`` for a packet more than a sample from ``t`` (the model
  results, section Fractional timing). The gain then restores the chip
  amplitude::

      A    = min(65535, (A0 * G[|n|]) >> 12)
      G[a] = round(4096 * 8192 / (8192 - 201 * a))     # a = 0 .. 16

      G = 4096, 4199, 4307, 4421, 4542, 4669, 4803, 4945, 5096,
          5257, 5428, 5610, 5805, 6014, 6239, 6481, 6743

  ``A`` is the packet's amplitude per sample in residual units (the seeding
  scale of 64 and the table's 127 and two samples a chip are divided out, with
  the CORDIC gain). Of the preamble's 127 pairs of adjacent chips, 50 differ,
  so the on-time sum falls by 101/256 of its peak for each sample that the
  packet is late, and by 100/256 or 102/256 for each sample that it is early,
  as the first data chip agrees with the last preamble chip or not. ``G``
  takes 100.5/256, which leaves ``A`` within 0.4% at half a sample.

Data despread and phase loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimator then reads the words holding samples ``ts + 256`` to
``ts + 8191``, chip by chip. An NCO gives each chip's two samples their
phases::

    P = (phi0 << 8) + f * 256        # phase of sample ts + 256
    W = f
    for each data symbol m = 0 .. 247:
        if an update is due at this symbol: apply it (below)
        for each of its 16 chips k:
            u[k] = derotate(a[ts + 2k], P) + derotate(a[ts + 2k + 1], P + W)
            P = P + 2W
        z[m] = sum over its chips of c[k] * u[k]          # 21-bit, I and Q
        soft[m] = clamp(zI[m] >>> 4, -32768, 32767)

The decision-directed loop measures each symbol and corrects the NCO two
symbols later, because the symbol after the measured one is already in the
derotator's pipeline::

    d[m]    = +1 if zI[m] >= 0 else -1
    e[m]    = sign(d[m] * zQ[m])                  # -1, 0 or +1
    at the start of symbol m + 2:  P = P + e[m] * 2^17,  W = W + e[m] * 2^7

The phase step is 2.8 degrees and the frequency step 3.9 Hz. The loop gains
are constants, chosen with the model (the model results, section Estimator). W is kept
modulo 2^24. A soft symbol of 0 counts as bit 0.

The estimator's result frequency ``fe`` is W after the last symbol it read,
without the two corrections still pending. It tracks the packet better than
the preamble's ``f``, so the canceller starts from it and the report carries
it.

Soft symbols
~~~~~~~~~~~~

The estimator sends a header word ``{10'b0, slot[1:0], tag[3:0]}`` and then
``soft[0]`` to ``soft[247]``, 249 words a packet, on the soft-symbol port. A
truncated packet sends zeros for the symbols it did not read. The estimator
stalls, and its reads wait, while the port's skid buffer is full.

Canceller
---------

The canceller takes the decoder's returns, and for each packet that decoded it
spreads the returned bits with the chips, applies amplitude, timing, frequency
and phase through its own NCO, and subtracts the replica from the residual
banks in place.

Returns
~~~~~~~

* A return is a header byte ``{slot[1:0], tag[3:0], pass, 1'b0}`` and 31
  bytes of re-encoded bits. Bit ``i`` of byte ``j`` is the bit of symbol
  ``8j + i``.
* The canceller has two return buffers. It takes a return whenever a buffer is
  free, including during a step. A kept return holds its buffer until its
  cancellation ends, and any other return frees its buffer with its last byte.
* With both buffers holding kept returns, the next return waits for the end
  of a cancellation. In a step that cancellation starts after the seeding,
  which does not wait for soft symbols (section Window step). A decoder that
  holds ``soft_ready`` while it waits on ``renc_ready`` therefore never stops
  the receiver. In a step its return is taken after the estimator's deadline,
  the seeding and one cancellation.
* It asks the scheduler about each header. A matching return that passed is
  kept with its slot's parameters for cancellation. Any other return is read
  and discarded.

Replica
~~~~~~~

For a packet with start ``ts``, fraction ``n``, frequency ``fe``, phase
``phi0`` and amplitude ``A``, block ``m`` (16 chips, ``m`` = 0 to 255) carries
``d = +1`` in the preamble (``m < 8``) and ``1 - 2 * bit[m - 8]`` for data.
Chip ``k`` has the sign ``s[k] = c[k] * d[m]`` of its block. Its NCO runs from
chip 0::

    P = phi0 << 8
    W = fe
    for each block m = 0 .. 255:
        if an update is due at this block: apply it (below)
        for each of its 16 chips k:
            for the chip's two samples j = 0, 1:
                v = w[k][j] * a[k][j]                  # 17-bit signed
                replicaI = clamp((v * cos8(P + j*W)) >>> 7, -32768, 32767)
                replicaQ = clamp((v * sin8(P + j*W)) >>> 7, -32768, 32767)
            P = P + 2W

A sample straddles two chips when the fraction puts the chip transition
inside it and both chips belong to the packet and differ in sign:

* for ``n > 0``, sample ``j = 0`` of chip ``k`` (``k >= 1``) with
  ``s[k] != s[k - 1]``;
* for ``n < 0``, sample ``j = 1`` of chip ``k`` (``k <= 4094``) with
  ``s[k] != s[k + 1]``;
* for ``n = 0``, no sample.

A straddling sample takes the amplitude ``As = (A * |8 - |n||) >> 3`` and the
sign ``s[k]``, inverted when ``|n| > 8``. Every other sample takes ``A`` and
``s[k]``. ``w[k][j]`` is that sign and ``a[k][j]`` that amplitude. A
straddling sample's value is then ``(8 - |n|) / 8`` of its own chip, which is
the mean of the two chips over the sample. Where the chips agree the mean is
the chip itself.

Replica words are built for residual words ``ts >> 1`` to
``(ts + 8191) >> 1`` (4,096 or 4,097 words). A sample outside the packet gets
a zero replica. Words that the step has taken out of the window (section
Window step) are skipped without access. Replica words queue in an eight-word
FIFO ahead of the read-modify-writes, and the FIFO's count is a register.

Data-aided loop
~~~~~~~~~~~~~~~

The residual word that each read-modify-write reads (before the subtract)
returns on the channel's cancel bus. The canceller measures each block against
the replica's own phase::

    z[m]  = sum over the block's samples s of w[k][j] * derotate(q(r[s]), P_s)
    e[m]  = sign(zQ[m])
    at the start of block m + 2:  P = P + e[m] * 2^15,  W = W + e[m] * 2^4

``P_s`` is the NCO phase of sample ``s`` and ``w[k][j]`` its sign in the
replica above, so a straddling sample with ``|n| > 8`` counts with the sign of
the neighbouring chip that fills most of it. The sum takes
only the packet's samples that were read, so a block that the step clipped
whole gives ``e = 0``, and with an odd ``ts`` the sample before ``ts`` is
neither subtracted nor measured. If the words of
block ``m`` have not all returned when block ``m + 2`` is due, replica
generation waits, so the result never depends on stalls.

Between packets
~~~~~~~~~~~~~~~

The canceller lets its in-flight read-modify-writes finish before it starts
the next packet. It reports ``cnl_idle`` when it is between packets with no
write-back in flight, which the step waits for.

Register file and APB bridge
----------------------------

The APB3 bridge runs on ``pclk``. It passes each access to the registers on
``clk`` with a four-phase request and acknowledge, each direction through a
two-flop synchronizer. Address, write data and read data cross held, from
registers that no reset clears, and are qualified by the handshake. The
registers, the performance counters and the debug window are on ``clk``. The
interface specification gives the map.

Clocks, resets and test
-----------------------

* ``clk`` (100 MHz) drives everything but the APB bridge. ``pclk`` (50 MHz) is
  asynchronous to it.
* ``rst_n`` and ``presetn`` assert asynchronously and release through
  two-flop reset synchronizers (``reset_sync``). ``test_mode`` bypasses the
  synchronizers.
* Modes ``func``, and ``shift`` at 20 MHz on both clock pins. Full scan, eight
  chains: 0 to 6 on ``clk`` (balanced), 7 on ``pclk``. Chains are stitched by
  placement, never cross clocks, and never end on a synchronizer's first
  stage. ``scan_en`` opens every clock gate.
* Clock gates (``clock_gate`` around sg13g2_slgcp_1) on the lane groups, the
  estimator, the canceller, the register file and the bank ports' write
  registers.

Unit interfaces
---------------

Signals between units, all on ``clk``. Requests and valids are registered at
their source. A read request is held until granted, and the grant is
combinational in the cycle the request is seen.

Sample banks
~~~~~~~~~~~~

====================  =====  ===  ======================================================
signal                width  dir  meaning
====================  =====  ===  ======================================================
rx_enable             1      in   raw writer runs; its falling edge restarts it
half_ready            2      out  raw half waiting to be seeded (level)
seed_start            1      in   pulse: seed ``seed_half``
seed_half             1      in   half to seed
seed_clear            1      in   with seed_start: also clear the other half
seed_busy             1      out  seeder running
overrun               1      out  pulse: a sample was dropped
det_rd_valid          1      in   detector read request
det_rd_word           13     in   residual word
det_rd_grant          1      out  read issued this cycle
det_rdata_valid       1      out  read data, three cycles after the grant
det_rdata             64     out
est_rd_valid          1      in   estimator read, as above
est_rd_word           13     in
est_rd_grant          1      out
est_rdata_valid       1      out
est_rdata             64     out
cnl_rmw_valid         1      in   canceller read-modify-write request
cnl_rmw_word          13     in
cnl_rmw_replica       64     in   replica word, same packing as a residual word
cnl_rmw_grant         1      out
cnl_rdata_valid       1      out  word before the subtract, three cycles after the grant
cnl_rdata             64     out
cnl_rmw_busy          1      out  a write-back is in flight
replica_half          1      in   stepping B: the replica FIFO holds four words or more
saturation            1      out  stepping B: a channel's subtract clamped, registered
dbg_valid             1      in   debug access (held until dbg_done)
dbg_write             1      in
dbg_bank              4      in   0 to 7 residual, 8 to 11 raw
dbg_addr              10     in
dbg_wdata             64     in
dbg_done              1      out  pulse: access finished, read data valid
dbg_rdata             64     out
====================  =====  ===  ======================================================

Differential detector
~~~~~~~~~~~~~~~~~~~~~

====================  =====  ===  ======================================================
pass_start            1      in   pulse: start a pass
pass_older            1      in   older half for this pass
pass_abort            1      in   pulse: stop at once, nothing more is reported
threshold             16     in   THRESHOLD register
pass_busy             1      out
pass_done             1      out  pulse: pass complete, last candidate already out
cand_valid            1      out  pulse: one candidate
cand_offset           13     out  window-relative offset 0 .. 8191
cand_key              16     out
cand_corr_i           12     out
cand_corr_q           12     out
det_rd_*                          to the sample banks
====================  =====  ===  ======================================================

Coherent estimator
~~~~~~~~~~~~~~~~~~

========================  =====  ===  ======================================================
est_start                 1      in   pulse: estimate a packet
est_slot                  2      in
est_tag                   4      in
est_position              14     in   candidate ring position ``t``
est_corr_i                12     in
est_corr_q                12     in
est_stop                  1      in   pulse: the step deadline has passed
est_busy                  1      out  high from est_start to the last soft word sent
est_reads_done            1      out  no bank read of the packet is left (registered)
est_done                  1      out  pulse, with the results below
est_res_position          14     out  ``ts``
est_res_freq              24     out  ``fe``
est_res_phase             16     out  ``phi0``
est_res_amp               16     out  ``A``
est_res_fraction          6      out  ``n``, two's complement, sixteenths of a sample
est_res_truncated         1      out
soft_valid/ready/data                 stream to the north skid buffer (16-bit)
est_rd_*                              to the sample banks
========================  =====  ===  ======================================================

Canceller
~~~~~~~~~

========================  =====  ===  ======================================================
ret_valid/ready/data                  stream from the north skid buffer (8-bit)
hdr_valid                 1      out  a header waits for lookup (held until hdr_done)
hdr_slot                  2      out
hdr_tag                   4      out
hdr_pass                  1      out
hdr_done                  1      in   pulse: lookup finished
hdr_match                 1      in   with hdr_done: keep this return
hdr_position              14     in   with hdr_done: the slot's parameters
hdr_freq                  24     in
hdr_phase                 16     in
hdr_amp                   16     in
hdr_fraction              6      in
hdr_epoch                 3      in   step counter at dispatch
step_epoch                3      in   step counter now
cnl_hold                  1      in   start no new packet (step; low during a disable drain)
cnl_idle                  1      out  between packets and no write-back in flight
cnl_active                1      out  a packet is being cancelled (for CANCEL_CYCLES)
cnl_done                  1      out  pulse: a packet's cancellation finished
cnl_slot                  2      out
cnl_cancelled             1      out  with cnl_done: at least one word was written
replica_count             4      out  replica FIFO count register (kept for stepping B)
cnl_rmw_*, cnl_rdata*                 to the sample banks
========================  =====  ===  ======================================================

Packet scheduler
~~~~~~~~~~~~~~~~

The scheduler drives the detector, estimator and canceller controls above,
``seed_*`` and ``rx_enable`` of the sample banks, and the report stream to the
east skid buffer (64-bit). To the register file it gives event pulses and
figures:

====================  =====  ======================================================
signal                width  meaning
====================  =====  ======================================================
ev_step               1      a seeding ended, enabled or not
ev_candidate          1      a candidate entered the queue
ev_dropped            1      a candidate or packet was dropped (one a pulse)
ev_missed             5      entries emptied at a step or a disable (count this cycle)
ev_skipped            3      passes skipped at a step (count this cycle)
ev_report             1      a report entered the east skid buffer
ev_protocol_error     1      a return was discarded
ev_queue_overflow     1      the queue was full
pass_cycles_valid     1      a pass completed
pass_cycles           20     its length in cycles
cancel_cycles_valid   1      a packet's cancellation completed
cancel_cycles         16     its cycles from dispatch to the last soft symbol, plus
                             the cycles of its cancellation
idle                  1      disabled and drained
====================  =====  ======================================================

Rates and cycle counts
----------------------

* A pass at 8 lanes is 1,024 groups of 132 reads: 135,168 cycles with no
  stalls and 135,182 from start to done, 3% above the requirement's
  approximate 1,050,000 / 8 because each group re-reads its fill.
* The estimator reads 387 or 388 words in its three preamble sweeps (sweeps 1
  and 2 take 258 together for any ``t``, and sweep 3 takes 130 for an even
  ``ts`` and 129 for an odd one) and 3,968 or 3,969 in the data (the same
  parities the other way round), so 4,356 reads for every packet. With four
  CORDIC operations this is 4,474 cycles with no stalls, of which about 120
  are overhead. The fraction's four products and its division (5 steps) run
  after sweep 3, beside the CORDIC of ``phi0`` and ``A0``, and finish two
  cycles before it. The gain on ``A`` (13 steps) runs during the data
  despread.
* The canceller read-modify-writes 4,096 or 4,097 words at one a cycle:
  about 4,110 cycles.
* Despread plus cancel is therefore about 8,580 cycles against the
  requirement's 9,000, a margin of 4.7%. Both streams must run without bubbles
  apart from bank contention with the detector, which costs a cycle at most
  for each detector group restart. The testbench's contention run, whose
  decoder throttles the soft stream, shows one more loss since sweep 3 reads
  all three phases: one cancellation waits 181 cycles, all of them in cycles
  in which the estimator is granted and the detector is not, in the base and
  in stepping B alike.
* A step of four passes and 48 packets needs 4 x 135,182 + 48 x 8,580 = 952,568
  cycles of the 1,600,000.

Model results
-------------

The studies of the reference model are in the Basalt-RX model results
document, each with the command that made it. They set these points of the
plan: the threshold's reset value (0x0A00), the order of the estimator's
sweeps (frequency before timing), the estimator's loop steps, the rounding of
``Ct`` toward zero, no pass in a clearing step, the canceller's start from
``fe``, and the timing fraction, measured at ``ts``, with its gain on ``A``.
They also list what remains weak:

* a false candidate about 250 samples ahead of a packet at +20 dB (0.47 a
  pass at 8 lanes), which costs an estimate and never decodes, and which
  packets off the sample grid give at 14.5 dB as well;
* a doubled fine-frequency error when the candidate is one sample late, which
  causes the failures seen at 0.5 dB;
* a cancellation depth whose worst seeds at 14.5 dB are 22 to 23 dB, set by
  the noise on the timing fraction and its rounding to a sixteenth of a
  sample (the mean is 29 dB at any delay).

Cell estimate
-------------

The plan's estimate by unit, and the counts from the flow's synthesis
(``make synth`` at LANES 8; the flow's delay-oriented ABC script, the slow
library, buffers included) at the RTL freeze and with the timing fraction
measured in sweep 3.

=====================  ==================  ===============  ===============  ===============
unit                   module              plan             freeze           with fraction
=====================  ==================  ===============  ===============  ===============
sample banks           sample_banks        5,500            10,316           10,734
differential detector  diff_detector       9,000            16,339           16,337
coherent estimator     coherent_estimator  7,000            15,402           17,343
canceller              canceller           4,500            10,596           11,258
packet scheduler       packet_scheduler    3,000            9,653            9,973
APB register file      apb_regfile         2,000            2,425            2,385
top (ports, resets)    basalt_rx                            1,029            1,029
total                                      31,000           65,760           69,059
=====================  ==================  ===============  ===============  ===============

The timing fraction added 2,825 cells in a trial synthesis (65,946 before,
68,771 after): 2,193 in the estimator (gap products, division and gain on
``A``) and 712 in the canceller (straddle test, straddle amplitude and the
second multiplicand of the replica products). The scheduler, which only keeps
the fraction in its slots, came out 80 cells smaller. Measuring the fraction
in sweep 3 instead of sweep 2 gave 69,059 (288 more). Of these, 123 are in
the estimator. The canceller and the scheduler, whose RTL did not change,
moved by 19 and 146 cells in ABC's mapping. The counts of the other units
also moved with two changes to the synthesis script after the freeze (every
register keeps its RTL partner, and arrays map to registers element by
element).

The first synthesis, at 16 lanes, gave 72,062 cells. A lane costs about 400
cells, so LANES sweeps the total only from about 65,800 (8 lanes) to 75,800
(32), and 8 lanes comes nearest the plan. The size at the freeze was
therefore about 66,000 cells, and it is now about 69,000. The plan
underestimated every unit: the kit has no enable flip-flop, so every held bit
costs a flip-flop and a mux unless a clock gate covers it, and the estimator
and canceller each run eight 8x8 products a cycle to keep one word a cycle. A
pass at 8 lanes takes 135,182 cycles with no stalls, 3% above the
requirement's 1,050,000 / 8.

RTL freeze
----------

The RTL is frozen at commit 96a8fed (the detector's floating queue key and
Ct toward zero, LANES 8). No run since has called for an RTL change: after
routing, extracted setup at the slow corner is met by +0.101 ns and every
bench run passes (run R07). From here on an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

The outline is computed once from the freeze's synthesis and fixed in the
flow (``CELL_AREA`` in ``flow/config.mk``): 1,085,617 um2 of standard cells
after the scan swap and 3,167,354 um2 of macros, at 52%:

=============  ==============  ==============  ============
outline        width (um)      height (um)     area (mm2)
=============  ==============  ==============  ============
core           4,955.52        1,651.86        8.186
die            4,986.24        1,682.10        8.387
=============  ==============  ==============  ============

The core is 3.000 : 1, with 15.36 um (32 sites) of margin east and west and
15.12 um (4 rows) north and south; its starting utilization is 51.96%.

Two RTL changes came after the freeze, each with a reason from a review. The
timing fraction and its gain on ``A`` answer row 20 of the design review (a
packet off the sample grid kept most of its energy after cancellation), and
the fraction's measurement at ``ts`` in sweep 3 answers row 32 (a candidate
more than a sample from the packet got ``n = 0``). The outline stays as
frozen. The synthesized cell area grew from 955,809 um2 at the freeze to
995,955 um2, and with the freeze's growth in the scan swap (13.6%) the cells
come to about 1,131,000 um2. The starting utilization is then about 52.5%
instead of 51.96%, within the floorplan check's 52% +- 1 point. The macros
take three quarters of the core, so the 5% more cells move it by half a point.

A third RTL change after the freeze has its reason from a sign-off report.
The detector held its stage-1 valid in two registers, ``word_valid_1`` and
``shift_enable``, that load ``word_valid`` with the same reset, and the
scheduler held ``near_lower[0]`` beside ``incoming_position[0]``, which
always equals it, since adding 2 leaves bit 0. Synthesis merged each pair,
so sign-off's ``rtl`` check found no netlist partner for one register of
each and needed a ``[[retimed]]`` entry for them. That entry put what they
feed on the check's random cycles, and in R17's base sign-off those cycles
never moved the detector's energy registers, so the check ended in an error
on files that passed it in other runs. Each value is now one register in the
RTL: the energy accumulates on ``shift_enable``, and ``near_lower[0]`` is
``incoming_position[0]``. No port, register or cycle count changes (design
review, row 40). The outline stays as frozen.

Floorplan
---------

The outline is a 3:1 rectangle set by a starting utilization of 52%, counting
standard cells after scan and the macros over the core. Each macro is
784.48 x 336.46 um, so the twelve take 3.167 mm2. With the plan's 0.72 mm2 of
cells the core is::

    core area = (3.167 + 0.72) / 0.52 = 7.48 mm2
    height    = sqrt(7.48 / 3)        = 1,579 um
    width     = 3 x height            = 4,737 um

The outline is fixed at RTL freeze from the real area (section RTL freeze).

* Two macro blocks, west and east, each two columns by three rows with 40 um
  between the columns (1,609 um a block), and the logic block between them
  (4,737 - 2 x 1,609 = 1,519 um).
* North row: residual banks, R0, pins facing south, flush with the north core
  edge. Middle row: raw banks, R0, pins facing south. South row: residual
  banks, MX, pins facing north, flush with the south core edge.
* The rows take 3 x 336.46 = 1,009 um of the height. Channel N (about 200 um)
  between the north and middle rows holds the north bank ports. Channel S
  (the remaining 370 um) between the middle and south rows holds the raw and
  south bank ports, which face each other. If the real area makes the core
  shorter, the channels shrink, channel S first.
* West block: residual banks 0 and 1 north (0 outer), raw banks 0 and 1
  middle, residual banks 2 and 3 south. East block: residual banks 4 and 5
  north (5 outer), raw banks 2 and 3 middle, residual banks 6 and 7 south.
* The logic block holds the arbiter and the detector in its middle, the
  estimator and the canceller toward the north (decoder pins), the scheduler
  and the register file toward the south (APB pins). Twelve 64-bit return
  buses enter it, three from each channel.
* All traffic between the logic block and the banks runs east to west along
  the channels, and over the macros on Metal5. Nothing crosses a macro row
  north to south, because Metal1 to Metal4 are blocked there.
* Pins: ``smp_*`` on the west edge at channel S, ``rpt_*`` on the east edge at
  channel S, the decoder streams on the north edge of the logic block, APB,
  clocks, resets and scan on its south edge.
* Placement is kept out of channel areas that hold no port logic.

Power grid
~~~~~~~~~~

Metal1 followpins, TopMetal1 straps north to south over the whole core (the
block's supply pins), and Metal5 straps over each macro row crossing the
macros' Metal4 supply pins. Rows join TopMetal1 through stacked vias.
TopMetal2 is left to the chip. The static drop limit is 3% a rail, 36 mV at
the typical corner.

Timing budgets
--------------

At the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns of setup
uncertainty.

* Clock: each bank port is one balanced sub-tree, with A_CLK tapped 0.5 to
  1 ns ahead of the port's registers. That adds to the read path and covers
  the SRAM's A_DIN hold (up to 1.05 ns at the slow corner) without delay
  cells. Insertion is under 3 ns and skew under 300 ps over the other ``clk``
  sinks.
* SRAM read: A_CLK to A_DOUT is 7.3 to 7.5 ns, 7.8 ns derated. With the early
  tap about 2 ns remain for setup, uncertainty, skew and a wire of under
  50 um to the capture register.
* Arbiter: clock to Q 0.5 ns, logic 3.0 ns, wire 1.5 ns, A_MEN setup
  0.55 ns with its slew under 0.2 ns, 5.55 ns in all and 5.8 ns derated. With
  0.3 ns of uncertainty and up to 1 ns of early A_CLK this is 7.1 ns. Of the
  2.9 ns left, 1.5 ns is kept for stepping B.
* Read-modify-write: the subtract sits in the channel, so the path from the
  capture register to the write data register is local.
* Ports: every input and output is registered at its edge, the samples and
  the report ready in edge logic in the channels.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every path exception in the two SDC files bounds a reset input or a crossing
between ``clk`` and ``pclk``. Each bound is a ``set_max_delay
-ignore_clock_latency`` paired with a ``set_false_path -hold`` on the same
paths. None lies inside one clock, so no multicycle or false path needs a
proof. There are no clock groups. Each mode also holds ``scan_en`` and
``test_mode`` by case analysis, which we list where it removes checks.

The table counts, in each mode, the timing endpoints that an exception's
paths reach on the final layout of run R08 (register data and reset pins,
clock gate enables, macro pins). The count is taken before any false path
applies, as sign-off counts it, and ``make exception-report``
(``scripts/exception_report.tcl``) repeats it on a new layout and fails if an
exception matches no endpoint. Before is the SDC that R08 was signed off
with, after is the narrowed one. Register names are folded over bit indices
and the synthesis suffix. A hold false path covers the same endpoints as the
bound above it, so it has no row of its own.

The same report on run R11's final layout (with the timing fraction) counts
the same endpoints for every exception but ``rst_n`` in shift mode, which
reaches 1,352 endpoints there (17 more reset pins, not broken down by unit):
678 excepted endpoints of 21,139 timed in func and 3,446 of 20,215 in shift.
On run R14's final layout (``make exception-report``) every exception covers
the same endpoints as on R11: 678 excepted of 21,271 timed in func and 3,446
of 20,347 in shift.

.. list-table::
   :header-rows: 1
   :widths: 6 24 8 36 26

   * - mode
     - exception, with its ``set_false_path -hold``
     - endpoints before / after
     - endpoints covered
     - reason
   * - func
     - ``set_max_delay 10`` from ``rst_n`` to ``u_core_reset.stage*/RESET_B``
     - 3 / 2
     - ``u_core_reset.stage1`` and ``stage2`` RESET_B. Before, also the
       bypass mux input that ``test_mode`` blocks, where no check is made.
     - ``rst_n`` asserts asynchronously and is released through the
       two-flop synchronizer, so one ``clk`` period bounds it.
   * - func
     - ``set_max_delay 20`` from ``presetn`` to ``u_apb_reset.stage*/RESET_B``
     - 3 / 2
     - ``u_apb_reset.stage1`` and ``stage2`` RESET_B. Before, also the
       blocked bypass mux input.
     - As for ``rst_n``, with one ``pclk`` period.
   * - func, shift
     - ``set_max_delay 10`` from the bridge's ``request``, ``request_write``,
       ``request_address`` and ``request_wdata`` registers to ``clk``.
       Before, from every ``pclk`` register.
     - 300 / 300 in each mode
     - ``u_regs/u_request_sync.stage1`` D. In ``u_regs``, the registers
       written or read through the held address and data: ``dbg_wdata``
       (64), ``response_rdata`` (32), ``pass_cycles_max`` (20), the seven
       event counters (112), ``cancel_cycles_max``, ``threshold``,
       ``est_deadline`` (16 each), ``dbg_addr`` (10), ``dbg_bank`` (4),
       ``response_error`` and seven flags, and the GATE of
       ``u_write_gate``.
     - The request crosses through a two-flop synchronizer, and the held
       data is stable from before the request until the acknowledge
       returns. One ``clk`` period keeps the data ahead of the synchronized
       request.
   * - func
     - ``set_max_delay 10`` from ``acknowledge``, ``response_rdata``,
       ``response_error`` and ``u_core_reset.stage2`` to ``pclk``. Before,
       from every ``clk`` register.
     - 35 / 35
     - ``u_bridge.u_acknowledge_sync.stage1`` D,
       ``u_bridge.u_core_reset_sync.stage1`` D, ``apb_prdata`` (32) and
       ``apb_pslverr`` D.
     - The acknowledge and the synchronized core reset cross through
       two-flop synchronizers, and the read data and error are held until
       the acknowledge is seen. Before, the core reset's crossing was covered
       without being named.
   * - shift
     - ``set_max_delay 50`` from ``rst_n`` to ``clk`` and ``pclk``. Before,
       to every endpoint.
     - 1,339 / 1,335
     - RESET_B of every register with a reset on ``clk`` (``u_regs`` 332,
       ``u_scheduler`` 292, ``u_banks`` 277, ``u_estimator`` 198,
       ``u_detector`` 159, ``u_canceller`` 64, ``u_core_reset`` 2, nine at
       the ports), the GATE of ``u_write_gate``, and
       ``u_core_reset_sync.stage1`` D on ``pclk``. Before, also four
       antenna diode inputs on the reset net.
     - ``test_mode`` bypasses the synchronizer, and the tester holds
       ``rst_n`` still while it shifts, so one shift period bounds it.
   * - shift
     - ``set_max_delay 50`` from ``presetn`` to ``pclk``
     - 37 / 37
     - RESET_B of ``u_apb_reset`` (2), ``apb_prdata`` (32), ``apb_pready``,
       ``apb_pslverr`` and ``request``.
     - As for ``rst_n``.
   * - shift
     - ``set_max_delay 10`` from ``acknowledge``, ``response_rdata`` and
       ``response_error`` to ``pclk``. Before, from every ``clk`` register.
     - 34 / 34
     - ``u_bridge.u_acknowledge_sync.stage1`` D, ``apb_prdata`` (32) and
       ``apb_pslverr`` D.
     - Chains never cross the clocks, so the functional bound is kept. The
       core reset reaches ``pclk`` from the pin in this mode.
   * - func
     - ``set_case_analysis 0`` on ``scan_en`` and on ``test_mode``
     - 0 / 0
     - None. The scan flops and clock gates of the kit check their scan
       inputs whatever the enable, so shift paths are timed in this mode too.
       Before, ``test_mode`` removed the four antenna diode inputs that the
       open ``rst_n`` bound reached.
     - Functional mode. Scan is off and the resets pass their
       synchronizers.
   * - shift
     - ``set_case_analysis 1`` on ``test_mode``
     - 2,291 / 2,291
     - Setup and hold at A_DIN, A_ADDR, A_MEN, A_WEN and A_REN of the twelve
       macros (924), since A_MEN is held low. Removal at 1,366 reset pins
       and hold at ``u_core_reset_sync.stage1`` D, since the pins replace
       the synchronized resets. The GATE of ``u_write_gate`` loses its path
       from the synchronized reset.
     - The resets bypass their synchronizers and the macros are disabled.
   * - shift
     - ``set_case_analysis 1`` on ``scan_en``
     - 0 / 0
     - None, as in func. Functional paths keep their checks at the shift
       period.
     - Every scan flop takes its scan input and every clock gate is open.

Summed over both modes and both halves of each pair, sign-off counts 4,090
excepted endpoints of 40,018 timed, against 4,102 of 40,024 before. The
twelve endpoints fewer are pins where no check was made. Their removal also
leaves six fewer timed endpoints.

Narrowing gave these results on R08's database with sign-off's parasitics:

* Every path between the clocks and from the reset pins is still bounded,
  and no hold path between the clocks is timed, in both modes at the slow
  and fast corners. No path is newly timed.
* Sign-off's slack, constrained, exceptions, sdc and crossings checks pass,
  with setup and hold slack equal to R08's at every mode and corner (worst
  setup 0.405 ns in func at slow, worst hold 0.065 ns in shift at fast).
* A new path between the clocks from any other register is now timed as a
  synchronous path and appears in the crossings check, rather than taking
  the bound unseen.

The ``[[crossing]]`` entries of the sign-off configuration name the same
resets, synchronizers and held registers as the SDC.

Stepping B
----------

Stepping B is a metal-only respin of the frozen design. It adds two changes
that the base revision ships without: canceller write-backs take priority over
detector reads while the replica FIFO is at least half full, and a sticky
status bit records a saturated subtraction. No cell is added or
moved. Each change is built from at most 30 spare cells, and the base layers
must compare equal to the base layout.

The frozen RTL stays in ``rtl/``. The changes are a patch,
``eco/stepping_b.patch``, which ``make stepb-rtl`` applies to a copy of
``rtl/`` and ``formal/`` under ``build/stepb/``. ``eco/stepping_b.json``
describes the patched copy, and ``signoff/basalt_rx_b.toml`` is its sign-off
configuration, with the same locked limits as the base and a ``[frozen]``
table against the base layout. ``make stepb-formal`` runs the arbiter's proof
on the copy.

Software cannot tell the two steppings apart from the block's registers: ID
reads 0x42520001 in both, and STATUS bit 4 reads 0 in the base whatever
happens. A driver that uses SATURATED must learn the stepping from the system.

Write-back priority
~~~~~~~~~~~~~~~~~~~

The arbiter holds one more register, ``replica_half``, which is high while the
replica FIFO holds four or more of its eight words. The canceller offers
``replica_half_next``, which is high when the count's next state
(``replica_count_next``) is four or more, and the arbiter loads it every cycle.
The register therefore equals ``replica_count[3] | replica_count[2]`` in every
cycle, without a cycle of lag, and the decision stays combinational from
registered state. The count register lies about 450 um from the decision
gates, which cost run R08B 0.725 ns of setup at the slow corner, so the flag
is registered beside the gates and the long route ends at its data input,
which has the whole cycle.

The priority covers canceller write-backs only, as the requirement states.
Canceller reads, estimator reads and debug reads keep the base's strict
alternation, and so do seeder and debug writes, which never run beside a
pass. For each residual bank::

    priority    = replica_half & writeback
    contended   = det_want & packet_want
    side_select = packet_want & (~det_want | turn | priority)
    turn_next   = contended ? ~(turn | priority) : turn

``turn`` is the bank's alternation bit (the packet side wins the next
contention), ``writeback`` the bank's pending canceller write-back (E3 until
granted), and the other names are those of the base arbiter.

* A contention that the priority decides goes to the write-back, which is
  first in the base's fixed order within the packet side.
* A contention in which no write-back is pending alternates as in the base,
  whatever ``replica_half`` is.
* The alternation bit follows every contention, including those that the
  priority decided. After a priority win the bit is 0 whatever it was before,
  so the detector wins the bank's next contention that the priority does not
  decide.
* A request that meets no contention leaves the bit as it is. Raw banks are
  arbitrated as in the base.

The read-modify-write bound is unchanged: the word is written at most six
cycles after its read request is first presented (E6). The priority only ever
decides a contention for the write-back, so the canceller still loses at most
one alternation on the read and one on the write. While ``replica_half`` is
high when the write-back is presented, the write is not lost: it is granted in
the cycle after the subtract, and the macro holds the new word one cycle
later.

Detector reads
~~~~~~~~~~~~~~

In the base a detector read waits at most one cycle. In stepping B it waits at
most two, given the requesters' own streams: the detector and the estimator
hold a request until it is granted, the estimator asks for the next word after
each grant and starts a new sweep only after at least three idle cycles, the
canceller steps one word a grant and starts a packet only when no write-back is
in flight, and seeding and the debug window are idle while a pass runs. A
detector read can lose one contention to the alternation and one to a
write-back under the priority, and after the priority win the alternation bit
gives it the bank.

A pass reads 135,168 words, and every cycle that a read waits adds a cycle to
the pass, and so to PASS_CYCLES and the testbench's ``FIGURE pass_cycles``.
The detector only waits in a cycle in which the packet side is granted the
bank it asks for. A packet makes at most 4,356 estimator reads, 4,097
canceller reads and 4,097 write-backs, 12,550 packet-side accesses in all, so
a pass grows by at most 12,550 cycles for each packet that is estimated or
cancelled while it runs. The same holds in the base, where alternation lets
the packet side win every second contention.

Step budget
~~~~~~~~~~~

For the window step we take the worst case, with every phase run one after
the other and every packet-side access of the step's 48 packets costing the
detector a cycle:

===============================================  ======================  =========
term                                             figure                  cycles
===============================================  ======================  =========
seeding of one half                              two words a cycle       2,048
four passes without waits                        4 x 135,182             540,728
detector waits for the packets' accesses         48 x 12,550             602,400
despread and cancel                              48 x 8,580              411,840
packet-side waits for the detector               48 x 66                 3,168
total                                                                    1,560,184
===============================================  ======================  =========

A packet's 8,580 cycles overlap at most 66 detector groups of 132 cycles, and
its streams lose at most one contention in each group. The total leaves
39,816 cycles (2.5%) of the 1,600,000 of a step. A failed attempt costs an
estimate without a cancellation, 4,474 cycles plus 4,356 detector waits, or
8,830 cycles. A step therefore has room for four failed attempts beside its
48 cancelled packets (35,320 cycles), and a fifth runs over. Despreading and
cancelling one packet (``FIGURE cancel_cycles``) can only gain from the
priority.

In practice the priority is rare. The FIFO count rises by one for each cycle in
which a canceller request waits, since the generator keeps making a word a
cycle, and falls only while generation pauses. The base gives 135,184 cycles
a pass and 8,580 a cancel on the testbench's workload run, where the count
never reaches four.

Saturation flag
~~~~~~~~~~~~~~~

STATUS bit 4 (offset 0x008) becomes SATURATED, a sticky flag in the ``clk``
domain that a write of 1 clears. In the base the bit reads 0 and ignores
writes. The interface specification gives the register and the outcome where
a set meets a clear or a read.

The base already holds the flag. Its register (``u_regs/saturation_flag``, an
``sg13g2_sdfrbpq_1`` reset by ``rst_n``), the bit-4 clear (a STATUS write with
``wdata[4]`` set), the hold term ``flag & ~clear`` and the flag's term in the
STATUS read mux are all in the frozen netlist. Only the set input is tied low.
Stepping B adds the set:

* Each channel registers its saturation detect (``saturated``), which is high
  in the cycle in which a read-modify-write's subtract clamps any of its four
  components. The register sits beside the subtractor, so that the route to
  the register file in the logic block has a whole cycle.
* The four registered detects are ORed, and the OR joins the hold term in
  front of the flag's data input. A set therefore takes precedence over a
  clear in the same cycle.
* For a read-modify-write whose read is granted in cycle g, the subtract
  clamps in cycle g + 2, the channel register is high in cycle g + 3, and the
  flag is 1 from cycle g + 4, whether or not the write waits.

Every new register must sit on an ungated leaf of ``clk``. On a gated leaf,
such as the bank ports' write registers or the register file's written
registers, a channel register would miss a clamp in a cycle in which its gate
is closed, and the flag would hold a stale set past a clear or miss a set that
comes without APB traffic. The spare flops are ``sg13g2_sdfrbp_1`` (scan, with
an asynchronous reset). Their clock pins are tied to ``clk`` before the tree is
built, so the tree puts them on its ungated leaves, and their reset pins are
tied high until the ECO connects them to the core reset. In the frozen
database all 134 spare flops and the flag register hang on ungated leaves, and
each channel's subtractor has a spare flop within 90 um.

The flag needs no new crossing. Like the other status bits it is a ``clk``
register, and APB reads and writes reach it through the bridge's four-phase
handshake, with address, write data and read data held and qualified. Set and
clear both act on ``clk``, so their order is decided within one clock, and a
read returns the flag as it was in the cycle of its core access.

Seeded words lie within -8,192 to 8,128, so a subtract can only saturate on a
word that earlier cancellations have moved, or with a replica component of
magnitude 24,576 or more.

Cost in spare cells
~~~~~~~~~~~~~~~~~~~

Each change is counted on the frozen database, the one that the ECO edits. A
spare ``a21o`` with both AND inputs on one net, or a ``mux2`` whose select and
``1`` input share one net, makes a two-input OR.

In the frozen netlist each alternation bit ``turn[b]`` drives exactly one
decision gate (an ``sg13g2_nand2b_1`` that forms ``turn | ~det_want``), one
update gate (an ``sg13g2_xnor2_1`` that toggles the bit on a contention) and
the scan input of the next flop in its chain. No copy of either gate exists.
The decision gate takes ``turn | priority`` from a spare ``a21o`` in place of
the bit. The update gate's other input is ``~contended``, so it cannot take
the same net: fed ``turn | priority``, it would set the bit on every
uncontended write-back while ``replica_half`` is high. It takes
``det_want ? (turn | priority) : turn`` from a spare ``mux2`` instead, which
equals ``turn | priority`` on a contention and ``turn`` otherwise. The scan
input stays on the bit. The respin script finds these gates again on the
database that it starts from. It offers ``turn | priority`` to every logic
gate that reads the bit, looking through buffers and hold delay cells, and
keeps it at a gate only where simulation shows fewer changed points. On R11's
database, where hold repair put delay cells on ``turn[5]`` and ``turn[6]``,
exactly the eight decision gates kept it (run R11B). A copy of a decision
gate made by repair would read the same ``a21o`` and need no cells of its own.

=====================  ===============================================  =================
change                 added logic                                      spare cells
=====================  ===============================================  =================
write-back priority    ``replica_half_next`` from the count's           21 gates,
                       next-state nets (5 on R11); the                  1 scan flop
                       ``replica_half`` register; for each bank,
                       ``turn | (replica_half & writeback)``, an
                       ``a21o`` into the decision gate (8), and the
                       update gate's input, a ``mux2`` on ``det_want``
                       (8)
saturation flag        one register per channel (4); an OR of the four  4 scan flops,
                       (3); an OR of that and the hold term into the    4 gates
                       flag's data input (1)
=====================  ===============================================  =================

On R11's database the flag's clear is formed inside one gate together with
the hold term, and no base net carries it alone, so the respin copies the
STATUS write decode as well and the flag takes 22 gates (run R11B). The
priority takes one more gate there for a turn bit's update cone, 22 in all.

Ten gate clusters lie within 0.3 mm of all eight decision gates, each with one
``a21o`` and one ``mux2``, so the priority fits there. If the flag's register,
clear and read term were missing from a rebuilt base, the flag would need a
fifth flop and about four more gates, 5 flops and 8 gates in all, still within
the limit. The respin script checks that they are there before it starts.

Decision path
~~~~~~~~~~~~~

The priority enters the one-cycle arbiter path at the decision gate's
``turn`` input. On the frozen database at the slow corner, with the clock tree
propagated, the ``turn`` flop reaches that input 0.39 ns after its clock
edge, while ``det_want`` reaches the other input about 1.72 ns after it. The
worst path through the decision gates has 0.70 ns of slack, and the worst
through their ``turn`` inputs 2.13 ns. The new input may therefore arrive up
to about 1.4 ns later than ``turn`` does today before it sets the path.

* ``replica_half`` starts at a spare flop among the eight ``a21o`` cells,
  which sit in gate clusters within 0.3 mm of the eight decision gates. The
  flop's data input takes the count's next state from spare gates beside the
  canceller, and the 450 um between them has the whole cycle.
* The ``writeback`` bits are flops beside the decision gates, so their arc
  through the ``a21o`` is short.
* Driven straight from the count register through a spare OR, the term
  missed by 0.725 ns on R08's layout (run R08B). From the flop, on R11's
  layout, the flop's output with nine loads takes 1.18 ns and the ``a21o``
  0.70 ns at the slow corner, and the path through the decision gate to the
  macros meets with 0.204 ns (run R11B). A spare ``buf_4`` beside the
  arbiter, which bases built after R11 carry, takes the eight loads off the
  flop.
* The ``mux2`` feeds only the update gate, whose path ends at the ``turn``
  flop and not at the macros.

The check is static timing at the slow corner, with extracted parasitics, on
the ECO database.

Layout ECO
~~~~~~~~~~

``make stepb`` builds stepping B from the base's final database. It
synthesizes the patched copy with the base's script and settings into
``build/stepb/flow``, and ``scripts/respin_patch.py`` derives the patch from
that netlist and the base layout's netlist:

* Both netlists are simulated with the same random stimulus on registers,
  ports and macro outputs, matched by register name. A register's next state,
  a macro input or an output port that differs is a changed point.
* Where a gate of the patched netlist reads a new term (a net that the base's
  changed logic never reads, such as ``saturation``, or the output of a new
  register such as ``replica_half``) and base nets only, the script looks for
  the base gate that computes the same function with one of its input pins
  ORed or ANDed with the term. Each candidate is checked on the gate's truth
  table, not only by simulation.
* Where such a gate equals one of its base inputs while the term is low, as
  ``turn | (replica_half & writeback)`` equals ``turn``, it stands in for that
  net at the readers that simulation shows it should reach (section Cost in
  spare cells).
* Points that still differ take the patched netlist's cone, down to nets that
  the base already has, and new registers take spare flops.
* The added logic is covered by spare cells only, and the script fails if a
  change needs more than 30 gates. A new register with more than four loads
  drives them through a spare ``sg13g2_buf_4``.

``flow/respin.tcl`` then takes the nearest free spares (summed distance to the
nets that each one joins), rewires them by odb, and reroutes only the touched
nets. It creates and moves no cell. A gate that reads a base net with less
than 0.5 ns of setup slack at the slow corner (read from the base's own
extraction) chooses its spare before the other gates, and that net's distance
counts up to ten times, so that the added branch and input load stay short on
a path that has no room for them. The router moves any regular wire that it
meets, so the touched nets are routed in a scratch session of the same script
that reads the patched DEF and turns every other net into special wiring,
which the router only avoids; their paths are encoded back onto the same
nets, and no other wire of the database is written. A held wire that crosses
a rewired pin leaves the new net no landing, so the signal nets that the
scratch route's violations name are released, and only they, and routed
again with the touched nets, up to three times; clock nets stay held. The
scratch route jumps layers on a net over the antenna rule, and a touched net
still over it takes a free spare diode at the pin. The script compares every
other wire with the base's and reports those that changed, which are the
released nets. A new register whose data input is a base
net sits beside that source. One whose data comes from added gates, such as
``replica_half``, sits beside its loads, and its gates beside their sources.
Where the base has no free ``buf_4`` (R11 predates them), the buffer is left
out and the register drives its loads itself. Once every item has a spare,
each gate is chosen again with all other points in place, until no gate
moves by more than a micron, and a net on two pins of one gate counts once.
A new register's data and reset pins, like a gate's inputs, take only a net
with room for one more load under the fanout limit of 8, a reset pin the
nearest branch of the reset tree that has it. Each new net's load is
estimated from its points' half perimeter (0.135 fF a micron, from R14B's
extraction) and its pins; over 70% of its driver's limit at slow, a free
spare ``buf_4`` beside the driver takes the net's loads, and where none is
near the log says so. ``flow/respin_timing.tcl``
reports both modes at the slow and fast corners on extracted parasitics, with
the worst path through each change's gates and the worst path from each new
register.

Two own checks judge what sign-off does not. ``make layer-compare`` compares
the two revisions' GDS files with KLayout, layer by layer through the cell
hierarchy (``scripts/layer_compare.py``): every layer that is not a metal or
via layer (Metal1 to Metal5, TopMetal1 and 2 and the cuts between them) must
give an empty XOR, the base must have shapes on Activ, GatPoly, pSD, NWell and
Cont (the kit's cells draw no nSD), and the metal and via layers that differ
are listed. Its self-test, ``make layer-compare-selftest``, writes small
layouts and requires a metal-only change to pass and a moved Activ box, a
missing base layer and a missing file to fail. ``make respin-gates`` reads
the respin's count of spare gates for each change and fails over 30. Both run
in ``make signoff``.

What was run
~~~~~~~~~~~~

``make stepb-formal`` runs four tasks on the patched copy of the arbiter's
proof. Each passes:

=============  ============  ==========================================================
task           engine        shows
=============  ============  ==========================================================
prove          abc pdr       the priority for write-backs only, the alternation bit
                             after a priority win, the six-cycle bound, no lost write
                             while the FIFO is half full, and the base's safety
                             properties
cover          smtbmc z3     a write-back won by the priority, a priority win with
                             the bit at 0 followed by a detector win, a canceller
                             read and an estimator read that lose to the detector
                             while the FIFO is half full, and a write at the bound's
                             last cycle
streams        abc pdr       a detector read waits at most two cycles
streams_cover  smtbmc z3     a detector read that waits two cycles
=============  ============  ==========================================================

Each of three changes to the patched arbiter makes the prove task fail: the
priority taken out, the priority given to the whole packet side, and the
update of the alternation bit made a plain toggle on each contention, which is
what the gate-level change would give with the update gate left on the bit.
The harness registers ``replica_half_next`` itself and its rules read that
copy, so the proof covers the rule with the registered flag. With the
decision taken from ``replica_half_next`` directly, a cycle early, the prove
task fails too.

``make stepb-test`` is a directed run of the priority on the patched copy. No
stimulus at the block's ports makes a write-back meet a detector read while
the FIFO is half full (see below), so the run takes the patched canceller and
sample banks alone, returns one decoded packet to the canceller (the first
packet of the case ``strong_single``, with its estimate), and lets the
testbench act as the detector:

* Below a target level it asks for the bank of the canceller's next read. The
  canceller loses that bank by alternation and waits, and each wait adds a
  word to the FIFO.
* At the target level it asks for the bank of the write-back that the next
  cycle presents (E3), so that the write-back and the detector read meet on
  one bank. Each level from 4 to 7 is held for 16 such contentions.
* Then, until the cancellation ends, it also takes one read in eight from
  the canceller, so that some priority wins find the bank's alternation bit
  on the packet side as well.

In every cycle the run checks that ``replica_half`` equals
``replica_count >= 4``, that every contention goes to the side that the rule
gives (the write-back while the FIFO holds four words or more, else the
side whose turn it is, with the bit left on the detector after a priority
win), and that every read-modify-write is written by E5, so the macro holds
the word by E6. On the patched copy it passes:

===============================================  =============================
figure                                           value
===============================================  =============================
priority contentions at 4, 5, 6 and 7 words      17, 16, 17 and 1,836
priority wins with the bit on the packet side    303
read-modify-writes, all written                  4,096
latest write                                     E4
cycles                                           4,466
===============================================  =============================

``make stepb`` has run on R08's final database (runs/R08B.rst). The layout
routes without a DRC violation, and ``signoff run signoff/basalt_rx_b.toml
--only frozen,equiv`` passes ``frozen`` (placement and base layers equal to
the base). ``equiv`` proves every register of the banks and the register
file against the patched synthesis, and fails only in the packet scheduler,
whose queue registers R08 names as it did before the synthesis change that
followed it. The write-back priority misses setup at the slow corner, on the
path from the replica FIFO count through the added gates to the canceller,
so stepping B is not signed off.

With the flag registered, ``make stepb`` has run on R11's final database
(runs/R11B.rst). The priority takes 22 spare gates and one spare flop, and
the saturation flag 22 gates and 4 flops. R11 has no spare ``buf_4``, so the
half-full flag's flop drives its eight ``a21o`` loads itself. The priority path meets setup with
0.204 ns at the slow corner and 6.236 ns at the fast corner, and the layout
routes without a DRC violation. ``signoff run signoff/basalt_rx_b.toml --only
frozen,equiv`` passes ``frozen`` and proves every register of the banks and
the register file, and fails only on the estimator, whose RTL in R11 is older
than main's. The detailed router, however, rewired the ``clk_regs`` clock
trunk and 516 other nets that the respin left alone. Hold now fails at both
corners (-0.320 ns at slow and -0.226 ns at fast, where R11 has +0.109 and
+0.007 ns), and setup at slow misses by 0.326 ns on a grant path that does
not pass the added gates, so stepping B is still not signed off. With the
touched nets routed apart and every other wire held (R11B-H in
runs/R11B.rst), no other wire changed and hold returned to R11's figures
(+0.007 ns at fast, no failing endpoint). That route leaves 24 Metal2
violations at the rewired pins, and setup at slow misses by 0.601 ns, with
the priority path at -0.246 ns.

On R14's final database (runs/R14.rst, R14B) the respin's route was clean and
the priority path met setup with 0.508 ns at slow, but sign-off failed on a
short that the antenna round's diode left with its cluster's tie net, a
spare ``a21o_1`` driving 318.1 fF against 300 fF, four reset buffers at 9
loads, and 20 canceller registers that equiv left undecided against the
canceller's resynthesis. With the rules above, the tie net rerouted with the
repaired net, and equiv's netlist taking the canceller from the base's
synthesis plus the cone of its new output (``scripts/stepb_synth_graft.py``),
``make stepb`` on the same database gives ``SIGNOFF PASS basalt_rx-b`` (run
R16B, runs/R16B.rst): setup +0.210 ns at slow and hold +0.081 ns at fast in
both modes, the largest spare load 282.9 fF, the priority path +0.498 ns at
slow on the flow's extraction.

One ``make signoff`` from a clean checkout at 4069fe3 (run R17,
runs/R17.rst) built the base and then stepping B from it, each to the
database of R14 and R16B to the last bit, and stepping B's sign-off there
gave ``SIGNOFF PASS basalt_rx-b`` with R16B's figures.

On the RTL of f5fb247 (section RTL freeze), stepping B's patch applies
unchanged. In run R18 its respin on R18's base took 22 gates and 1 flop and
23 gates and 4 flops and routed clean; the sign-off of both revisions
failed on the base's two layout faults, which the ECO now answers, and run
R19 repeats the respin on the answered base (runs/R18.rst, runs/R19.rst).
In run R20, one ``make signoff`` from a clean checkout at 9cf6799, the
respin on R20's base took the same gates and gave ``SIGNOFF PASS
basalt_rx-b``, with the base's ``SIGNOFF PASS basalt_rx`` in the same run
(runs/R20.rst).

The testbench is shared by both revisions. ``eco/stepping_b.json`` adds
``+stepping=b`` to every run, which selects the expectations of stepping B.
We keep one bench rather than a patched copy because the base must see the
same stimulus: there the saturating subtracts run too, and bit 4 must still
read 0. Two directed tests follow the main test of a run:

* ``+contention=preamble_overlap +throttle=17`` (after ``single``). The
  decoder stand-in takes one soft word in 17 cycles, so the estimator stops
  and restarts beside each cancellation of pass 0 and pushes the detector
  onto the canceller's banks. Both revisions are held to the pass bound of
  12,550 cycles a packet and to a cancellation for every packet. The priority
  covers write-backs only and canceller reads keep alternating, so stepping B
  has no tighter bound than the base on the time from a return to its report.
  The run prints those times.
* ``+saturation=saturation`` (after ``registers``). Four bursts are estimated
  with their returns held, and the returns then go back one at a time. The
  fourth cancellation clamps three target words (Test cases, section Cases).
  STATUS is read after each report, the flag is written with 0,
  presetn alone is applied in the middle of the clamping cancellation and
  rst_n alone in a second round, each followed by an access in its first
  ``pclk`` cycle, and a write of 1 clears it. The clamped words are read back
  through the debug window.

The workload run of stepping B must also give the figures above exactly, and
the workload run prints the worst step from them (``FIGURE step_cycles``) and
holds it to the 1,600,000 cycles of a step.

=====================================  ==================  ==================
run                                    base                stepping B
=====================================  ==================  ==================
workload: pass, cancel                 135,184 and 8,580   135,184 and 8,580
workload: worst step                   1,554,976           1,554,976
contention: pass, cancel               135,390 and 8,985   135,390 and 8,985
contention: return to report           4,147 to 4,329      4,147 to 4,329
saturation: SATURATED after each of    0, 0, 0, 0          0, 0, 0, 1
the four returns
bench (12 runs)                        pass                pass
=====================================  ==================  ==================

With the flag registered (run R11B's patch), ``signoff run
signoff/basalt_rx_b.toml --only design,bench`` passes 16 of 16 items and gives
the same workload figures: 135,184, 8,580 and 1,554,976 cycles.

The contention run gives the same figures on both revisions, because the
priority never decides a contention there. Scratch copies of both revisions
with counters in the arbiter, which are not kept, showed the replica FIFO at
four words or more for 2,892 cycles and 173 canceller waits. While the FIFO
was half full, 170 canceller reads met a detector read on one bank and lost
it by alternation, each right after an estimator read had won that bank. No
write-back met a detector read while the FIFO was half full. The longest
detector wait was one cycle. The same counters over the twelve bench runs,
and over the contention run with throttles of 2 to 40 and with ten other
cases, found no such contention either, and equal figures at the ports on
both revisions.

This follows from the streams. Detector, estimator and canceller each step
one bank a grant, and a write-back follows its read by three cycles on the
read's bank. The canceller waits only when its read meets the detector on
one bank, which leaves it one bank behind the detector, and a write-back
meets the detector only while the canceller runs three banks ahead of it.
In this run the throttled estimate keeps the canceller at most one bank
behind the detector. Even where a write-back does meet the detector with the
FIFO half full, the base also costs the detector one cycle, at one of the
next eight write-backs while the canceller keeps reading, and the write that
waits is granted in the next cycle, long before the canceller returns to its
bank. Only the alternation bits differ afterwards. We found no stimulus in
which the priority changes a figure at the ports, so the bench cannot tell
the revisions apart by it, and the arbiter's proof covers the priority.

The 174 cycles that the slowest cancellation loses in both revisions are
more than the one contention for each detector group that the step budget
allows a packet's streams, about 33 for a cancellation of that length.

Mutants of the patched copy (``--only mutants``, default draw) pass both
bars: 29 of 30 caught over all modules and 19 of 20 in control logic. Both
survivors lie in the estimator, which stepping B does not touch. One widens
the IDLE decode of ``coarse_go``, which only an ``est_start`` during an
estimate would show, and the scheduler never dispatches then. The other moves
the chip at which data reads pause for a full soft buffer by two, which
changes when reads pause but no value at the ports. A second draw
(``--seed 2``) catches 23 of 30 over all modules, under the bar of 26, and 16
of 20 in control logic. Its one mutant in the changed logic (bit 2 of the FIFO
count inverted in ``replica_half``) is caught by the workload's figures, and
its eleven survivors lie in the scheduler, the detector, the estimator and the
SRAM wrapper's test-mode gate, which the base shares. These draws were made
on the earlier patch, in which ``replica_half`` was an OR at the top level,
and have not been repeated on the registered flag. The default draw put no mutant in the changed logic, so we
also changed it by hand on a scratch copy. The saturation rows were run with
the bench's two directed tests on the earlier patch, and so were the
priority rows, which survived there. The priority rows were run again with
``make stepb-test`` on the registered flag, but not with the bench, and the
last row is new with it:

=====================================================  =========================================
change                                                 result
=====================================================  =========================================
priority taken out of the side decision                survives the bench, caught by
                                                       ``make stepb-test`` (cycle 62, bank 4)
half full taken as eight words instead of four         survives the bench, caught by
                                                       ``make stepb-test`` (cycle 60, the flag,
                                                       and cycle 62, bank 4 to the detector)
SATURATED set by every canceller subtract              caught
saturation detect held at 0                            caught
write of 1 to bit 4 ignored                            caught
write of 1 wins over a set in the same cycle           survives
alternation bit held while the priority decides        survives the bench, caught by
                                                       ``make stepb-test`` (cycle 322, bank 0)
                                                       and by the prove task
half-full flag loaded from the count, a cycle late     caught by ``make stepb-test`` (cycle 60,
                                                       the flag); bench not run
=====================================================  =========================================

The changes to the priority survive the bench because the priority never
decides a contention there (see above), so the write-back priority is not
covered from the ports. ``make stepb-test`` covers it on the patched copy,
and the prove task of ``make stepb-formal`` holds it with four assertions: a
contention between a pending write-back and a detector read while
``replica_half`` is high goes to the packet side and writes, no pending
write-back waits while ``replica_half`` is high, the detector wins the bank's
next contention that the priority does not decide after a priority win, and
every other contention alternates. With the priority taken out, the prove
task fails at the first two. Half full taken as eight words lies in the
canceller, outside the proof, and only ``make stepb-test`` catches it.

Not covered from the ports either: the cycle in which a set meets a write
of 1. The bridge's synchronizers place an access only to within a ``clk``
cycle, and only the last set before a clear decides what a later read
returns, so no port sequence tells a set that won from one that was lost. The detector's
wait is seen only as the whole pass's length, and the six-cycle bound only
through the arbiter's own assertion, which every run checks, and through
``make stepb-test``. The alternation after a priority win changes the timing
of single reads only, and is left to the arbiter's proof and
``make stepb-test``. Gate-level simulation and coverage of the patched copy
have not been run.

Not run yet: a directed run for the saturation flag (a saturation on a
packet's last read-modify-write, then idle, a clear, and a read of 0),
gate-level simulation and coverage of the patched copy, mutants on the
registered flag, and on R11B's layout the clock-leaf and load counts and the
rest of ``signoff run``.

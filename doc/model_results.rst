Basalt-RX model results
=======================

The reference model in ``model/`` follows the pseudocode of the specification
to the bit. We ran it on single packets, on overlapping packets and on noise
alone to check the detector threshold, the two phase loops, the fine frequency
estimate and the cycle budget. Every table below was printed by::

    python3 model/studies.py

which takes about 40 seconds on one core. ``--study N`` runs one study and
``--seeds N`` changes the number of trials a point. The signal-to-noise ratio
(SNR) is the packet's power over the noise power, both a sample. Each packet
starts at a random sample of the older half and has a random carrier phase.
The detector and estimator results use the specification's arithmetic
unchanged, and the rows marked as changes use the model's study options.

Detection threshold
-------------------

One packet at a random Doppler within 50 kHz in noise of sigma 6, 100 trials a
row. A false candidate is one more than two samples from the packet start. The
figure in brackets counts the false candidates that lie 128 to 256 samples
ahead of the start. The table was made with the default ``--thresholds`` and,
for the values quoted in the text, with ``--thresholds 0x0800 0x0C00 0x1000``.

==========  ============  ============  ============  ============  ============  ============
SNR dB      false 0x0500  false 0x0A00  false 0x1400  found 0x0500  found 0x0A00  found 0x1400
==========  ============  ============  ============  ============  ============  ============
noise only  0.33 (0.00)   0.00 (0.00)   0.00 (0.00)
-10         0.28 (0.01)   0.00 (0.00)   0.00 (0.00)   0%            0%            0%
-5          0.28 (0.00)   0.00 (0.00)   0.00 (0.00)   41%           0%            0%
+0          0.29 (0.00)   0.00 (0.00)   0.00 (0.00)   100%          99%           14%
+5          0.51 (0.17)   0.00 (0.00)   0.00 (0.00)   100%          100%          100%
+10         1.67 (1.33)   0.00 (0.00)   0.00 (0.00)   100%          100%          100%
+15         3.36 (3.04)   0.00 (0.00)   0.00 (0.00)   100%          100%          100%
+20         4.49 (4.20)   0.24 (0.24)   0.01 (0.01)   100%          100%          100%
==========  ============  ============  ============  ============  ============  ============

The scaling of the threshold with the square of the group energy works: a
strong packet no longer lifts its own off-peak correlation over the threshold.
What remains at high SNR is the packet's leading edge. About 250 samples ahead
of the start, a lane's window holds only the first two or three chips, and the
group energy counts little more than those samples, so ``|C| / E`` can reach
0.3 there. At 0x0A00 one packet in four at +20 dB gives such a candidate. It
costs an estimator run and up to two retries, and it never decodes.

We recommend keeping 0x0A00 as the default. It is the lowest of the values
tried that gives no false candidate on noise alone and finds 99% of packets at
0 dB. 0x0800 gains sensitivity only below 0 dB and gives leading-edge
candidates from +15 dB (0.19 a pass). 0x0C00 removes them up to +15 dB but
finds 97% at 0 dB, and 0x1000 finds 55%.

The truncation ``Ct = C >>> 8`` rounds toward minus infinity, so any negative
correlation gives a magnitude of at least 1, while ``Th`` truncates to 0 when
``THRESHOLD * Et^2 < 65536``. Groups with little energy then pass on noise. On
noise alone at the default threshold (40 trials a row):

===========  ===========  =======================  ======================  =====================
noise sigma  steady pass  first pass after enable  steady, Ct toward zero  first, Ct toward zero
===========  ===========  =======================  ======================  =====================
1            2310.53      69.17                    0.00                    0.00
2            151.25       60.60                    0.00                    0.00
3            0.05         26.07                    0.00                    0.03
4            0.00         14.03                    0.00                    0.35
8            0.00         4.78                     0.00                    1.15
===========  ===========  =======================  ======================  =====================

The first pass after an enable searches the cleared half, and its last groups
read only the first samples of the new half. If it runs to its end, it fills
the queue with false candidates at any noise level. A front end with noise
under 3 LSB rms floods every pass. Truncating ``Ct`` toward zero removes the
steady case. The first pass after an enable can find nothing real, so we
propose that it is not run.

Cancellation depth
------------------

The depth is the ratio of the packet's energy in the window before and after
its cancellation, over the packet's span. The packet's energy is taken as the
difference between the seeded window and the same noise seeded alone. Twelve
noise seeds a column; the figure in brackets is the worst seed. The last row
but one cancels with the true start, frequency, phase and amplitude, which shows
the floor of the arithmetic and of the 8-bit rounding.

Amplitude 30, noise sigma 4, SNR 14.5 dB:

===========================================  ===========  ===========  ===========
canceller loop                               -50 kHz      +0 kHz       +50 kHz
===========================================  ===========  ===========  ===========
specification                                30.3 (28.5)  30.3 (28.5)  30.2 (27.9)
no loop                                      8.1 (-0.5)   6.9 (-1.9)   12.8 (1.1)
phase only                                   29.5 (28.1)  29.5 (27.2)  29.9 (27.1)
half                                         30.3 (27.6)  30.1 (22.7)  30.7 (28.4)
double (the estimator's)                     28.1 (27.0)  28.1 (27.4)  27.9 (26.5)
specification, from the estimator's final W  30.4 (28.8)  30.6 (28.8)  30.2 (28.0)
double, from the estimator's final W         28.1 (27.0)  28.2 (27.4)  27.8 (26.0)
known parameters, no loop                    33.7 (33.0)  33.4 (31.7)  33.7 (33.0)
estimator hard errors                        0.0          0.0          0.0
===========================================  ===========  ===========  ===========

Amplitude 12, noise sigma 4, SNR 6.5 dB:

===========================================  ===========  ===========  ===========
canceller loop                               -50 kHz      +0 kHz       +50 kHz
===========================================  ===========  ===========  ===========
specification                                22.8 (14.7)  20.4 (9.2)   24.0 (21.0)
no loop                                      0.6 (-3.8)   0.0 (-3.7)   5.1 (-3.5)
phase only                                   15.1 (-1.8)  11.9 (-3.2)  21.0 (5.5)
half                                         16.3 (-0.3)  13.0 (-2.7)  21.7 (8.6)
double (the estimator's)                     23.8 (22.3)  23.1 (21.1)  23.4 (21.9)
specification, from the estimator's final W  24.9 (23.1)  24.7 (23.3)  24.4 (22.7)
double, from the estimator's final W         23.9 (22.6)  23.7 (22.6)  23.5 (22.0)
known parameters, no loop                    26.5 (26.3)  26.4 (24.7)  26.4 (26.3)
estimator hard errors                        0.0          0.0          0.0
===========================================  ===========  ===========  ===========

Without a loop the replica drifts off the packet and adds as much as it
removes, so the data-aided loop is needed. The specification's steps (2^15 and
2^4 a block) are best at 14.5 dB, within 3.5 dB of the floor at all three
Doppler values. At 6.5 dB they are too slow for the preamble's frequency error,
and one seed in twelve keeps only 9 dB. The canceller then starts from the
preamble frequency ``f``, although the estimator's own loop has already found
a better one over the data. Starting the canceller's NCO from the estimator's
final ``W`` with the specified steps gives the best depth at both levels (24.4
to 24.9 dB, worst 22.7 dB, at 6.5 dB). We propose that change. Doubling the
canceller's steps instead gives 23.1 to 23.8 dB at 6.5 dB and loses 2 dB at
14.5 dB.

Estimator loop
--------------

Attempts that fail the decoder stand-in (more than 12 of 248 hard decisions
wrong), 40 seeds at each of -50, 0 and +50 kHz, noise sigma 4. The timing
columns count attempts whose ``ts`` is not the packet start.

================================================  ================  ============  ================  ============
estimator                                         failed at 3.0 dB  timing wrong  failed at 0.5 dB  timing wrong
================================================  ================  ============  ================  ============
as specified                                      8 of 120          10            19 of 120         27
no loop                                           94 of 120         10            102 of 120        27
loop steps 2^17 and 2^7                           6 of 120          10            9 of 120          27
frequency before timing                           12 of 120         0             23 of 120         0
frequency before timing, loop steps 2^17 and 2^7  0 of 120          0             6 of 120          0
================================================  ================  ============  ================  ============

The decision-directed loop is needed, and with it the specified estimator fails
7% of attempts at 3 dB, where the despread symbols still have an SNR of 18 dB.
Two faults add up:

* Sweep 1 chooses the timing phase from a coherent sum over the whole preamble
  at the coarse frequency. That sum has its first null 2 kHz from the carrier,
  and the coarse error is 1.4 kHz rms at 3 dB, so the choice is often made on
  noise.
* The sixteen-chip fine estimate leaves 84 Hz rms at 3 dB, and the attempts
  that fail with the right timing have 140 to 250 Hz, which turns the phase by
  3 to 6 degrees a symbol. The loop's phase step is 1.4 degrees and its
  frequency step 0.98 Hz a symbol, so it cannot pull such an error in before
  the decisions go wrong.

Running sweep 2 (fine frequency) before sweep 1 (timing, now at the fine
frequency) fixes the timing, and loop steps of 2^17 and 2^7 fix the pull-in.
Together they remove every failure at 3 dB. The sweeps read the same words in
the same number of cycles.

Frequency under interference
----------------------------

Three packets of amplitude 40 with random Doppler within 50 kHz, starting at
random points of the first 4,400 samples and at least 300 samples apart, no
noise, 100 trials (300 packets). Each packet is estimated from the detector
peak at its start on the window that holds all three.

===============================================  =====================  ============  ===============================
estimator                                        off by 16 kHz or more  timing wrong  rms error apart from slips (Hz)
===============================================  =====================  ============  ===============================
as specified                                     8 (2.7%)               64 (21%)      1221
sixteen-chip step only                           7 (2.3%)               64 (21%)      1221
as specified, frequency before timing            1 (0.3%)               1 (0%)        448
sixteen-chip step only, frequency before timing  6 (2.0%)               4 (1%)        448
===============================================  =====================  ============  ===============================

The coarse error over the 300 packets was 3,046 Hz rms and 16,621 Hz at most,
and over 8 kHz for 9 packets. As specified, the four-chip step makes no
difference, because the slips come from a wrong timing choice and not from the
unwrap. Once the timing is chosen at the fine frequency, the four-chip step
cuts the slips from 2.0% to 0.3%. Under this interference the specified order
picks the wrong timing phase for one packet in five. A replica one sample
late removes nothing (section Fractional timing), so such a packet stays in the
window even when it decodes.

Fractional timing
-----------------

One packet of amplitude 30, 24 seeds a column, delayed by a part of a sample
with rectangular chips, each sample the mean of the waveform over its interval.
The last column cancels an undelayed packet with the replica one sample late,
as after a wrong timing choice.

===========  ========  ===========  ==========  ==============  =====================
noise sigma  0 sample  0.25 sample  0.5 sample  uniform 0 to 1  replica 1 sample late
===========  ========  ===========  ==========  ==============  =====================
0            32.5      12.4         6.0         14.5            0.1
4            29.8      12.3         6.0         14.3            0.1
===========  ========  ===========  ==========  ==============  =====================

A replica timed to the nearest sample misses the straddling sample of every
chip transition. The loss goes as the square of the timing error, about 12 dB
of depth at a quarter sample and 6 dB at half a sample, independent of noise.
Packets of random timing average 14 dB. This limit holds for any front end
that does not align each packet to the sample grid, and it matters more to the
cancellation than the loop gains.

Cycle counts
------------

The pass length is ``ceil(8192 / LANES) * (LANES/2 + 128)`` plus the readout
of the last group, ``LANES/2 + 2``. A step holds four passes and 48 packets.

=====  ======  =============  ===========  ==============  =====================  =======
LANES  groups  reads a group  pass cycles  against 65,500  4 passes + 48 packets  of 1.6M
=====  ======  =============  ===========  ==============  =====================  =======
8      1024    132            135,174      +106%           949,416                59%
12     683     134            91,530       +40%            774,840                48%
16     512     136            69,642       +6%             687,288                43%
20     410     138            56,592       -14%            635,088                40%
24     342     140            47,894       -27%            600,296                38%
28     293     142            41,622       -36%            575,208                36%
32     256     144            36,882       -44%            556,248                35%
=====  ======  =============  ===========  ==============  =====================  =======

======================================  ======
stage                                   cycles
======================================  ======
three preamble sweeps (130 reads each)  390
four CORDIC operations                  60
data despread (3,968 chips)             3968
estimator total                         4418
cancellation (4,097 words at most)      4097
despread and cancel                     8515
margin against 9,000                    5.4%
======================================  ======

These counts have no stalls, pipeline fill or bank contention, which the
specification puts at about 45 cycles a packet (8,560). At 32 lanes the pass is
36,864 + 18 cycles.

What was not run
----------------

* The studies use single packets except for the frequency study. The
  multi-packet behaviour of the scheduler is covered only by the test cases.
* The scheduler's timing in the model is approximate (Reference model, section
  Scheduler timing), so the studies say nothing about cycle-level ordering.
* Sample counts are small (12 to 100 trials a point), so figures under about
  5% are rough.

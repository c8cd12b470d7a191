Basalt-RX design review
=======================

The plan was reviewed before the RTL by working concrete cases through it.
Each row gives the failing case, its severity, the fix, and the test or run
that covers it. Rows 1 to 16 are from the first review of the plan; rows 17 to
21 from a second review; rows 22 to 31 from the review of the stepping B plan.
Rows 32 to 37 are from the review of the timing fraction, which came after
the RTL freeze, and rows 38 and 39 from the review of the registered half-full
flag of stepping B. Row 40 is from the sign-off report of run R17. A test named here is a run of the top-level
testbench (``+test=NAME``); a study is in the reference model
(``model/studies.py``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A weak packet under a strong one fails on its first attempt, and its
       later clean peak was dropped as already reported, so cancellation never
       helped it.
     - serious
     - Failed packets enter an eight-entry retry table and are dispatched
       again once any packet has been cancelled, up to three attempts, with a
       report for each attempt.
     - bench ``collision``
   * - 2
     - The threshold scaled with the square of the window energy while
       ``|C|^2`` grows with the fourth power of amplitude, so one strong packet
       raised false candidates at many offsets.
     - serious
     - The test compares ``|C|^2`` with a factor times the square of the
       energy of the group's own samples.
     - model study 1; bench ``single`` (CANDIDATES is 1 after the pass)
   * - 3
     - A preamble-only frequency estimate loses coherence over the 16 ms
       packet, so soft symbols and the replica lose their sign.
     - serious
     - Decision-directed loop in the estimator, data-aided loop in the
       canceller, fine frequency from eight 16-chip segments.
     - model study 2; bench ``decode`` with ``doppler_pos`` and
       ``doppler_neg`` (exact soft symbols at +50 and -50 kHz)
   * - 4
     - At a step, a decoder that holds a return and keeps ``soft_ready`` low
       deadlocks with the estimator, the canceller and the step.
     - serious
     - The canceller keeps taking returns during the drain, the estimator
       pads its packet with zeros after EST_DEADLINE, and seeding waits only
       for the estimator's bank reads and the canceller's write-backs, never
       for soft symbols. A kept return holds its buffer until its
       cancellation ends, so with three returns held and both buffers full the
       third is taken after the seeding and one cancellation.
     - bench ``step`` (soft_ready withheld until the return is taken, across
       a step), its directed run ``step_returns`` (three returns held, the
       fourth frame stopped at its second word) and ``decode`` with
       ``step_drain``
   * - 5
     - A core reset alone mid-packet leaves the decoder holding half a frame,
       and a stale return can be subtracted at a new packet's position.
     - serious
     - The decoder streams are in the core reset domain, headers carry a
       4-bit tag, and an unmatched return is discarded with a sticky
       protocol-error bit.
     - bench ``core_reset`` (rst_n mid-frame, stale return discarded)
   * - 6
     - Despreading reads one word a chip, about 4,100 reads, not 2,100.
     - moderate
     - Both streams run at one word a cycle; the budget is corrected.
     - bench ``workload`` (``cancel_cycles``)
   * - 7
     - One magnitude unit reading the lanes after each group adds 7 cycles a
       group.
     - moderate
     - Two magnitude units read two lanes a cycle during the next group's
       fill.
     - bench ``workload`` (``pass_cycles``)
   * - 8
     - After reset the other residual half holds stale or random words, which
       exceed the threshold.
     - moderate
     - The first seeding after reset, and after every enable, clears the other
       half; MEN is held low in test mode.
     - bench ``core_reset`` (no candidate over a stale preamble) and
       ``disable``
   * - 9
     - Single flop-and-gate spare clusters need 3.2 to 3.8% of cell area to
       meet the 100 um rule.
     - moderate
     - Gate clusters on a 100 um grid, sparser flop clusters near the
       arbiter, canceller and register file.
     - spare-cell script after the last buffer: 2.05% of cell area, farthest
       cell 99.4 um from a cluster (run R08); 2.66%, farthest cell 99.8 um,
       with two clusters that the ECO's second round added (run R14)
   * - 10
     - A_CLK cannot share a leaf with 64 registers under the kit's fanout
       limit of 8.
     - moderate
     - Each bank port is one balanced sub-tree with A_CLK tapped 0.5 to 1 ns
       ahead.
     - sign-off timing and the clock report on the final layout (run R08):
       leads 0.585 to 0.798 ns, all inside the window; skew 0.690 ns at slow,
       over budget. Run R12, the ECO's extraction: leads 0.501 to 0.737 ns,
       but u_raw3 -0.078 ns from a tap raise that moved the wrong cell; skew
       0.319 ns at slow. Run R14, own clock report: the fixed tap raise puts
       u_raw3 at 0.740 ns, u_res6 0.428 and u_res0 0.490 ns miss the window,
       the other ten 0.540 to 0.850 ns; skew 0.362 ns at slow (listed miss)
   * - 11
     - A read-modify-write through the logic block is a 3.2 to 6.6 mm round
       trip.
     - moderate
     - Subtract and saturate in each channel; the replica is broadcast along
       the channels.
     - channel subtract paths by name: +3.107 ns after the ECO, extracted
       (run R11; +3.215 ns on R08)
   * - 12
     - A_DIN hold at the slow corner needs about 800 delay cells with
       registers on the macro's own leaf.
     - moderate
     - The early A_CLK tap covers it.
     - sign-off hold on R11: met at every corner and mode; 860 hold buffers
       at the tree and 4 in the ECO, no delay-cell block at the macros (R08:
       799 and 1,361). Run R12: sign-off hold met; 1,637 hold buffers at the
       tree, of which the ECO took 70 off setup paths with over 0.5 ns of hold
       slack, and 440 more in its two rounds
   * - 13
     - The arbiter budget left little margin once summed.
     - moderate
     - Full budget with MEN slew capped, 1.5 ns kept for stepping B.
     - arbiter paths by name: +0.244 ns after the ECO, extracted, the worst
       from ``test_mode`` to a macro's A_MEN (run R11; +2.056 ns on R08)
   * - 14
     - A per-block pre-mux would join channels N and S through the raw row.
     - moderate
     - Each channel has its own return buses.
     - floorplan check (passes in CI); global routes of R07 and R08 have no
       overflow once no net crosses a macro row (run R06)
   * - 15
     - Stepping B needs ungated spare flops, kept select nets and antenna
       diodes.
     - moderate
     - Flop spares on ungated leaves, kept ``side_select`` nets, diodes in
       gate clusters.
     - stepping-B ECO run on R14's final database: 23 spare gates and 1
       spare flop for the priority, 23 gates and 4 flops for the flag; its
       sign-off fails on a short at a spare diode, a spare's load, four
       buffers' fanout and equivalence (run R14). Run R16B, with the
       respin's fanout rule on reset and data pins, its refined spare choice,
       the diode's tie net rerouted and equiv's netlist keeping the base's
       canceller: SIGNOFF PASS for stepping B, the largest spare load
       282.9 fF against 300 fF
   * - 16
     - Smaller points: a 12-bit LFSR repeats, LANES not dividing 8,192, no
       debug path to the raw banks, a 16-word replica FIFO, the short pclk
       chain, report bursts at a step, code Doppler below 2 GHz.
     - minor
     - 13-bit LFSR, last group masked, raw-arbiter debug requester, eight-word
       FIFO, unbalanced chain 7 accepted, one report per attempt, carrier
       assumption in the integration notes.
     - bench ``registers``; floorplan check
   * - 17
     - The canceller and the estimator read two banks of one channel in one
       cycle, and both words need the channel's one packet-side bus.
     - serious
     - A third 64-bit return bus per channel carries canceller reads; twelve
       buses enter the logic block.
     - bench ``workload`` (exact residual words and soft symbols while the
       estimator and canceller run side by side); banks unit bench
   * - 18
     - A packet still queued when the next pass finds it again gets a second
       entry and is cancelled twice; a retry entry is duplicated the same way.
     - serious
     - New candidates are compared with the queue and the retry table as well
       as the slots; a retry match updates the entry and keeps its attempts.
     - bench ``collision``, with and without ``+early_release``
   * - 19
     - With three overlapping packets the coarse frequency error exceeds the
       8 kHz range of the sixteen-chip step for about 12% of packets.
     - serious
     - Sweep 2 also forms four-chip segments (32 kHz range) and unwraps the
       sixteen-chip step against them.
     - model study 3; bench ``decode`` with ``preamble_overlap`` (a first
       estimate that needs the unwrap)
   * - 20
     - The chip pulse was not stated, so a band-limited transmitter would
       leave most of each packet after cancellation.
     - moderate
     - The rectangular two-sample pulse is an integration requirement. The
       estimator measures the timing to a sixteenth of a sample, and the
       replica gives each straddling sample the mean of its two chips.
     - model study 5; bench ``decode`` with ``fractional_timing`` (reports,
       soft symbols and every listed residual word, straddling samples of
       both signs of ``n`` at even and odd ``ts``)
   * - 21
     - Disabling and re-enabling the receiver left stale samples and slots.
     - moderate
     - Disable drains every slot before the receiver reports idle and the
       debug window opens; every enable restarts the raw half and clears the
       other residual half.
     - bench ``disable`` (drain, IDLE, restart with a cleared half)
   * - 22
     - A new flop on a gated clock leaf (the bank ports' write registers, the
       register file's written registers) misses a clamp while its gate is
       closed. The flag can then read 1 after a clear, or miss a set that
       comes with no APB traffic.
     - serious
     - Every new flop sits on an ungated leaf of ``clk``. The spare flops are
       tied to ``clk`` before the tree is built, and all 134 of them and the
       flag register hang on ungated leaves in the frozen database. The respin
       script checks the clock net of each flop that it uses.
     - frozen database (no spare flop behind a clock gate); the ECO's
       clock-leaf check and a directed bench test (saturation on a packet's
       last read-modify-write, idle, clear, read 0): not run yet
   * - 23
     - With the priority ORed only into the decision gate, the update gate
       still toggles the alternation bit. After a priority win with the bit at
       0, the packet side also wins the next contention without priority.
     - moderate
     - The update gate takes ``det_want ? (turn | priority) : turn`` from a
       spare ``mux2``, so every priority win leaves the bit at 0. The rule is
       a row of the interface's table of requests that meet.
     - ``make stepb-formal``: prove (alternation after a priority win) and
       cover (priority win with the bit at 0, then a detector win); prove
       fails with the bit toggled. Equivalence of the ECO: not run yet
   * - 24
     - The plan gave the priority to the whole packet side, so estimator and
       debug reads beat the detector too, while the requirement names
       cancellation write-backs.
     - moderate
     - The priority is ``replica_half & writeback``, one ``a21o`` per bank.
       Canceller, estimator and debug reads keep alternating, and a detector
       read now waits at most two cycles instead of three.
     - ``make stepb-formal``: prove (alternation without a pending
       write-back), cover (canceller and estimator reads that lose while the
       FIFO is half full), streams (wait of two); prove fails with the
       priority on the whole packet side; ``make stepb-test`` (write-backs
       win against detector reads with 4 to 7 words in the FIFO)
   * - 25
     - The cost table counted only the flag's set term. A base without the
       flag's register, clear and read term would need about 5 flops and 8
       gates.
     - moderate
     - The frozen netlist holds the flag register (``sg13g2_sdfrbpq_1`` reset
       by ``rst_n``) with its clear, hold and read terms, so the change adds 4
       flops and 4 gates. The specification says so, names the spare flop
       (``sg13g2_sdfrbp_1``, asynchronous reset), and the respin script checks
       that the flag's logic is there.
     - frozen netlist; the respin script's check: not run yet. On R11 the
       clear sits inside the hold term's gate, and the flag took 22 gates
       with the STATUS write decode copied (run R11B)
   * - 26
     - The new arc from the canceller's count register through the spare OR
       to the decision gates was not derived. At 1 mm with ``_1`` spares it
       takes about 1.8 ns against the 1.5 ns kept for stepping B.
     - moderate
     - Derived on the frozen database: 2.13 ns of slack at the decision
       gates' ``turn`` inputs, 0.70 ns through the gates, about 1.2 ns added.
       On R08's layout the arc missed by 0.725 ns (run R08B). The half-full
       flag is now a register beside the decision gates, loaded from the
       count's next state, so the 450 um route ends at its data input and
       the decision path starts at a spare flop.
     - slow-corner timing of the ECO database: +0.204 ns on the priority
       path (run R11B)
   * - 27
     - The flag's set time was given from the edge that ends E3, which is
       wrong when the read waits.
     - minor
     - Given from the read grant: for a read granted in cycle g the flag is 1
       from cycle g + 4 (detect in g + 2, channel register in g + 3).
     - directed bench test: not run yet
   * - 28
     - A saturation between a read of STATUS and the write of 1 that clears
       it is erased, and that window was not defined.
     - minor
     - A row of the interface's table of requests that meet: the clear
       removes every saturation up to its core cycle, and software writes 1
       only to bits that it read as 1, then reads STATUS again.
     - directed bench test: not run yet
   * - 29
     - The step budget left out seeding (2,048 cycles), the packet side's own
       losses to the detector (66 a packet, 3,168 a step) and failed attempts
       (8,830 cycles each).
     - minor
     - The budget is 1,560,184 cycles, 2.5% under the step, and a step has
       room for four failed attempts beside its 48 cancelled packets.
     - bench ``workload`` (pass 135,186 and cancel 8,578 cycles on the
       patched copy); a step with four failed attempts: not run yet
   * - 30
     - The cost was counted on a trial netlist before placement. Repair can
       clone or resize the decision gate, and each copy would need its own
       priority cells.
     - minor
     - Counted on the frozen database: each alternation bit drives one
       ``nand2b_1`` decision gate, one ``xnor2_1`` update gate and a scan
       input, with no copies. The respin script counts again and stops on a
       copy.
     - frozen netlist; the respin script's count: not run yet
   * - 31
     - Software cannot tell stepping B from the base: the ID register is the
       same, and bit 4 reads 0 in the base.
     - minor
     - Both specifications say that the block's registers do not identify
       the stepping, and that a driver must learn it from the system.
     - bench ``registers`` (ID value, on the patched copy)
   * - 32
     - The fraction was taken from sweep 2's sums around ``t`` and then moved
       to ``ts``. For a packet more than a sample from ``t`` the quotient
       saturates at 16, so ``n = 16 - 16 = 0``. A packet 1.25 samples ahead
       of ``t`` gets ``n = 0`` instead of -4 and an ``A`` 9.8% low, and
       the depth at 1.125, 1.25 and 1.5 samples ahead is 18.6, 12.4 and
       6.0 dB. Candidates a sample late are common, and noise moves some a
       sample further.
     - moderate
     - Sweep 3 reads ``ts - 1`` to ``ts + 256`` with all three phases. Its
       on-time sum gives ``phi0`` and ``A0``, and its three sums give ``n``
       directly, with no ``-16 p*`` term and no clamp. The gap products and
       the division run beside the CORDIC of ``phi0`` and ``A0``. The
       estimator takes 4,474 cycles for every ``ts``, two more for an even
       ``ts``.
     - model study 5, candidates 1 to 1.5 samples off (32.2, 32.1 and
       31.9 dB at 1.125, 1.25 and 1.5 samples ahead, no noise); bench
       ``decode`` with ``late_candidate`` (candidate 1.125 samples late,
       ``n = -2``, which the earlier RTL fails on ``A`` and the residual
       words) and with ``fractional_timing``
   * - 33
     - With ``D <= 0`` and ``p*`` not 0, ``n`` came out as +16 or -16 with
       the largest gain. For ``o = (100, 0)`` and ``e = l = (120, 0)``,
       ``p* = -1``, ``q = 0`` and ``n = 16``, so ``A`` is raised 1.646 times.
     - minor
     - With row 32's fix ``n`` has no ``p*`` term and is 0 whenever
       ``D <= 0``.
     - the rule in the model and the RTL; no case reaches ``D <= 0``
   * - 34
     - The cell estimate still gave about 66,000 cells (65,760 in its table)
       while the fraction brings 68,771. The outline is fixed at the freeze,
       so the starting utilization rises, and the change was not recorded
       after the freeze.
     - moderate
     - The cell table has a column with the fraction measured in sweep 3
       (69,059), and the section RTL freeze lists both changes after the
       freeze with their reasons. The starting utilization rises from 51.96%
       to about 52.5%, not to 54%, because the macros take three quarters of
       the core. That is within the floorplan check's 52% +- 1 point.
     - ``make synth`` (69,059 cells, 995,955 um2 before scan); the floorplan
       check on this RTL: not run yet
   * - 35
     - The estimator's preamble reads were given as 385 to 387. Sweeps 1 and
       2 take 258 together for any ``t`` and sweep 3 took 128 or 129, so the
       count was 386 or 387.
     - minor
     - The count is now 387 or 388, and with the data 4,356 reads for every
       packet. The cycle range was right: 4,472 for an even ``ts`` and 4,474
       for an odd one before, 4,474 for both now.
     - the estimator alone in simulation from 16 starts of both parities
       (not a kept test); bench ``workload`` (CANCEL_CYCLES 8,580, 8,578
       before)
   * - 36
     - The reason given for the fall of 100.5/256 a sample (adjacent chips
       agree 27 or 28 times more often than they differ) does not give
       100.5.
     - minor
     - 50 of the preamble's 127 adjacent pairs differ, so the on-time sum
       falls by 101/256 a sample when the packet is late, and by 100/256 or
       102/256 when it is early, as the first data chip agrees with the last
       preamble chip or not. ``G`` keeps 100.5/256, which leaves ``A`` within
       0.4% at half a sample (0.12% low for 101, 0.24% high for 100, 0.37%
       low for 102). Both documents and the RTL comment say so.
     - the model's sweep sums at half a sample early and late (not a kept
       study)
   * - 37
     - The data-aided loop counts a straddling sample with full weight at
       ``|n| = 8``, where the replica and the packet give it no signal. That
       costs about 1.25 dB of loop signal-to-noise ratio.
     - minor
     - None. A model trial with those samples at zero weight for
       ``|8 - |n|| <= 2`` gained 0.1 to 0.2 dB of mean depth at half a
       sample (24 seeds each at 14.5, 6.5 and 3.0 dB) and moved the worst
       seeds by -0.2 to +0.1 dB. That does not pay for another change to the
       canceller after the freeze.
     - model study 5 (0.5 sample, 29.4 dB mean at sigma 4); bench ``decode``
       with ``fractional_timing`` (``n = -8``, straddling samples compared)
   * - 38
     - A half-full register loaded from the count itself lags the FIFO by a
       cycle. When the count steps from 3 to 4, a write-back that meets the
       detector in that cycle loses by alternation, and when it steps from 4
       to 3 one wins with three words in the FIFO.
     - moderate
     - The canceller offers ``replica_half_next`` from the count's next
       state, and the arbiter registers it, so the flag equals
       ``replica_count >= 4`` in every cycle. The arbiter's proof reads the
       flag through a register of its own.
     - ``make stepb-test`` (flag against the count in every cycle; the flag
       loaded from the count fails it); ``make stepb-formal`` (prove fails
       with the decision on the unregistered input)
   * - 39
     - No stimulus at the ports lets the priority decide, so the bench passes
       with the priority taken out or with half full taken as eight words.
     - moderate
     - A directed run on the patched canceller and sample banks, with the
       testbench as detector: it fills the FIFO to each level from 4 to 7 by
       taking the canceller's read banks, then asks for the bank of each
       write-back at E3, and checks the winner and the six-cycle bound.
     - ``make stepb-test``; both hand changes fail it (specification,
       section Stepping B)
   * - 40
     - Two register pairs always carried the same value (the detector's
       ``word_valid_1`` and ``shift_enable``; the scheduler's
       ``near_lower[0]`` and ``incoming_position[0]``). Synthesis merged
       each pair, the ``rtl`` check found no partner for one of each, and the
       ``[[retimed]]`` entry that answered it left the detector's energy
       registers to random cycles, which in R17 never moved them: the check
       ended in an error on files that had passed it.
     - moderate
     - Each value is one register in the RTL: the group energy loads on
       ``shift_enable``, and ``near_lower[0]`` is ``incoming_position[0]``.
       The ``[[retimed]]`` entry is gone from both sign-off configurations.
     - run R18 (``rtl`` in both revisions' sign-off, every register with a
       partner); bench, coverage and mutants on the changed RTL; run R20
       (``rtl`` passing in both revisions' sign-off in one clean-checkout
       ``make signoff``)

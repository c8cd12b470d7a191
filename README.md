# Basalt-RX

Basalt-RX is a spread-ALOHA burst receiver with interference cancellation for a
LEO IoT gateway, in IHP SG13G2 at 100 MHz. It keeps a sliding window of 16,384
received samples in twelve 1024x64 SRAMs, finds packets with a differential
correlator that tolerates 50 kHz of Doppler, estimates and despreads each one to
soft symbols for the FEC decoder, and subtracts the re-encoded replica from the
window so that weaker packets are found in a later pass.

The design is described in `doc/`: the specification (plan, arithmetic,
floorplan and clocking), the interface specification (ports, registers,
resets), the design review, the model results and the integration notes.

![Routed layout, run R14](runs/R14_layout.png)

The final layout of run R14 (R15's and R17's final databases are the same file): the residual and raw SRAMs in two blocks of two
columns by three rows, the logic block between them, and the bank ports in the
channels.

## Status

### Toward release 1.0.1

Release 1.0.1 is not made yet; release 1.0 (below) is the current release.
Since release 1.0:

- RTL (f5fb247): the detector's `word_valid_1` and `shift_enable`, and the
  scheduler's `near_lower[0]` and `incoming_position[0]`, always carried the
  same values and synthesis merged each pair; each value is now one
  register, with no change at any port or register (specification, section
  RTL freeze; design review, row 40). The `[[retimed]]` entry is gone from
  both sign-off configurations. Bench 16 of 16, coverage 99.10% lines and
  98.52% branches, mutants 93.3% and control 90% on the changed RTL, with
  R17's survivors (runs/R18.rst).
- Flow (f5fb247): every incremental global route names its congestion
  report when it starts, and each name is kept for the run. The router keeps
  the name as a pointer to the command's argument and writes later reports
  under it, which gave R17's file with an unprintable name (runs/R18.rst).
- ECO (4d30b1b, 755c74e): an input port that meets a cell other than a
  buffer, delay cell or diode gets a buffer at its pin, and a net that the
  flow's extraction reads in pieces gets one more path over each run of its
  collinear segments, on metal it already has.

Run R18 (runs/R18.rst), `make signoff THREADS=12` from a clean checkout of
f5fb247, built the new netlist (68,781 cells) to GDS in 2 h 18 min. Its
base sign-off passed `rtl` with no `[[retimed]]` entry (every register
matched; 8,961 of 9,203 next states proved, 242 on the random runs) and
failed two checks: `parasitics` (the extraction read the spare tie net
`spare_gate_250_lo` in two pieces) and `electrical` (`scan_in[6]` met the
first scan flop with no buffer). The ECO changes above answer both.

Run R19 (runs/R19.rst) ran `make signoff THREADS=12` at 755c74e on a copy of
R18's build up to the detailed route, so that only the ECO and what follows
ran again. Its ECO added the port buffer on `scan_in[6]` and ended at setup
+0.092 ns and hold +0.039 ns on the flow's extraction, clock skew 0.357 ns
and insertion 3.089 ns at slow, with no net in pieces.
Its base sign-off gave `SIGNOFF PASS basalt_rx: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`: setup +0.353 ns at slow, hold
+0.077 ns at fast, `parasitics` and `electrical` passing, `rtl` 7 of 7 with
no `[[retimed]]` entry, DRC clean (5,309 s), IR drop 0.096%. Stepping B's
respin took 22 gates and 1 flop and 23 gates and 4 flops (against 30) with
base layers equal, but its sign-off was stopped by the out-of-memory killer
at 9.8 GB, beside the base's DRC, after 25 checks had passed (frozen, equiv,
rtl, parasitics and electrical among them); its DRC, LVS, routing and
gatesim passed when run again alone (`SIGNOFF PARTIAL`, runs/R19.rst). The own scripts passed but the
clock report, which on R19 fails at slow only: skew 0.357 ns, insertion
3.089 ns (over 3 ns for the first time) and u_res0's lead 0.429 ns; typical
and fast pass (the row in `signoff/pending`). R19 is not a clean-checkout
run and does not make the release.

Release 1.0.1 still needs one `make signoff` from a clean checkout of the
release commit with an empty build folder, both revisions passing in it,
`signoff run --release` on each revision's files, the release section below
and the tag `release-1.0.1`. That run should use `THREADS=8`, since at 12
the two sign-offs side by side do not fit the machine's memory (R19); it
then rebuilds the layout at 8 threads rather than R18's and R19's. The runs
take about 5 hours, which this session's time did not leave.


### Release 1.0

Release 1.0 rests on run R17 (runs/R17.rst): one `make signoff THREADS=8`
from a clean checkout of main at 4069fe3, a new worktree whose build folder
started empty. It built the base from synthesis to GDS (2 h 57 min),
stepping B from the base's final database, ran `signoff run` whole on both
revisions with `--record`, and every own script.

- Base: R17's final database is R15's and R14's to the last bit. Its
  sign-off in the run: `SIGNOFF FAIL basalt_rx (not signed off): 28 passed;
  failed: rtl; not applicable: frozen, rebuilt, levels, faults, record`.
  Every other check passed: setup +0.228 ns at slow and hold +0.081 ns at
  fast on sign-off's parasitics in both modes, no antenna net, no DRC marker,
  LVS clean, every pin within its limits, IR drop 0.14%, equiv passes. `rtl`
  ended in an error before comparing anything: "nothing behind [[retimed]]
  changed in the random cycles (u_detector.energy[0], ... and 47 more)". The
  same files passed `rtl` in R15 and in two `--release` runs, one of them on
  R17's own files (below), so the check's random runs decide differently on
  the same inputs; see the weaknesses below.
- Base, release bars: `signoff run --release` on R17's files at 4069fe3:
  `SIGNOFF PASS basalt_rx: 30 passed; not applicable: frozen, rebuilt,
  levels, faults`, rtl 7 of 7.
- Stepping B: R17's `make stepb` repeated R16B's respin to the last bit
  (equal MD5 sums of `6_final.odb` and `6_final.def`), and its sign-off in
  the run gave `SIGNOFF PASS basalt_rx-b: 30 passed; not applicable: rebuilt,
  levels, faults, record`. Setup +0.210 ns at slow, hold +0.081 ns at fast,
  no cell added, moved or removed, base layers equal (own layer comparison),
  23 gates and 1 flop and 23 gates and 4 flops against 30 (own count).
- Own scripts on the base (R17): floorplan, spares (2.66%, farthest cell
  99.8 um), scan shift and reset simulations pass; the clock report fails
  (below). On stepping B (R17): the patched arbiter's proof, the directed
  priority run, the layer comparison and its self-test, and the gate count
  pass.

Open, from the own clock report (`make check-clocks`, the row in
`signoff/pending`): the spread of `clk` arrivals over the 9,433 registers is
0.362 ns at slow, 0.327 ns at typical and 0.313 ns at fast against 0.3 ns,
and two SRAM clocks lead their bank port registers by less than the 0.5 ns
of the window at slow (u_res6 0.428 ns, u_res0 0.490 ns). Insertion is
2.974 ns at slow against 3 ns. The tree was balanced on placement estimates
(R04), on the global routes (R08), and built with a wide trunk on a
non-default rule from Metal2 to Metal5 (R10 to R12; best 0.316 ns at slow on
R11). In each run the spread grew once the detailed router and the ECO's
full new route had drawn the leaves (R14, R15 and R17: 0.329 ns after the
detailed route, 0.362 ns after the ECO). After three attempts the row stands
with this figure, and no further runs go to it. Sign-off's own clocks check
and its hold check at every corner pass on the same layout.

There is one level, so flat timing across a hierarchy does not apply.

Every figure below is from R17 (4069fe3); the layouts are R14's and R16B's to
the last bit, so their flow reports give the same figures.

| target | specification | base, R17 | stepping B, R17B |
|---|---|---|---|
| core clock at slow corner | 10 ns | sign-off: setup +0.228 ns (func); flow +0.052 ns extracted | sign-off: setup +0.210 ns; flow -0.077 ns extracted, on a base path; priority path +0.498 ns |
| APB clock | 20 ns | flow +1.236 ns extracted | flow +7.702 ns extracted |
| hold, all corners and modes | met | sign-off: +0.081 ns at fast, both modes; flow +0.050 ns at fast | sign-off: +0.081 ns at fast, both modes; flow +0.049 ns at fast |
| clock insertion, skew | under 3 ns, under 300 ps | 2.974 ns; skew 0.362 ns at slow, 0.327 typ, 0.313 fast (miss) | the base's tree and leaves; not measured apart |
| A_CLK lead | 0.5 to 1 ns | 0.540 to 0.850 ns at slow, but u_res6 0.428 and u_res0 0.490 ns (miss) | as the base |
| global route | no overflow | 0 | |
| detailed route | no violation | 0; sign-off routing no open, short or violation | respin route 0; sign-off routing no open, short or violation |
| antennas | none | none (sign-off) | none (sign-off) |
| SRAM output capacitance | 64 fF | passes at every corner (sign-off electrical) | passes; largest spare load 282.9 fF against 300 fF |
| cells | about 31,000 | 69,059 after synthesis (specification, section Cell estimate) | no cell added, moved or removed |
| outline | 3:1 from 52% | 4,955.52 x 1,651.86 um core, 51.96% at freeze | frozen |
| spare cells | 2 to 3%, none over 100 um | 2.66%, farthest 99.8 um | 23 gates and 1 flop, 23 gates and 4 flops used (30 a change) |
| base layers | equal to the base | | layer comparison: equal; Metal1 to Metal5 and Via1 to Via4 changed |
| despread plus cancel | 9,000 cycles | 8,580 (`FIGURE cancel_cycles`) | 8,580 (bench on the patched RTL) |
| detection pass | about 131,250 at 8 lanes | 135,184 (`FIGURE pass_cycles`) | 135,184 (bench on the patched RTL) |
| step work | 1,600,000 cycles | 1,554,976 worst step (`FIGURE step_cycles`) | 1,554,976 (bench on the patched RTL) |
| bench | every run passes | 16 of 16 items; gatesim 24 of 24 | 16 of 16 items; gatesim 24 of 24; `make stepb-test` and `make stepb-formal` pass |
| coverage | 90% lines and branches | 99.10% lines, 98.52% branches | 99.11% lines, 98.52% branches |
| mutants | 85% of 30, 70% of 20 control | 93.3%, control 90% | 90%, control 90% |
| power | | 58.6 mW, workload run | 58.6 mW, workload run |
| static IR drop | 3% a rail | 0.14% (1.65 mV) | 0.13% (1.62 mV) |
| LVS | clean | clean | clean |
| DRC | clean | no marker (5,549 s) | no marker (5,758 s) |
| equivalence, rtl, parasitics | pass | equiv and parasitics pass; rtl error in R17's sign-off (random runs), pass in its release run | pass (equivalence against the patched synthesis with the base's canceller, runs/R16B.rst) |

Weaknesses found along the way and not yet answered:

- Sign-off's `rtl` matches every register of the RTL with one of the
  netlist since R18, but it does not prove every next state: on R18's first
  placed layout 8,961 of 9,203 were proved, and the other 242, all outputs
  of products or sums of products (the detector's `feed_i`, `feed_q`,
  `power_*` and `energy_*`, the estimator's `product` and `s2_x*`, the
  canceller's `product_*` and `cnl_rmw_replica`), rest on the check's 64
  random runs of 20,000 cycles, as its note says. Three changes to the
  synthesis script, each judged by `rtl` on the synthesized netlist, did not
  prove them: ABC without `dch` left 286, synthesis without resource sharing
  241, and the generic optimization without `-full` 213 (runs/R18.rst).
- The ECO routes the whole design again, which moves the clock tree's wires
  (R14, R15 and R17: spread 0.329 ns after the detailed route, 0.362 ns after the
  ECO), and it is the longest stage (134 minutes on R14, 96 on R15, 106 on R17). Its second round runs in
  the same session, since the detailed router cannot read back a routed
  database from disk (DRT-1010 on the off-grid ends of macro-pin wires, seen
  on R11's database).
- Two sign-off runs side by side, as `make signoff` starts them, fit the
  build machine's 47 GB at `THREADS=8` (4 threads each: R15, R17), and a
  third beside them did not (R15B). At `THREADS=12` (6 threads each) they did
  not: in R19 the out-of-memory killer stopped stepping B's sign-off at
  9.8 GB resident, with its DRC still running beside the base's. Nothing in
  the Makefile caps the sign-off threads or guards against it.
- The balance on the global routes stopped with GRT-0183 twice on R12 when
  the macro clock repeaters went in before it; with them after it, it ran.
  The cause in the router was not traced.
- The tree stage's hold repair puts 1,637 buffers (R12 to R17), among them
  delay cells with 1.5 to 2 ns of hold slack on setup-critical paths, which
  the ECO takes off again; why the tree stage judged those paths short was
  not traced.
- The ECO's buffer ahead of an input over the antenna rule (written for R12's
  scan input) has not been used by a run: R13 to R17 had only a buffer's
  input over the rule, which the ECO upsized.
- Stepping B's respin estimates a new net's load from the half perimeter of
  its points; on R16B it read about 163 fF for `stepb_net42` and extraction
  gives 282.9 fF, since the scratch route went round held wires. The net
  passes its 300 fF limit with 17 fF to spare; no rule foresees such a
  detour.
- Stepping B's equivalence netlist keeps the base's canceller and copies the
  cone of its one new output from the patched synthesis
  (`scripts/stepb_synth_graft.py`), since the canceller's resynthesis left 20
  product registers undecided (R14B). The script checks ports and registers
  only; `rtl`, which compares the layout with the patched RTL, judges the
  rest, with the products on random runs as in the base.
- Stepping B's respin releases held nets at the scratch route's violations
  and reroutes them (R16B: 23 released, 21 with changed wires); those can
  move base paths (R16B: the estimator-to-canceller path -0.077 ns on the
  flow's extraction, +0.052 ns on the base; sign-off reads +0.210 ns).
- No stimulus at the ports makes stepping B's priority decide, so the bench
  does not cover it. `make stepb-test` and the arbiter's proof do, and a hand
  mutant that takes half full as eight words fails the directed run.
- The mutant in the estimator's IDLE compare for a start is taken to be
  unreachable, since a start comes only when idle. A control mutant in the
  estimator's `next_chip` (a constant bit under `arm`) survives.
- The decode runs use the cases `fractional_timing` and `late_candidate`.
  Mutants that survive in the fraction's logic: the saturation of the gained
  `A` (reached only for an `A0` above 39,800), and the advance condition of
  the canceller's symbol-sign register (seen only when replica generation
  stalls at a block boundary).
- The model makes a retry eligible after a cancellation since the failed
  return, where the specification and the RTL count from the dispatch. No case
  depends on it.
- The model results list the estimator's and canceller's known weak points
  (leading-edge false candidate at +20 dB, one-sample-late candidates at low
  SNR, the depth's worst seeds set by the noise on the timing fraction).

## Release

Release 1.0.1 is not made yet (section Status, Toward release 1.0.1). The
release below is 1.0.

Release 1.0 is commit 4069fe3 as run R17 built it (runs/R17.rst): one
`make signoff THREADS=8` from a clean checkout of that commit, whose build
folder started empty, gave the base's and stepping B's GDS, and
`signoff run --release` then ran on each revision's files from that run, in
the same worktree. Their last lines:

    SIGNOFF PASS basalt_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS basalt_rx-b: 31 passed; not applicable: rebuilt, levels, faults

In both, the record check found the figures within 2% of runs/signoff.csv,
and DRC notes that the kit's extra rules are not run for a release of over
10,000 cells. `make views THREADS=2` ran on R17's build and wrote every
hand-off view of both revisions (section Running); none is committed.

What the release does not have:

- One `make signoff` with SIGNOFF PASS for both revisions. In R17, stepping
  B passed and the base's sign-off failed on `rtl` alone, whose random runs
  ended in the error described under Status; the release run on the same
  files passed it. The next clean-checkout `make signoff` is the check.
- The own clock report's row (section Status), which stands after three
  attempts.

The commits after 4069fe3 change only records and documents (runs/,
README.md, doc/, signoff/pending); `git diff --stat 4069fe3` lists them.

## Running

The test command, which CI runs on every landing:

    signoff run signoff/basalt_rx.toml --only lock,design,bench,coverage,mutants

The flow, driven by make (outputs under `build/`):

    make synth floorplan pdn place   # stages, each with its checkpoint
    make cts global_route route eco final gds   # the rest of the flow
    make signoff                     # signoff run on both revisions side by side, and the own scripts
    make flow-ci                     # through global placement, with the CI checks
    make early                       # signoff run --early on the placed database
    make check-floorplan             # floorplan and scan targets
    make stepb-rtl                   # stepping B: the patched copy under build/stepb/
    make stepb-formal                # stepping B: the arbiter's proof on that copy
    make stepb-test                  # stepping B: directed run of the write-back priority
    make stepb                       # stepping B: the ECO on build/flow/6_final.odb, into build/stepb/flow
    make layer-compare               # stepping B: KLayout XOR of the two GDS files, base layers must be equal
    make layer-compare-selftest      # the layer comparison on small layouts that must fail and pass
    make respin-gates                # stepping B: spare gates each change took, against 30
    make views                       # hand-off views of both revisions under build/views/ (base, stepb)
    python3 model/gen_cases.py       # regenerates tests/cases from the model
    python3 model/studies.py         # the model studies

`make views` writes, for the base and for stepping B, the GDS, a LEF abstract,
the final netlist, Liberty models and SPEF at the slow, typical and fast
corners, and the SDC of each mode (doc/integration.rst, section Hand-off
views).

`.ci/run` is what CI runs.

## Tools

The flow and checks need, as installed on the build machine: `signoff` (the
project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog, sby with z3, Python 3 with numpy, KLayout's Python
module in `$PYTHON_EXE`, GNU make, `jq` and
the IHP SG13G2 kit in `$PDK_ROOT`.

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

The final layout of run R14: the residual and raw SRAMs in two blocks of two
columns by three rows, the logic block between them, and the bank ports in the
channels.

## Status

Not signed off. Run R14 (runs/R14.rst) is one `make signoff THREADS=8` from
a clean checkout of main at ca60e52: a new worktree whose build folder
started empty, on a build machine that held nothing of earlier runs. It
built the base from synthesis to GDS (3 h 32 min), stepping B's ECO on the
base's final database, `signoff run` whole on both revisions side by side
with 4 threads each (the base with `--record`), the layer comparison, the
respin's gate count and the own scripts. Its flow figures equal R13's to the
last digit. `make views` then wrote every view of both revisions.

- Base: `SIGNOFF FAIL basalt_rx (not signed off): 28 passed; failed: rtl`.
  Every physical and timing check passes: setup +0.228 ns at slow and hold
  +0.081 ns at fast on sign-off's parasitics in both modes, no antenna net,
  no DRC marker, LVS clean, no open, every SRAM output pin within its
  capacitance limit, and the extraction row of R08 and R11 passes. `rtl`
  failed on 50 registers that read two RTL registers which synthesis merged
  into identical copies (`u_detector.word_valid_1` into `shift_enable`,
  `u_scheduler.near_lower[0]` into `incoming_position[0]`); fee9e2d lists
  the two in a `[[retimed]]` entry with that reason. `signoff run --only rtl` at fee9e2d
  then passed on R14's layouts of both revisions (7 of 7 items); a whole
  `signoff run` at fee9e2d has not been made.
- Stepping B: `SIGNOFF FAIL basalt_rx-b (not signed off): 26 passed;
  failed: equiv, routing, lvs, electrical, record`. The respin's antenna round
  connected a spare diode to `stepb_net42` but left its cluster's tie net
  `spare_gate_34_lo` wired to the diode's pin: a Metal1 short at
  (1194.2, 433.4) um, which the respin's scratch route did not report and
  sign-off's routing and lvs checks did. `stepb_net42` itself runs 2.4 mm
  from an `a21o_1` spare (`spare_gate_207_4`), 318 fF against its 300 fF
  limit at slow, and four base buffers that the respin read as equivalent
  nets reach 9 loads against 8. Equivalence leaves 20 of the canceller's
  multiplier registers undecided, and `make signoff-stepb` ran without
  `--record`. The tie net's reroute and `--record` are committed after R14
  and have not run; the respin does not yet check a spare's load or a base
  buffer's fanout. Sign-off's setup (+0.213 ns at slow) and hold (+0.081 ns
  at fast), rtl, bench, gatesim, frozen, placement, antenna, DRC and IR pass
  for stepping B in that run.
- Own scripts on the base: floorplan, spares (2.66%, farthest cell
  99.8 um), scan shift and reset simulations pass; the clock report fails
  (below). Stepping B's layer comparison and gate count (23 gates and 1 flop,
  23 gates and 4 flops, against 30) pass.

Open, from the own clock report (`make check-clocks`, the row in
`signoff/pending`): the spread of `clk` arrivals over the 9,433 registers is
0.362 ns at slow, 0.327 ns at typical and 0.313 ns at fast against 0.3 ns,
and two SRAM clocks lead their bank port registers by less than the 0.5 ns
of the window at slow (u_res6 0.428 ns, u_res0 0.490 ns). Insertion is
2.974 ns at slow against 3 ns. The tree was balanced on placement estimates
(R04), on the global routes (R08), and built with a wide trunk on a
non-default rule from Metal2 to Metal5 (R10 to R12; best 0.316 ns at slow on
R11). In each run the spread grew once the detailed router and the ECO's
full new route had drawn the leaves (R14: 0.329 ns after the detailed route,
0.362 ns after the ECO). After three attempts the row stands with this
figure, and no further runs go to it. Sign-off's own clocks check and its
hold check at every corner pass on the same layout.

There is one level, so flat timing across a hierarchy does not apply.

| target | specification | base, R14 | stepping B, R14 |
|---|---|---|---|
| core clock at slow corner | 10 ns | sign-off: setup +0.228 ns (func); flow +0.052 ns extracted | sign-off: setup +0.213 ns; flow -0.074 ns extracted, on a base path; priority path +0.508 ns |
| APB clock | 20 ns | flow +1.236 ns extracted | flow +7.702 ns extracted |
| hold, all corners and modes | met | sign-off: +0.081 ns at fast, both modes ns; flow +0.050 ns at fast | sign-off: +0.081 ns at fast, both modes ns; flow +0.050 ns at fast |
| clock insertion, skew | under 3 ns, under 300 ps | 2.974 ns; skew 0.362 ns at slow, 0.327 typ, 0.313 fast (miss) | the base's tree and leaves; not measured apart |
| A_CLK lead | 0.5 to 1 ns | 0.540 to 0.850 ns at slow, but u_res6 0.428 and u_res0 0.490 ns (miss) | as the base |
| global route | no overflow | 0 | |
| detailed route | no violation | 0; sign-off routing no open, short or violation | respin route 0; sign-off routing 1 Metal1 short and 1 minimum area at an antenna diode (miss) |
| antennas | none | none (sign-off) | none (sign-off) |
| SRAM output capacitance | 64 fF | passes at every corner (sign-off electrical) | passes; one spare gate 318 fF against 300 fF and 4 base buffers at 9 loads against 8 (miss) |
| cells | about 31,000 | 69,059 after synthesis (specification, section Cell estimate) | no cell added, moved or removed |
| outline | 3:1 from 52% | 4,955.52 x 1,651.86 um core, 51.96% at freeze | frozen |
| spare cells | 2 to 3%, none over 100 um | 2.66%, farthest 99.8 um | 23 gates and 1 flop, 23 gates and 4 flops used (30 a change) |
| base layers | equal to the base | | layer comparison: equal; Metal1 to Metal5 and Via1 to Via4 changed |
| despread plus cancel | 9,000 cycles | 8,580 (`FIGURE cancel_cycles`) | the base's figure (bench on the patched RTL) |
| detection pass | about 131,250 at 8 lanes | 135,184 (`FIGURE pass_cycles`) | the base's figure (bench on the patched RTL) |
| step work | 1,600,000 cycles | 1,554,976 worst step (`FIGURE step_cycles`) | the base's figure (bench on the patched RTL) |
| bench | every run passes | 16 of 16 items; gatesim 24 of 24 | 16 of 16 items; gatesim 24 of 24; `make stepb-test` and `make stepb-formal` pass |
| coverage | 90% lines and branches | 99.10% lines, 98.52% branches | |
| mutants | 85% of 30, 70% of 20 control | 93.3%, control 90% | |
| power | | 58.6 mW, workload run | 58.6 mW, workload run |
| static IR drop | 3% a rail | 0.14% (1.65 mV) | 0.13% (1.62 mV) |
| LVS | clean | clean | 1 short at that diode (miss) |
| DRC | clean | no marker (5,307 s) | no marker (4,970 s) |
| equivalence, rtl, parasitics | pass | equivalence and parasitics pass; rtl fails at ca60e52, passes at fee9e2d (`--only rtl`) | rtl and parasitics pass; equivalence leaves 20 multiplier registers undecided (miss) |

Weaknesses found along the way and not yet answered:

- The ECO routes the whole design again, which moves the clock tree's wires
  (R14: spread 0.329 ns after the detailed route, 0.362 ns after the ECO),
  and it is the longest stage (134 minutes on R14). Its second round runs in
  the same session, since the detailed router cannot read back a routed
  database from disk (DRT-1010 on the off-grid ends of macro-pin wires, seen
  on R11's database).
- The balance on the global routes stopped with GRT-0183 twice on R12 when
  the macro clock repeaters went in before it; with them after it, it ran.
  The cause in the router was not traced.
- The tree stage's hold repair puts 1,637 buffers (R12 to R14), among them
  delay cells with 1.5 to 2 ns of hold slack on setup-critical paths, which
  the ECO takes off again; why the tree stage judged those paths short was
  not traced.
- The ECO's buffer ahead of an input over the antenna rule (written for R12's
  scan input) has not been used by a run: R13 and R14 had only a buffer's
  input over the rule, which the ECO upsized.
- Stepping B's respin picks spare gates by distance and slack but does not
  check a gate's load against its capacitance limit. On R14B an `a21o_1` drives 2.4 mm
  (318 fF against 300 fF at slow).
- Stepping B's respin releases held nets at the scratch route's violations
  and reroutes them (R14: 21 released, 19 with changed wires); those can
  move base paths (R14: the estimator-to-canceller path -0.074 ns on the
  flow's extraction, +0.052 ns on the base).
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

Release 1.0 has not been made. It rests on one `make signoff` from a clean
checkout that gives SIGNOFF PASS for both revisions, and R14 does not: the
base fails `rtl` on two merged registers (passing at fee9e2d with
`--only rtl`, not yet in a whole run), stepping B fails electrical, routing
and lvs at the respin's nets, and the own clock report misses (section
Status). `signoff run --release` has not been run.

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

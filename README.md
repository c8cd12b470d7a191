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

![Routed layout, run R12](runs/R12_layout.png)

The routed layout of run R12: the residual and raw SRAMs in two blocks of two
columns by three rows, the logic block between them, and the bank ports in the
channels.

## Status

Not signed off. Run R12 (runs/R12.rst) took main's RTL from synthesis to GDS
with `make` in a separate worktree and build folder, started empty; its last
flow commit is 72cd97a, and every stage that ran at an earlier commit has the
same inputs there. `make signoff` then ran there at 72cd97a: `signoff run`
whole in both modes with `--record`, stepping B beside it, and the own
scripts. That run still held R11's pending rows, and `signoff run` failed on
four of them that R12 no longer needs (electrical, slack, routing, lvs). A
second whole `signoff run` of the same layout with R12's rows (at d2bc68c, its
own worktree and output folder; figures in runs/signoff.csv) gives SIGNOFF
OPEN: 28 checks pass, DRC included (4,208 s), and antenna is open.

On R12 setup and hold are met in both modes at every corner (sign-off: setup
+0.191 ns at slow, hold +0.078 ns at fast), the macros' A_CLK slew passes
with a repeater on each long tap net, there is no open, and the extraction
row of R08 and R11 passes. Open are one antenna net at a register's scan
input (ratio 240.55), and from the own scripts the clock skew at slow
(0.319 ns), u_raw3's lead (-0.078 ns, from an ECO
step that moved the repeater instead of the tap; fixed in the script after
R12 and not run) and one hold buffer 102.4 um from a spare cluster.

Every failing item stands in `signoff/pending` with its figure. There is one
level, so flat timing across a hierarchy does not apply.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at slow corner | 10 ns | sign-off: setup +0.191 ns (func); flow -0.024 ns extracted, on `scan_en`, which sign-off holds | R12, 72cd97a |
| APB clock | 20 ns | WNS +1.115 ns extracted (flow) | R12, 72cd97a |
| hold, all corners and modes | met | sign-off: +0.078 ns at fast, both modes; flow +0.048 ns extracted | R12, 72cd97a |
| clock insertion, skew | under 3 ns, under 300 ps | 2.912 ns, skew 0.319 ns at slow; skew 0.236 typ, 0.235 fast | R12, own clock report |
| A_CLK lead | 0.5 to 1 ns | 0.501 to 0.737 ns at slow, but u_raw3 -0.078 ns | R12, own clock report |
| A_CLK slew | the macro's limit | passes at every corner (R11: 0.799 ns at u_res0) | R12, sign-off |
| global route | no overflow | 0 | R12 |
| detailed route | no violation | 0, and no open in sign-off's routing trace | R12, sign-off routing |
| antennas | none | 1 net, ratio 240.55, at a scan input | R12, sign-off |
| SRAM output capacitance | 64 fF | passes at every corner | R12, sign-off |
| cells | about 31,000 | 69,059 after synthesis | R12 |
| outline | 3:1 from 52% | 4,955.52 x 1,651.86 um core, 51.96% at freeze | freeze |
| despread plus cancel | 9,000 cycles | 8,580 (`FIGURE cancel_cycles`) | bench workload, main |
| detection pass | about 131,250 at 8 lanes | 135,184 (`FIGURE pass_cycles`) | bench workload, main |
| step work | 1,600,000 cycles | 1,554,976 worst step (`FIGURE step_cycles`) | bench workload, main |
| spare cells | 2 to 3%, none over 100 um | 2.66%; one hold buffer at 102.4 um | R12, own spare check |
| bench | every run passes | 16 of 16 items; gatesim 24 of 24 | sign-off on R12 |
| coverage | 90% lines and branches | 99.1% lines, 98.5% branches | sign-off on R12 |
| mutants | 85% of 30, 70% of 20 control | 93.3%, control 90% | sign-off on R12 |
| power | | 58.5 mW, workload run | sign-off on R12 |
| static IR drop | 3% a rail | 0.14% (1.72 mV) | sign-off on R12 |
| LVS | clean | clean | sign-off on R12 |
| DRC | clean | no marker (4,208 s); density not checked | sign-off on R12 |
| equivalence, rtl, parasitics | pass | pass | sign-off on R12 |

Stepping B (specification, section Stepping B) is a patch on a copy of the
frozen RTL and a metal-only ECO on the base's final database. `make stepb-rtl`
applies `eco/stepping_b.patch` under `build/stepb/`, where the patched design
passes the bench with its directed runs (`+stepping=b`), `make stepb-formal`
proves the arbiter under both rules, and `make stepb-test` makes the
write-back priority decide with the replica FIFO at 4 to 7 words. `make stepb`
derives the gate-level patch from the patched copy's synthesis, maps it onto
spare cells and reroutes only the nets it touches. The half-full flag is a
register beside the arbiter, loaded from the FIFO count's next state. On
R12's layout (runs/R12.rst, section Stepping B on R12) the patch takes 23
spare gates and 1 flop for the priority and 22 gates and 4 flops for the
flag, the priority path meets setup with 0.396 ns at the slow corner (R08:
-0.725 ns with the flag taken straight from the count, runs/R08B.rst), and
the proofs and the directed run pass. The detailed router, however, changed
the wires of 700 nets that the patch did not touch, clock trunk nets among
them, and stepping B's sign-off fails on antennas (14 nets), partial
parasitics on 129 nets, fanout at 5 pins, setup -0.453 ns on a base
write-back path that now drives the priority gates, and hold -0.081 ns at
59 endpoints. A route of the touched nets alone with every other wire held
(runs/R11B.rst, R11B-H) kept the other wires on R11 but left 24 Metal2
violations; it is in the history at cde3e24 and was not run on R12.
Stepping B is not signed off.

Committed after R12 and not yet through a run: the ECO's tap raise walks back
past the global-route repeater to the tap buffer (86c02da).

Weaknesses found along the way and not yet answered:

- The ECO routes the whole design again, which moves the clock tree's wires
  (R12: spread 0.329 ns after detailed routing, 0.319 ns after the ECO). Its
  second round runs in the same session, since the detailed router cannot
  read back a routed database from disk (DRT-1010 on the off-grid ends of
  macro-pin wires, seen again on R11's database).
- The balance on the global routes stopped with GRT-0183 twice on R12 when
  the macro clock repeaters went in before it; with them after it, it ran.
  The cause in the router was not traced.
- The tree stage's hold repair put 1,637 buffers on R12 (R11: 860), among
  them delay cells with 1.5 to 2 ns of hold slack on setup-critical paths,
  which the ECO now takes off; why the tree stage judged those paths short
  was not traced.
- The last antenna net on R12 is a long Metal2 run into a register's scan
  input, which the ECO's buffer upsizing does not cover.
- Stepping B's respin lets the detailed router rewire nets that it did not
  touch (R11: 516, R12: 700). Routing the changed nets with the others held
  (R11B-H) still leaves Metal2 violations at the rewired pins.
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
checkout that gives SIGNOFF PASS for both revisions, and on R12 neither does:
the base gives SIGNOFF OPEN on one antenna net and misses three own-script targets, and
stepping B fails (section Status). `signoff run --release` has not been run.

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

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

![Routed layout, run R07](runs/R07_layout.png)

The routed layout of run R07: the residual and raw SRAMs in two blocks of two
columns by three rows, the logic block between them, and the bank ports in the
channels.

## Status

Not signed off. The RTL is frozen at 96a8fed (specification, section RTL
freeze). Run R07 took the design from synthesis to GDS with `make`, and
`signoff run signoff/basalt_rx.toml` has run whole on it in both modes
(`func`, `shift`). Setup is met after extraction in the flow's own report;
sign-off finds a setup miss of 0.352 ns at the slow corner and small hold misses, the
clock tree misses its insertion and skew budgets once routed, and four nets
break an antenna rule. Every failing item stands in `signoff/pending` with its
figure. There is one level, so flat timing across a hierarchy does not apply.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at slow corner | 10 ns | flow: WNS +0.101 ns extracted; sign-off: -0.352 ns, 7 endpoints | R07, 58543d0 |
| APB clock | 20 ns | WNS +7.987 ns extracted (flow) | R07, 58543d0 |
| hold, all corners and modes | met | sign-off: worst -0.065 ns (func, slow), 8 endpoints at fast | R07, 58543d0 |
| clock insertion, skew | under 3 ns, under 300 ps | 3.308 ns, 0.642 ns at slow; skew 0.475 typ, 0.376 fast | R07, own clock report |
| A_CLK lead | 0.5 to 1 ns | 0.584 to 1.054 ns (u_res0 1.054, u_res2 1.023) | R07, own clock report |
| global route | no overflow | 0, in 23 s | R07 |
| detailed route | no violation | 0 after the last pass | R07 |
| cells | about 31,000 | 65,760 after synthesis; 101,769 placed before fill | R07 |
| outline | 3:1 from 52% | 4,955.52 x 1,651.86 um core, 51.96% | R07, freeze |
| despread plus cancel | 9,000 cycles | 8,578 (`FIGURE cancel_cycles`) | bench workload |
| detection pass | about 131,250 at 8 lanes | 135,186 (`FIGURE pass_cycles`) | bench workload |
| step work | 1,600,000 cycles | 952,488 (4 passes and 48 packets) | bench workload, 96a8fed |
| spare cells | 2 to 3%, none over 100 um | 2.10%, farthest cell 99.8 um, after the last buffer | R07, own spare check |
| scan | 8 chains, 0 to 6 balanced | 7 of 1,283 or 1,284 flops, chain 7 of 85; flush passes | R07, own scan simulation |
| bench | every run passes | 16 of 16 items | sign-off on R07 |
| coverage | 90% lines and branches | 98.6% lines, 97.9% branches | signoff --only coverage, 6f56092 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30 (96.7%), control 19 of 20 | signoff --only mutants, 6f56092 |
| static IR drop | 3% a rail | 0.12% (1.42 mV) at 51.8 mW, workload run | sign-off on R07 |
| LVS | clean | passes | sign-off on R07 |
| DRC | clean | no marker (the kit's deck with its extra rules, 71 min); density not checked | sign-off on R07 |

The own scripts that `make signoff` runs beside `signoff run` (scan flush at
20 MHz on the final netlist, four-state reset simulation, floorplan, pins,
macro orientation and routing layers, spare cells, clock insertion and skew)
ran on R07: all pass but the clock report. The SDC sets no limit on clock-path
slew, so there is no slew measurement at the clock-tree pins.

Weaknesses found along the way and not yet answered:

- Sign-off's `rtl` check finds 413 of 8,855 registers whose next state differs
  from the RTL, because synthesis re-encoded the estimator's mode register and
  the scheduler's queue ranks (their bits have no partners). Synthesis without
  state re-encoding is the fix, and needs a new run.
- The mutant in the estimator's IDLE compare for a start is taken to be
  unreachable, since a start comes only when idle. A control mutant in the
  estimator's `next_chip` (a constant bit under `arm`) survives.
- The model makes a retry eligible after a cancellation since the failed
  return, where the specification and the RTL count from the dispatch. No case
  depends on it.
- The model results list the estimator's and canceller's known weak points
  (leading-edge false candidate at +20 dB, one-sample-late candidates at low
  SNR, depth at fractional timing).
- The clock tree is balanced on placement parasitics (0.250 ns) and spreads to
  0.691 ns once routed, so balance after global route is the next step.

## Running

The test command, which CI runs on every landing:

    signoff run signoff/basalt_rx.toml --only lock,design,bench

The flow, driven by make (outputs under `build/`):

    make synth floorplan pdn place   # stages, each with its checkpoint
    make cts global_route route eco final gds   # the rest of the flow
    make signoff                     # signoff run, whole, and the own scripts
    make flow-ci                     # through global placement, with the CI checks
    make early                       # signoff run --early on the placed database
    make check-floorplan             # floorplan and scan targets
    python3 model/gen_cases.py       # regenerates tests/cases from the model
    python3 model/studies.py         # the model studies

`.ci/run` is what CI runs.

## Tools

The flow and checks need, as installed on the build machine: `signoff` (the
project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog, sby with z3, Python 3 with numpy, GNU make, `jq` and
the IHP SG13G2 kit in `$PDK_ROOT`.

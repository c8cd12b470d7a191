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

![Placed layout, run R02](runs/R02_place.png)

The placed layout of run R02: the residual and raw SRAMs in two blocks of two
columns by three rows, the logic block between them, and the bank ports in the
channels.

## Status

Not signed off. The RTL, the reference model, the testbench and the flow
through the clock tree exist at full size, with LANES 8. After placement the
slow corner misses setup by 0.101 ns (run R02); after the clock tree and its
repair by 0.064 ns with hold met at both corners (run R04), and the tree
misses its skew budget at the slow corner by 32 ps. Detailed routing, GDS and a
whole `signoff run` have not been run yet.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at slow corner | 10 ns | WNS -0.101 ns, TNS -0.533 ns after placement | R02, a8b6f3c |
| APB clock | 20 ns | WNS +7.888 ns after placement | R02, a8b6f3c |
| core clock after the tree | 10 ns | WNS -0.064 ns, TNS -0.091 ns, placement parasitics | R04, 48ca429 |
| hold at fast corner | met | +0.038 ns after the tree and repair | R04, 48ca429 |
| clock insertion, skew | under 3 ns, under 300 ps | 2.883 ns, 0.332 ns at slow | R04, 48ca429 |
| cells | about 31,000 | 65,760 after synthesis at LANES 8 (72,062 at 16) | R02, R01 |
| outline | 3:1 from 52% | 4,955.5 x 1,651.9 um core, 52.0% | R02, a8b6f3c |
| despread plus cancel | 9,000 cycles | 8,578 (`FIGURE cancel_cycles`) | bench workload, 96a8fed |
| detection pass | about 131,250 at 8 lanes | 135,186 (`FIGURE pass_cycles`) | bench workload, 96a8fed |
| step work | 1,600,000 cycles | 952,488 (4 passes and 48 packets) | bench workload, 96a8fed |
| spare cells | 2 to 3% | 2.65% after placement | R02, a8b6f3c |
| scan | 8 chains, 0 to 6 balanced | 7 of 1,283 or 1,284 flops, chain 7 of 85 | R02, a8b6f3c |
| bench | every run passes | 12 of 12 | signoff --only design,bench, dd3746c |
| coverage | 90% lines and branches | pass | signoff --only coverage, dd3746c |
| mutants | 85% of 30, 70% of 20 control | 28 of 30, control 19 of 20 | signoff --only mutants, dd3746c |
| static IR drop | 3% a rail | not run | |
| DRC, LVS | clean | not run | |

Open items stand in `signoff/pending` with their figures. Weaknesses found
along the way and not yet answered:

- The mutant that stops a retry entry from taking a re-found candidate's
  position survives: no case yet re-finds a failed packet at a different
  position before its retry. The mutant in the estimator's IDLE compare for
  a start is taken to be unreachable, since a start comes only when idle.
- The model makes a retry eligible after a cancellation since the failed
  return, where the specification and the RTL count from the dispatch. No case
  depends on it.
- The model results list the estimator's and canceller's known weak points
  (leading-edge false candidate at +20 dB, one-sample-late candidates at low
  SNR, depth at fractional timing).

## Running

The test command, which CI runs on every landing:

    signoff run signoff/basalt_rx.toml --only lock,design,bench

The flow, driven by make (outputs under `build/`):

    make synth floorplan pdn place   # stages, each with its checkpoint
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

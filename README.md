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

Layout picture: not yet produced (no run has reached global route).

## Status

Not signed off. The RTL, the reference model, the testbench and the flow
through detailed placement exist at full size. Timing after placement misses
by 4.57 ns (run R01), and the RTL is being pipelined. Clock tree, routing,
GDS and a whole `signoff run` have not been run yet.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at slow corner | 10 ns | WNS -4.569 ns after placement, no repair | R01, 4b06089 |
| APB clock | 20 ns | WNS +7.806 ns after placement | R01, 4b06089 |
| cells | about 31,000 | 72,062 after synthesis at LANES 16 | R01, 4b06089 |
| outline | 3:1 from 52% | 4,989.6 x 1,663.2 um core, 52.0% | R01, 4b06089 |
| despread plus cancel | 9,000 cycles | 8,578 (`FIGURE cancel_cycles`) | bench workload, 4b06089 |
| detection pass | about 65,500 at 16 lanes | 69,652 (`FIGURE pass_cycles`) | bench workload, 4b06089 |
| step work | 1,600,000 cycles | 690,352 (4 passes and 48 packets) | bench workload, 4b06089 |
| spare cells | 2 to 3% | 2.26% after placement | R01, 4b06089 |
| static IR drop | 3% a rail | not run | |
| DRC, LVS | clean | not run | |

Open items stand in `signoff/pending` with their figures.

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

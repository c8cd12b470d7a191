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

![Routed layout, run R19](runs/R19_layout.png)

The final layout of run R19 (R20's final database, on which release 1.0.1
rests, draws the same picture): the residual and raw SRAMs in two blocks of
two columns by three rows, the logic block between them, and the bank ports
in the channels.

## Status

Run R33 lays the base out with the three receiver repairs below and
respins stepping B on it (section Run R33). Sign-off gives SIGNOFF PASS
for both revisions, stepping B's on a second respin made in a copy of
R33's build folder rather than in the same make. Two of the
project's own scripts miss on the base (the clock report and the spares'
share, section Open items), so by the requirements' definition the design
is not signed off. Release 1.0.1 (section Release) is the last release.

### Receiver repairs since release 1.0.1

Three faults were found at the block's ports, with input that the documents
allow or whose handling they specify, on the base and on stepping B alike:

- A decoder that held three finished frames' returns and dropped
  `soft_ready` in the fourth frame stopped the receiver at the next window
  step. The step waited for the estimator, the estimator for the soft port,
  and the decoder for the canceller, whose two buffers held kept returns
  that it may not cancel during a step. The seeding now waits for the
  estimator's bank reads only (`est_reads_done`), never for its soft symbols
  (specification, sections Window step and Returns; design review, row 4).
- STEPS counted a step when it began, and the reports' step field and
  clipping's age advanced only when a seeding ended with the receiver still
  enabled, so a disable during a seeding left them one step apart for good.
  There is now one step counter, which advances when a seeding ends, also
  after a disable; a step abandoned before its seeding starts advances
  nothing.
- A return whose slot was still in ESTIMATE was held until the estimate
  ended and then taken, instead of being discarded with PROTOCOL_ERROR.

Each has a directed run in the testbench, which follows an existing run's
main test, since sign-off allows twelve runs: `step_returns` after `step`,
`step_counter=strong_single` after `disable` (three cases), and
`early_return=strong_single` after `queue`. On release 1.0.1's RTL all
three fail (`signoff run --only bench`: 13 of 16 items), and on the current
RTL the bench passes 16 of 16 on both revisions, with coverage and mutants
passing (runs/R32.rst). Two existing checks follow the new rules: `step`
reads STEPS once the fourth step's seeding has ended, and `queue` holds its
step with a 65,535-cycle deadline, since a held soft port no longer holds
it, and expects STEPS to read 2, the third step having been abandoned by
the disable.

Stepping B's sign-off also runs the base's chain checks
(`check-floorplan` on its final database), the scan shift simulation and
the reset simulation on its final netlist, each failing `make signoff` as
in the base's. R33 ran them on stepping B for the first time, and they
passed.

### Run R33

Run R33 is `make signoff THREADS=12` in a new worktree whose build folder
started empty (28 December, 08:59, at 9911ef9; runs/R33.rst). Its join
stage stopped on a second form of the split tie net (a pin path passing
through a point of the tree, `spare_gate_39_lo`); the stage now cuts such
a piece (a3d9643, 30dc25c), and make resumed at 30dc25c, the ECO running
again with the same result. The base's last line:

    SIGNOFF PASS basalt_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Stepping B, respun on that base, missed setup by 0.041 ns at slow (11
endpoints into `u_canceller/cnl_rmw_replica`): a spare nand2 loaded the
base net `u_banks/_02968_`, whose nand3_1 driver slowed by 0.19 ns,
though an untouched base gate on the same two nets computes the same
NAND. The respin now reads such a base gate instead of using a spare
(50acce1). Respun at 50acce1 on R33's base (a copy of its build folder,
the base's stages not run again), stepping B used 22 gates and 1 flop and
23 gates and 4 flops (at most 30 gates a change), and the same
`make signoff THREADS=12` gave:

    SIGNOFF PASS basalt_rx-b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS basalt_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

| sign-off figure | release 1.0.1 (R20) | R33 base | R33 stepping B, second respin |
|---|---|---|---|
| setup at slow, hold at fast | +0.353, +0.077 ns | +0.350, +0.059 ns | +0.281, +0.059 ns |
| power on the workload run | 59.32 mW | 50.64 mW | 50.65 mW |
| cell area | 1,601,714 um2 | 1,515,953 um2 | 1,515,953 um2 |
| IR drop, DRC markers, LVS | 0.096%, 0, clean | 0.113%, 0, clean | 0.111%, 0, clean |

Own scripts on the base: `check-floorplan`, `hold-cells`, `scan-sim` (8
chains) and `reset-sim` pass; `check-clocks` misses at slow (spread
0.383 ns, insertion 3.482 ns) and `check-spares` misses (3.01% of the cell
area, against 2 to 3%). On stepping B, `layer-compare`, `respin-gates`,
`check-floorplan`, `scan-sim` and `reset-sim` pass.

### Release 1.1 targets

Release 1.1 is a power and area recovery, with targets of at most 53.4 mW
on the workload run (sign-off's `power` figure) and at most
1,570,000 um2 of cell area, goals in `signoff/basalt_rx.toml`. R33's base
meets both (50.64 mW, 1,515,953 um2; goals 5 of 5), as R27's routed
database did (50.12 mW, 1,510,704 um2; runs/R27.rst). No release has been
cut from either.

### Open items

`tb/pending` holds the locked row that lets open items be listed while the
repairs are made, and four rows of the project's own scripts: the own
clock report (`clock_report`), the ECO's full route (`eco_route`) and the
flow's convergence before the ECO (`flow_convergence`), each after three
attempts, and the spares' share (`spare_share`, 3.01% on R33, no attempt
made), with R33's figures.

## Release

Release 1.0.1 is commit 9cf6799 as run R20 built it (runs/R20.rst; tag
`release-1.0.1`): one `make signoff THREADS=8` from a clean checkout of that
commit, whose build folder started empty, gave the base's and stepping B's
GDS and SIGNOFF PASS for both:

    SIGNOFF PASS basalt_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS basalt_rx-b: 30 passed; not applicable: rebuilt, levels, faults, record

`signoff run --release` then ran on each revision's files from that run, in
the same worktree. Their last lines:

    SIGNOFF PASS basalt_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS basalt_rx-b: 31 passed; not applicable: rebuilt, levels, faults

Its figures (R20): setup +0.353 ns at slow and hold +0.077 ns at fast on the
base, +0.263 and +0.077 ns on stepping B; power 59.32 mW on the workload
run; cell area 1,601,714 um2; IR drop 0.096%; no DRC marker; LVS clean;
22 gates and 1 flop and 23 gates and 4 flops for stepping B's two changes.
The own clock report missed then as it does now (`clock_report`), and
stepping B went without the scan shift and reset simulations, which ran on
the base only. Release 1.0.1 is rebuilt from its tag in a worktree of its
own: `git worktree add ../rx-1.0.1 release-1.0.1`, then `make signoff
THREADS=8` there. Release 1.0 (tag `release-1.0`, run R17) is superseded.

Both ECOs of the flow run on the current layout: the timing ECO
(`flow/eco.tcl`, a stage of `make`) and stepping B's metal-only respin
(`eco/stepping_b.patch`, `flow/respin.tcl`). No earlier ECO script or patch
is kept outside them.

## Known issues

- Sign-off's `rtl` matches every register with one of the netlist, but
  about 240 next states of products and sums of products (the detector's
  `feed_*`, `power_*` and `energy_*`, the estimator's `product` and
  `s2_x*`, the canceller's `product_*` and `cnl_rmw_replica`) rest on its
  random runs, as its note says (R20: 242 on the base, 289 on stepping B).
  Three changes to the synthesis script did not prove them (runs/R18.rst).
- The ECO routes the whole design again, 76 to 115 minutes, and moves the
  clock tree's wires (`eco_route`). An incremental route stopped on pins of
  unchanged cells (DRT-1231, runs/R24.rst), and routing apart or in the
  stage's own session was slower and not clean (R28, R30).
- Extraction's own ordering of a wire can read a net in pieces where
  several segments and vias meet (R18, R27, R32, R33: tie nets of spare
  gates). The join stage (`flow/join.tcl`) joins such a net only where a
  piece starts or ends on a point of the tree or its path passes through
  one; a piece that meets the tree elsewhere (on a via alone, or inside a
  segment) stops the stage. A joined wire is marked as ordered, so that
  extraction reads it as given; a later route of that net (stepping B's
  respin) clears the mark, and extraction orders the new wire itself.
  Stepping B's respin has no join step of its own.
- The flow frees scan_en and test_mode (2.0 ns of input delay at most,
  0.0 ns at least) so that both modes' register paths are timed, and hold
  repair then puts delay cells on their trees for paths that no mode of
  sign-off times (runs/R27.rst).
- `make signoff` runs the two sign-offs side by side at 4 threads each,
  which fit the machine's 47 GB (R20: 37 GB; R27: 40.8 GB of resident
  memory summed over the run's processes); at 6 each they did not (R19).
- The tree stage's hold repair puts delay cells on setup-critical paths,
  which the ECO takes off again; `make hold-cells` lists those left on the
  final layout. Why the tree stage judges those paths short was not traced.
- The ECO's buffer ahead of an input over the antenna rule has not been
  used by a run since R12: R13 to R20 and R32 had only buffer inputs over
  the rule, which the ECO upsized.
- Stepping B's respin estimates a new net's load from the half perimeter
  of its points, and a detour round held wires can exceed it (R16B:
  163 fF estimated, 282.9 fF extracted, against 300 fF).
- Stepping B's equivalence netlist keeps the base's canceller and copies
  the cone of its one new output from the patched synthesis
  (`scripts/stepb_synth_graft.py`), since the canceller's resynthesis left
  20 product registers undecided (R14B). `rtl` judges the rest.
- Stepping B's respin weighs critical base nets when it places spare
  gates, but does not bound the delay that a new load adds to a weak
  driver: R33's first respin put a spare nand2 on a nand3_1's net and
  lost 0.39 ns there. Where an untouched base gate computes the same
  function on the same nets, its output is read instead (50acce1);
  otherwise only sign-off's timing shows such a loss.
- Stepping B's respin releases held nets at its scratch route's violations
  and reroutes them, which can move base paths (R16B: -0.077 ns on the
  flow's extraction, +0.210 ns at sign-off).
- No stimulus at the ports makes stepping B's priority decide, so the bench
  does not cover it. `make stepb-test` and the arbiter's proof do.
- Mutant survivors on the current RTL (default draw): a constant bit of the
  estimator's gain saturation, the estimator's IDLE compare for a start
  (unreachable, since a start comes only when idle), the canceller's
  symbol-sign advance (seen only when replica generation stalls at a block
  boundary) and a constant bit of the estimator's `next_chip` under `arm`.
- The new directed runs check less than they might. `step_returns` tries
  one random seed, with the fourth frame stopped at its second word only,
  and checks that the returns are taken within EST_DEADLINE + 12,048
  cycles of the step, STEPS and no overrun, not the reports or the
  residual; after its drain it accepts STEPS 3 or 4, since the ports do not
  show whether the last seeding started before the disable.
  `step_counter` checks that STEPS first reads 0 and then 1 within 12,000
  cycles, not the cycle of the change, and reads 8 words of half 1 and 40
  of half 0, the half-1 words inside the packet only for a difference from
  the seeded samples. `early_return` reads PROTOCOL_ERROR once and sees the
  real return's header only through the cancelled flag and the residual.
- The bench's runs take 42 to 46 s together on a loaded machine, over the
  40 s that sign-off advises, which slows gatesim and mutants (its note).
- The model makes a retry eligible after a cancellation since the failed
  return, where the specification and the RTL count from the dispatch. No
  case depends on it.
- The model results list the estimator's and canceller's known weak points
  (leading-edge false candidate at +20 dB, one-sample-late candidates at low
  SNR, the depth's worst seeds set by the noise on the timing fraction).

## Running

The test command, which CI runs on every landing:

    signoff run signoff/basalt_rx.toml --only lock,design,bench,coverage,mutants

The flow, driven by make (outputs under `build/`):

    make synth floorplan pdn place   # stages, each with its checkpoint
    make cts global_route route eco join final gds   # the rest of the flow
    make signoff                     # signoff run on both revisions side by side, and the own scripts
    make flow-ci                     # through global placement, with the CI checks
    make early                       # signoff run --early on the placed database
    make check-floorplan             # floorplan and scan targets
    make power-breakdown             # power by group, unit and clock cell, and cell area by role (sign-off's figures)
    make scan-sim reset-sim          # scan shift and reset simulations of build/flow/6_final.v (SIM_NETLIST= for another)
    make stepb-rtl                   # stepping B: the patched copy under build/stepb/
    make stepb-formal                # stepping B: the arbiter's proof on that copy
    make stepb-test                  # stepping B: directed run of the write-back priority
    make stepb                       # stepping B: the ECO on build/flow/6_final.odb, into build/stepb/flow
    make layer-compare               # stepping B: KLayout XOR of the two GDS files, base layers must be equal
    make layer-compare-selftest      # the layer comparison on small layouts that must fail and pass
    make join-selftest               # the join stage's checks on small wires that must fail and pass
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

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

![Final layout, run R36](runs/R36_layout.png)

The final layout of run R36: the residual and raw SRAMs in two blocks of two
columns by three rows, the logic block between them, and the bank ports in
the channels.

## Targets and results

Figures of run R36 (runs/R36.rst): `make signoff THREADS=12` from a clean
checkout at 8f48de7, whose flow is main's, laid out the base and respun
stepping B on it; the sign-off ran in a second `make signoff` at 9a9a522 on
R36's build folder. Sign-off's figures for timing, power, area, IR drop,
antennas, DRC and LVS, and the project's own scripts for the rest.

| target | specification | R36 base | R36 stepping B |
|---|---|---|---|
| setup at slow, 100 MHz, 5% OCV, 0.3 ns uncertainty (func, shift at 20 MHz) | slack at least 0 | +0.279 ns | +0.197 ns |
| hold at fast, 50 ps uncertainty | slack at least 0 | +0.078 ns | +0.078 ns |
| port budgets, APB at 50 MHz, crossings | met | met (sign-off) | met (sign-off) |
| antenna rule | every net | 0 nets over | 0 nets over |
| DRC, LVS | no marker, clean | 0, clean | 0, clean |
| static IR drop | at most 3% per rail | 0.129% | 0.129% |
| outline, pin sides, keep-outs, scan chains (`check-floorplan`) | 3:1 core from 52% utilization | pass (8 chains) | pass |
| signal layers | Metal1 to Metal5 | pass (sign-off) | pass (sign-off) |
| spare cells (`check-spares`) | 2 to 3% of cell area, every cell within 100 um of a cluster | 2.83%, farthest 99.9 um | spares used by the two changes |
| clock spread and insertion at slow (`check-clocks`) | 0.3 ns, 3.0 ns | **misses**: 0.345 ns, 3.462 ns | not run |
| scan shift through every chain (`scan-sim`) | every chain shifts | pass | pass |
| no control output unknown after reset (`reset-sim`) | none unknown | pass | pass |
| cancelling one packet, window step work (bench) | 9,000 cycles, 1,600,000 cycles | 8,580, 1,554,976 | 8,580, 1,554,976 |
| power on the workload run (release 1.1) | at most 53.4 mW | 50.19 mW | 50.20 mW |
| cell area (release 1.1) | at most 1,570,000 um2 | 1,511,459 um2 | 1,511,459 um2 |
| gates a change, from spares only (`respin-gates`) | at most 30 | | 22 gates and 1 flop, 24 gates and 4 flops |
| base layers against the base's GDS (`layer-compare`) | XOR clean | | clean (metal and via layers changed only) |
| each change equivalent to its RTL, no cell added or moved | proved, none | | proved (equiv, rtl), none (frozen) |
| ECO route (`eco_route`, listed) | 30 min, changed nets only | **misses**: 156 min at 12 threads, 94,827 nets | |
| before the ECO (`flow_convergence`, listed) | setup -0.1 ns, hold -0.02 ns | setup +0.017 ns; hold **misses**: -0.151 ns | |

## Status

The design is not signed off: no single `make signoff` of a clean checkout
of main has yet given SIGNOFF PASS on both revisions. The figures above are
run R36's, whose layout comes from a clean checkout at 8f48de7 (the flow of
main) and whose sign-off ran in a second make at 9a9a522 on its build folder
(runs/R36.rst). There both revisions pass sign-off, antennas included;
stepping B's sign-off ran again alone after the machine's memory ran out
in the first:

    SIGNOFF PASS basalt_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS basalt_rx-b: 30 passed; not applicable: rebuilt, levels, faults, record

Of the project's own scripts, only `check-clocks` misses, on the base at
slow (listed as `clock_report`). Run R37, `make signoff THREADS=12` from a
clean checkout at 9a9a522 with an empty build folder, is the run meant to
sign the design off; it reached the GDS at 19:24 with R36's figures at
every stage up to the ECO's, and its sign-off had not ended at this status
(runs/R37.rst). Release 1.0.1 (section Release) is the last release, and release 1.1, whose targets R36 meets, has
not been cut.

The RTL carries three receiver repairs made since release 1.0.1 (the step's
wait for the estimator, one step counter, and a return to a slot still in
ESTIMATE), each with a directed run in the testbench (runs/R32.rst).

### Spare cells

Gate clusters stand on a grid of 140 um and beside cells that the grid
leaves out of reach. Flop clusters stand beside the logic that stepping B
changes and at as many grid sites, spread evenly, as the spares stage's plan
allows: 2.8% of the final cell area, which the stage takes as 1.28 times the
placed area. The plan leaves room for the gate clusters that the global
route stage and the ECO add for cells that repair puts out of reach. The
spares stage stops where the planned share leaves 2 to 3%, and the global
route stage and the ECO where the share of their own layout does.
`check-spares` measures the final layout.

### Open items

`tb/pending` holds the locked row that lets open items be listed, and
three rows, for three of the project's own checks, each after three
attempts: the clock report (`clock_report`), the ECO's full route
(`eco_route`) and the flow's convergence before the ECO
(`flow_convergence`).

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
- The ECO routes the whole design again, 62 to 156 minutes, and moves the
  clock tree's wires (`eco_route`). An incremental route stopped on pins of
  unchanged cells (DRT-1231, runs/R24.rst), and routing apart or in the
  stage's own session was slower and not clean (R28, R30).
- Extraction's own ordering of a wire can read a net in pieces where
  several segments and vias meet (R18, R27, R32, R33, R34: tie nets of
  spare gates). The join stage (`flow/join.tcl`) joins such a net only where a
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
  memory summed over the run's processes; R34: 38.6 GB used on the
  machine); at 6 each they did not (R19), nor at 4 each beside a 12-thread
  flow run (R36's resumed sign-off, whose stepping B sign-off the kernel
  killed and which ran again alone).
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
- The `queue` run checks a full queue's replacement once: a preamble far
  stronger than the noise candidates takes the place of the last entry and
  is the fifth packet dispatched. It does not check which of several
  entries of the smallest key is replaced (the newest), nor that a
  candidate of equal key is dropped.
- The bench's runs took 80 s together in the test command's run of 31
  December, beside a 12-thread flow run, over the 40 s that sign-off
  advises, which slows gatesim and mutants (its note).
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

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

### Toward release 1.1

Release 1.1 is a power and area recovery on a new base revision, with
stepping B respun on it. Its targets are sign-off's `power` figure at most
53.4 mW on the workload run and a cell area of at most 1,570,000 um2 (10%
and 2% under R20), both as goals in `signoff/basalt_rx.toml`. R26's routed
database met both before the ECO, so their rows left
`signoff/pending`. R27 ran the new base in full (below), but no run of it
is released yet, so the release figures further down are still R20's.

R20's 59.32 mW is half clock network (29.45 mW), of which 12.4 mW are the
tree's 605 buf_16 leaf buffers; registers take 20.73 mW, logic 7.10 mW and
the SRAMs 2.03 mW (an estimate from the kit's typical Liberty). Tie cells,
one for every tied input, take 5% of the cell area (runs/R21.rst,
`make power-breakdown`).

Changes in the flow since release 1.0.1, each judged at the tree stage
with the workload's activity (runs/R22.rst to R26.rst):

- Tie cells are shared by up to eight loads within 40 um (10,377 to 2,198).
- The tree's leaves are buf_4, and eight balance rounds pad clock gates
  before the leaf rounds pad leaves (960 pads, against 1,516 on R20's tree).
- The macros' clock repeaters go in at the tree stage, before timing
  repair. Without them the tree stage saw two macros' A_CLK slew at 2.1 ns
  and repaired hold that the routed layout does not have (runs/R23.rst).
- The ECO reads an extraction made in a session of its own, which removes
  the cause of DRT-1010 (runs/R24.rst).
- `make hold-cells`, one of `make signoff`'s own scripts, lists delay
  cells with over 0.5 ns of hold slack on paths with under 0.5 ns of setup
  slack (47 on R20 before the ECO, 13 on R20's final layout).

| tree stage, placement estimates | R20 | R26 |
|---|---|---|
| power, workload activity | 50.55 mW | 41.30 mW |
| clock network | 24.40 mW | 15.07 mW |
| cell area | 1,576,995 um2 | 1,484,622 um2 |
| tie cells | 11,153 | 3,017 |
| balance pads | 1,516 | 960 |
| hold cells | 1,164 | 1,127 |
| latest register at slow | 3.13 ns | 3.54 ns |

Run R27 (runs/R27.rst) was meant as release 1.1's run: `make signoff
THREADS=8` from a clean checkout of 7639d1c. Its ECO stopped at its last
check on a net that extraction read in pieces (spare_gate_146_lo). The
database was mended in a scratch session and signed off from there, which
showed two faults of the ECO's mending path: the stage saved wires that an
extraction in its own session had rewritten without the router's patches
(226 patches left, 14,823 Metal2 min-area faults in stepping B's routing
check), and the first form of the mend doubled a via. Both are fixed in
the ECO (every extraction in a session of its own; the pin path turned
round, its shapes unchanged), but R27's layout keeps the fault and is not
released. R31 ran the fixed ECO on R27's routed database through the GDS:
the net joined, and the final DEF keeps the router's 166,628 patches
(runs/R31.rst). R27's other figures are those of the new base:

| figure | R20 (release 1.0.1) | R27 |
|---|---|---|
| power, workload run (sign-off's table) | 59.32 mW | 50.12 mW |
| clock network, with its buffers and gates | 29.45 mW | 20.37 mW |
| registers | 20.73 mW | 20.61 mW |
| combinational logic | 7.10 mW | 7.11 mW |
| SRAM macros (estimate, typical Liberty) | 2.03 mW | 2.03 mW |
| cell area, cells | 1,601,714 um2, 108,451 | 1,510,704 um2, 99,950 |
| tie cells | 11,162 | 3,027 |
| hold cells (tree stage, final) | 1,164, 1,817 | 1,117, 1,887 |
| balance pads | 1,769 | 1,193 |
| setup, hold before the ECO (flow's extraction) | -0.653, -0.090 ns | -0.627, -0.205 ns |
| setup, hold at sign-off (slow, fast) | +0.353, +0.077 ns | +0.207, +0.036 ns |
| clock spread, insertion at slow (own report) | 0.357, 3.089 ns | 0.446, 3.623 ns |
| ECO time, nets routed (8 threads) | 115 min, all | 114 min, all (94,498), then 1,109 |
| stepping B gates | 22 + 1 flop, 23 + 4 flops | 23 + 1 flop, 23 + 4 flops |

Power (`make power-breakdown POWER_SIGNOFF=build/signoff/full` on R27's
build, from sign-off's own table) and cell area meet the targets, 53.4 mW
and 1,570,000 um2. On R27's base sign-off passed timing in both modes at
every corner, power, LVS, electrical, equivalence and rtl; its routing and
DRC checks carry the lost patches. Stepping B respun with two changes
inside 30 gates, and its lvs found a short between a patch net and the
clock leaf `clknet_4_6__leaf_pclk`, which the respin's rounds had kept
held; the respin now releases held clock nets where no signal net is left
to release, and stops on any violation that it leaves.

Still open for the release, each in `signoff/pending` with its figures:
the release run itself from a clean checkout of the fixed flow; the ECO's
full route (`eco_route`: routed apart and routed in its own session, R28
and R30, were slower and not clean); the flow's convergence before the ECO
(`flow_convergence`: R25, R26, R29); the own clock report (`clock_report`),
whose spread and insertion grew with the new tree.

A weakness that R27 showed and that is not answered: the flow frees
scan_en and test_mode (2.0 ns of input delay at most, 0.0 ns at least) so
that both modes' register paths are timed, and hold repair then puts delay
cells on their trees for paths that no mode of sign-off times. Before R27's
ECO the worst hold miss was test_mode to u_res4's A_MEN (-0.205 ns); of
the paths that sign-off times, hold missed by 0.141 ns and setup by
0.627 ns (runs/R27.rst). After the ECO the flow's final report reads
-1.406 ns of setup on scan_en's tree, which sign-off does not time.

### Release 1.0.1

Release 1.0.1 rests on run R20 (runs/R20.rst): one `make signoff THREADS=8`
from a clean checkout of main at 9cf6799, a new worktree whose build folder
started empty. It built the base from synthesis to GDS (3 h 9 min),
stepping B from the base's final database, ran `signoff run` whole on both
revisions side by side with `--record`, and every own script. Both
revisions passed in that one run.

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
  In R20 round 2's report is `reports/5_eco_round_congestion.rpt`, and no
  other file appeared in the worktree.
- ECO (4d30b1b, 755c74e): an input port that meets a cell other than a
  buffer, delay cell or diode gets a buffer at its pin, and a net that the
  flow's extraction reads in pieces gets one more path over each run of its
  collinear segments, on metal it already has. Run R18 (clean checkout of
  f5fb247 at 12 threads) failed `parasitics` and `electrical` on one such
  net and one such port; run R19 (755c74e on R18's routed database) passed
  the base's sign-off, and its stepping B sign-off was stopped by the
  out-of-memory killer at 6 threads each (runs/R18.rst, runs/R19.rst).

Run R20:

- Base: `SIGNOFF PASS basalt_rx: 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record`. Setup +0.353 ns at slow (func) and hold
  +0.077 ns at fast; `rtl` 7 of 7 with no `[[retimed]]` entry and every
  register matched (242 next states on the random runs, see the weaknesses
  below); equiv, parasitics and electrical pass; no antenna net, no DRC
  marker (6,816 s), LVS clean, IR drop 0.096%. The stages up to the
  detailed route gave R18's databases to the last bit at 8 threads; the
  ECO's routes drew a few wires otherwise than R19's, with R19's figures.
- Stepping B: `SIGNOFF PASS basalt_rx-b: 30 passed; not applicable:
  rebuilt, levels, faults, record`. Setup +0.263 ns at slow and hold
  +0.077 ns at fast; no cell added, moved or removed; `rtl` 7 of 7 against
  the patched RTL with no `[[retimed]]` entry; base layers equal (own layer
  comparison); 22 gates and 1 flop and 23 gates and 4 flops against 30 (own
  count); the arbiter's proof and the directed priority run pass.
- Release bars: `signoff run --release` on R20's files passed for both
  revisions: `SIGNOFF PASS basalt_rx: 30 passed` and `SIGNOFF PASS
  basalt_rx-b: 31 passed` (section Release).
- Own scripts on the base: floorplan, spares (2.63%, farthest cell 99.9 um),
  scan shift and reset simulations pass; the clock report fails (below), and
  `make signoff` therefore ends `SIGN-OFF FAILED`, from that report alone.

Open, from the own clock report (`make check-clocks`, the row in
`signoff/pending`): at slow the spread of `clk` arrivals over the 9,430
registers is 0.357 ns against 0.3 ns, the insertion 3.089 ns against 3 ns,
and u_res0's A_CLK leads its bank port registers by 0.429 ns, under the
0.5 ns of the window (the other eleven 0.521 to 0.685 ns); typical and fast
pass (spread 0.296 and 0.265 ns), all from R20. The tree was balanced on
placement estimates (R04), on the global routes (R08), and built with a
wide trunk on a non-default rule from Metal2 to Metal5 (R10 to R12; best
0.316 ns at slow on R11). In each run the spread grew once the detailed
router and the ECO's full new route had drawn the leaves (R20: 0.428 ns
after the detailed route on the flow's extraction, 0.357 ns after the ECO).
After three attempts the row stands with this figure, and no further runs
go to it. Sign-off's own clocks check and its hold check at every corner
pass on the same layout.

There is one level, so flat timing across a hierarchy does not apply.

Every figure below is from R20 (9cf6799).

| target | specification | base, R20 | stepping B, R20B |
|---|---|---|---|
| core clock at slow corner | 10 ns | sign-off: setup +0.353 ns (func); flow +0.092 ns extracted | sign-off: setup +0.263 ns; flow +0.010 ns extracted; priority path +0.344 ns |
| APB clock | 20 ns | flow +1.807 ns extracted | flow +7.685 ns extracted |
| hold, all corners and modes | met | sign-off: +0.077 ns at fast (func), +0.084 ns (shift); flow +0.039 ns at fast | sign-off: +0.077 ns at fast (func), +0.084 ns (shift); flow +0.038 ns at fast |
| clock insertion, skew | under 3 ns, under 300 ps | 3.089 ns (miss); skew 0.357 ns at slow (miss), 0.296 typ, 0.265 fast | the base's tree and leaves; not measured apart |
| A_CLK lead | 0.5 to 1 ns | 0.521 to 0.685 ns at slow, but u_res0 0.429 ns (miss) | as the base |
| global route | no overflow | 0 | |
| detailed route | no violation | 0; sign-off routing no open, short or violation | respin route 0; sign-off routing no open, short or violation |
| antennas | none | none (sign-off) | none (sign-off) |
| SRAM output capacitance | 64 fF | passes at every corner (sign-off electrical) | passes at every corner (sign-off electrical) |
| cells | about 31,000 | 68,769 after synthesis (specification, section Cell estimate) | no cell added, moved or removed |
| outline | 3:1 from 52% | 4,955.52 x 1,651.86 um core, 52.5% at the floorplan (own floorplan check) | frozen |
| spare cells | 2 to 3%, none over 100 um | 2.63%, farthest 99.9 um | 22 gates and 1 flop, 23 gates and 4 flops used (30 a change) |
| base layers | equal to the base | | layer comparison: equal; Metal1 to Metal5 and Via1 to Via4 changed |
| despread plus cancel | 9,000 cycles | 8,580 (`FIGURE cancel_cycles`) | 8,580 (bench on the patched RTL) |
| detection pass | about 131,250 at 8 lanes | 135,184 (`FIGURE pass_cycles`) | 135,184 (bench on the patched RTL) |
| step work | 1,600,000 cycles | 1,554,976 worst step (`FIGURE step_cycles`) | 1,554,976 (bench on the patched RTL) |
| bench | every run passes | 16 of 16 items; gatesim 24 of 24 | 16 of 16 items; gatesim 24 of 24; `make stepb-test` and `make stepb-formal` pass |
| coverage | 90% lines and branches | 99.10% lines, 98.52% branches | 99.11% lines, 98.52% branches |
| mutants | 85% of 30, 70% of 20 control | 93.3%, control 90% | 90%, control 90% |
| power | | 59.3 mW, workload run | 59.3 mW, workload run |
| static IR drop | 3% a rail | 0.096% (1.15 mV) | 0.093% (1.12 mV) |
| LVS | clean | clean | clean |
| DRC | clean | no marker (6,816 s) | no marker (6,626 s) |
| equivalence, rtl, parasitics | pass | pass; rtl with no `[[retimed]]` entry | pass; rtl with no `[[retimed]]` entry |

### Release 1.0

Release 1.0 rests on run R17 (runs/R17.rst), one `make signoff THREADS=8`
from a clean checkout of 4069fe3. There stepping B passed (`SIGNOFF PASS
basalt_rx-b: 30 passed`) and the base's sign-off failed on `rtl` alone,
whose `[[retimed]]` entry left 48 registers to random cycles that in that
run never moved them; `signoff run --release` on the same files passed both
revisions. Release 1.0.1 removes the cause (above).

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
  In R20's sign-off 242 of the base's 31,158 compare points and 289 of
  stepping B's 31,152 rest on the random runs; stepping B's release run on
  the same files left 243, so the count varies between runs on equal
  inputs.
- The ECO routes the whole design again, which moves the clock tree's wires
  (R20: spread 0.428 ns after the detailed route on the flow's extraction,
  0.357 ns after the ECO), and it is the longest stage (106 minutes on R17,
  115 on R20, both at 8 threads). DRT-1010, which stopped the
  incremental trials on R09 and R11, came from extraction in the same
  session: it rewrites each stored wire as one ordered path, and the router
  misreads the turn into an extended macro-pin or port end as a diagonal
  (2,450 such nets on R20's routed database once extracted, none as stored).
  The ECO now reads parasitics extracted in a session of its own. An
  incremental route on R20's database then read every kept wire but stopped
  early in its first pass on DRT-1231 at eight pins of unchanged cells, each
  across the edge of a router tile with its one access point on the far
  side, so the ECO still routes the whole design again (runs/R24.rst).
- Two sign-off runs side by side, as `make signoff` starts them, fit the
  build machine's 47 GB at `THREADS=8` (4 threads each: R15, R17, R20; in
  R20 37 GB were in use at the highest reading taken), and a third beside
  them did not (R15B). At `THREADS=12` (6 threads each) they did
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
  scan input) has not been used by a run: R13 to R20 had only a buffer's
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

In both, the record check passed 19 of 19 figures against runs/signoff.csv
as R20's `--record` wrote it, and DRC notes that the kit's extra rules are not run for a
release of over 10,000 cells. The hand-off views (`make views`) were not
written again from R20's build.

What the release does not have: the own clock report's row (section
Status), which stands after three attempts.

Release 1.0.1 is rebuilt from its tag in a worktree of its own, whose
build folder starts empty: `git worktree add ../rx-1.0.1 release-1.0.1`,
then `make signoff THREADS=8` there. The commits after it change the flow
toward release 1.1 (section Toward release 1.1).

Release 1.0 is commit 4069fe3 as run R17 built it (runs/R17.rst, tag
`release-1.0`). Its `--release` runs gave:

    SIGNOFF PASS basalt_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS basalt_rx-b: 31 passed; not applicable: rebuilt, levels, faults

but the base's sign-off in R17's own `make signoff` failed on `rtl`
(section Status, Release 1.0). `make views THREADS=2` wrote the hand-off
views of both revisions from R17's build (section Running); none is
committed.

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
    make power-breakdown             # power by group, unit and clock cell, and cell area by role (sign-off's figures)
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

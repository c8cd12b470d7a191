R27: the release 1.1 flow from a clean checkout; stopped at the end of the ECO, then signed off from a mended database
======================================================================================================================

Run R27 is ``make signoff THREADS=8`` in a new worktree of main at 7639d1c,
whose build folder started empty (27 December, 08:05), meant as release
1.1's run. Its flow is R26's (tie sharing, buf_4 leaves, gate rounds, macro
repeaters at the tree stage, the ECO's extraction in a session of its own)
with the ECO's full route; 7639d1c adds the cap of 4 threads on each
revision's sign-off (below). Beside it ran the trials R28 to R30 and, for
a while, a trial at 3 threads (R29's second), so its stage times are those
of a shared machine.

Flow
----

Stage times from the log files' times:

==========================  ========  =========================================================
stage                       time      result
==========================  ========  =========================================================
synthesis to scan           3 min
placement and repair        8 min
clock tree and repair       25 min    setup -0.153 ns at slow, hold -0.023 ns at fast
global route                9 min     no overflow (28.26%); balanced: setup -0.984, hold
                                      -0.168, spread 0.200 ns (R26's figures)
detailed route              46 min    no violation
ECO                         114 min   two rounds; stopped by its own check (below)
==========================  ========  =========================================================

The ECO's lines::

    ECO before: setup -0.627 ns, hold -0.205 ns, antenna nets 47, capacitance pins 0, clock skew 0.330 ns (latest 3.516), leads over 0
    LEAD_RAISE u_banks/u_raw3.u_sram.u_macro lead_ns 0.411 tap moves to clknet_1_1_0_clk_regs
    LEAD_RAISE u_banks/u_res3.u_sram.u_macro lead_ns 0.472 tap moves to clknet_1_0_0_clk_regs
    LEAD_RAISE u_banks/u_res4.u_sram.u_macro lead_ns 0.347 tap moves to clknet_1_1_0_clk_regs
    [INFO RSZ-0032] Inserted 528 hold buffers.
    ECO cells added or resized 534
    ECO nets cleared for routing 94498
    ECO round 2 before: setup -1.491 ns, hold -0.074 ns, antenna nets 1
    [INFO RSZ-0032] Inserted 233 hold buffers.
    ECO round 2 cells added or resized 234, buffers upsized or added for antennas 1, nets cleared 1109
    ECO nets in pieces on extraction: 1 spare_gate_146_lo
    ECO net spare_gate_146_lo: 0 paths over runs of collinear segments
    ECO nets in pieces after the paths over runs: 1 spare_gate_146_lo
    Error: eco.tcl, 674 nets still in pieces on extraction: spare_gate_146_lo

The detailed route at 8 threads drew other wires than R26's at 6 (setup
-0.627 against -0.695 ns before the ECO), so the stages up to the global
route repeat across thread counts and the detailed route does not.

The net in pieces
-----------------

On extraction, the pin ``spare_gate_146_2/B`` (node 129 of the net) had a
resistor to nothing else. The net's stored wire, decoded, ends with a path
of its own that starts at that pin::

    PATH Metal1
    POINT 2604000 1491000
    ITERM spare_gate_146_2/B
    TECH_VIA Via1_YY
    POINT 2604000 1487640

Its end lies on a Metal2 point of a branch that comes down to a via there
(junction 21 of the wire, at 2604000 1487640), and extraction does not
join a path's end to another path's point. The paths over collinear runs
of R18's form took only plain two-point paths, of which the net has none.
Fix, first form (46fe057, ``flow/split_nets.tcl``): such a pin path got a
mirror, a second copy as a branch from that point, and the runs were
counted on every path. On R27's database, in a scratch session::

    SPLIT net spare_gate_146_lo: 1 pin paths mirrored, 0 paths over runs of collinear segments
    PATCH still in pieces 0:

The mended database was written as R27's ``5_eco.odb`` (the stopped one
kept as ``5_eco_stopped.odb``), and ``make signoff THREADS=8`` was started
again in the same worktree at 11:42; it went on from the final stage. R27
is therefore not a clean run from one commit.

Two faults of the stage showed in the sign-off of that database (below):

- The stage saved its database after an extraction in its own session,
  which is the path that a net in pieces takes (first seen here; R18's
  ECO had routed again after it). That extraction rewrites every stored
  wire as one ordered path and drops the router's patches: R27's
  ``6_final.def`` has 226 ``RECT`` patches where R20's has 164,107, and
  stepping B's routing check found 14,823 Metal2, 3,238 Metal3 and 1,458
  Metal4 min-area faults. Stacked vias without their patch, such as
  ``_0003_`` at 2572.800 1593.900 um, are the faults.
- The mirror left two equal Via1 cuts on the pin, which the routing check
  read as ``Cut_Short/Via1`` on spare_gate_146_lo at 2604.000 1491.000 um.

Fix, second form (991f0bb): every extraction of the ECO runs in
a session of its own on a saved database (the second round's and the last
one too), so the stage never saves wires that extraction has rewritten; and
a pin path that ends on another path's point is turned round rather than
copied: the wire is encoded again with that path as a branch from the
point, its points, extensions and vias in reverse order, ending on the pin,
and every other path, patch and rule as it was. On R27's stopped database
(scratch session)::

    SPLIT net spare_gate_146_lo: 1 pin paths turned, 0 paths over runs of collinear segments
    PATCH still in pieces 0:

and the net's shapes, listed from the wire before and after (43 segments
and vias), are the same. The patches that R27's saved database lost cannot
be had back from it, so R27's layout stays as it is and the release needs a
new run.

Final stage
-----------

The final stage's report (flow's extraction, scan_en and test_mode free)::

    TIMING slow clk setup_wns_ns -1.406 setup_tns_ns -136.748 endpoints 29200 hold_wns_ns 0.059 hold_tns_ns 0.000
    TIMING fast clk setup_wns_ns 2.814 setup_tns_ns 0.000 endpoints 29200 hold_wns_ns -0.014 hold_tns_ns -0.123
    WORST -1.406 scan_en -> u_banks/res_capture[47]$_DFF_P_/SCE

Every path under -0.9 ns starts at ``scan_en``. The flow frees scan_en
with 2.0 ns of input delay at most and 0.0 ns at least, so that both modes'
register paths are timed. Against the 0.0 ns and the clock's insertion,
hold repair put delay cells on the scan_en tree: on the worst path three
from the tree stage (``hold29116``, ``hold29117``, ``hold29121``, about
0.6 ns each at slow) and one from the ECO (``hold31002``) where it drives
0.211 pF, 1.717 ns at slow. Sign-off holds scan_en by case analysis in both modes,
where no path from it is timed. This is a weakness of the flow's
constraint, not of the layout that sign-off judges: it spends hold cells
on paths that no mode has, and hides real slack in the flow's figures.

Before the ECO, by path
-----------------------

A scratch timing session on R27's ``5_route.odb`` with the ECO's own
extraction (``5_eco_before.spef``, slow and fast loaded, the flow's SDC as
the ECO reads it) gave the ECO's figures, then the same with the paths from
scan_en and test_mode set false, as sign-off's modes have them (both ports
held by case analysis)::

    ALL setup -0.627 hold -0.205
    NO_TEST_PORTS setup -0.627 hold -0.141
    NO_TEST_PORTS hold endpoints failing 208

    HOLD -0.205 test_mode -> u_banks/u_res4.u_sram.u_macro/A_MEN
    HOLD -0.178 scan_en -> spare_flop_193_flop/SCE
    HOLD -0.141 u_banks/res_write_data[308]$_DFF_P_/Q -> u_banks/u_res4.u_sram.u_macro/A_DIN[52]
    SETUP -0.627 u_banks/seed_read_valid$_DFFE_PN0P_/Q -> u_banks/u_res0.u_sram.u_macro/A_ADDR[2]
    SETUP -0.435 u_scheduler/slot_state[4]$_DFFE_PN0P_/Q -> u_scheduler/rpt_data[7]$_DFF_P_/D
    SETUP -0.090 u_banks/u_chan_es.cancel_select[7]$_DFF_PN0_/Q -> u_banks/cnl_rdata[63]$_DFF_P_/D

The worst hold miss is a path from test_mode, and the next ones from
scan_en, which no mode of sign-off times; of the paths that sign-off times,
hold misses by 0.141 ns at the data inputs of u_res4, the macro whose lead
(0.347 ns) is under the window, and setup by 0.627 and 0.435 ns on two
paths. A first session without the flag that marks the tree as built read
the clocks as ideal (setup -2.231 ns on scan_en) and was discarded.

Sign-off of the mended database
-------------------------------

Base (``signoff run signoff/basalt_rx.toml -j 4 --record``, build/signoff/full):
timing passed in both modes at every corner (setup +0.207 ns at slow and
hold +0.036 ns at fast in func; hold +0.038 ns in shift), and so did power,
equivalence, rtl (7 of 7), LVS, electrical, parasitics, IR drop and
gatesim. ``make power-breakdown POWER_SIGNOFF=build/signoff/full`` read
sign-off's table: 50.120 mW (clock network 20.368, registers 20.614, logic
7.113, SRAM macros 2.027 as an estimate), cell area 1,510,704 um2 in 99,950
cells (hold cells 1,887, balance pads 1,193, ties 3,027). The layout checks
carry the lost patches::

    FAIL  routing      5 of 9 items passed, 5279 s
            fail rules/Cut_Short/Via1: 1 ... spare_gate_146_lo at 2604.000 1491.000 um
            fail rules/Min_Area/Metal2: 14812 ... _0003_ at 2572.800 1593.900 um, ...
            fail rules/Min_Area/Metal3: 3242 ...
            fail rules/Min_Area/Metal4: 1458 ...
    FAIL  drc          3 of 8 items passed, 5649 s
            fail rule/M2.a: 12 of '5.17. M2.a: Min. Metal2 width: 0.2 μm.' at (4006.89, 1330.56) ...
            fail rule/M2.b: 11 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (52.64, 351.34) ...
            fail rule/M2.d: 80601 of 'Min. Metal2 area (µm²) = 0.144' ...
            fail rule/M3.d: 14186 of 'Min. Metal3 area (µm²) = 0.144' ...
            fail rule/M4.d: 6676 of 'Min. Metal4 area (µm²) = 0.144' ...

Its last line, and the own scripts after it::

    SIGNOFF FAIL basalt_rx (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, rebuilt, levels, faults, record
    FLOORPLAN CHECK PASSED
    SPARES clusters 288 spare_cells 3417 spare_flops 273 spare_area_um2 44311 cell_area_um2 1510704 share_pct 2.93 cells_beyond_100um 0 farthest_um 99.5
    HOLD_CELLS cells 1887 listed 0 without_setup_path 15 hold_over_ns 0.5 setup_under_ns 0.5
    SCAN PASS
    RESET PASS 212 samples of the control outputs, none unknown

and ``make check-clocks`` failed at slow (spread 0.446 ns, insertion
3.623 ns, u_res0's lead 0.459 ns) and on the spread at typical (0.371 ns)
and fast (0.338 ns). Mutants passed (2 of 2 items). The spares' share,
2.93% of the smaller cell area, lies near the top of the 2 to 3% band.

The M2.a and M2.b markers lie on the rows of the macros' pins (y 351.34
and 1330.56 um), where R24 saw extraction's rewrite turn into the pins'
extended ends; they were not looked at one by one.

Stepping B (``make stepb`` at 4 threads, then its sign-off): the respin
made two changes, 23 gates and 1 flop (u_arbiter.turn) and 23 gates and 4
flops (saturation_flag), and left ``RESPIN drc 3``: after one release round
the three violations named no held signal net. Its sign-off passed timing,
equivalence, frozen, IR drop and the rest up to::

    FAIL  lvs          9 of 10 items passed, 1833 s
            fail shorts: 1 shorts: clknet_4_6__leaf_pclk [u_regs/apb_prdata[12]$_DFFE_PN0P_/CLK (2468.88, 69.93)] with stepb_u_regs__0422 [spare_gate_273_1/X (2472.48, 515.97)]
    FAIL  routing      4 of 10 items passed, 2535 s
            fail rules/Short/Metal2: 1 ... clknet_4_6__leaf_pclk and stepb_u_regs__0422 at 2474.400 516.600 um

besides the base's min-area faults. Its last line and own scripts::

    SIGNOFF FAIL basalt_rx-b (not signed off): 27 passed; failed: routing, drc, lvs; not applicable: rebuilt, levels, faults, record
    LAYERS PASS no layer outside the metal and via layers differs
    GATES PASS

with ``make stepb-formal`` (the arbiter's proofs) and ``make stepb-test``
(``BENCH PASS``) passing. Fix (991f0bb): a release round whose
violations name no held signal net releases the held clock nets that they
name, and the respin stops on any violation that it leaves. The respin of
991f0bb on R27's base, in a scratch folder at 4 threads::

    RESPIN patch release round 2: 2 held nets at the violations: clknet_4_6__leaf_pclk u_banks/clock_pad28155_net
    RESPIN patch route: 0 violations left
    RESPIN antenna1 route: 0 violations left
    RESPIN drc 0 antenna nets 0:

Not run: stepping B's sign-off on that scratch respin, and ``make views``.

Memory (sum of resident sizes over the run's process tree, sampled every
15 s, which counts shared pages more than once): R27's first part, from
synthesis to the ECO, peaked at 8.2 GB. From the final stage on, with both
sign-offs side by side at 4 threads each (the cap of 7639d1c), it peaked at
40.8 GB at 13:12 (``END peak_kB 40829968``, run ended 14:01), while the machine as a whole used 45.0 of its 47 GB, R31's
ECO and a scratch respin (about 8 GB) running beside it. At 13:22 each
sign-off's own process held 7 to 9 GB and stepping B's DRC ran three
KLayout processes of 3 to 4 GB. The cap keeps make signoff at this figure
at any THREADS from 8 up; a machine with other runs on it has under 2 GB
to spare.

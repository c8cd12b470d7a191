R18: release 1.0.1, one make signoff from a clean checkout at f5fb247, both revisions
====================================================================================

Run R18 is ``make signoff THREADS=12`` in a new worktree of main at f5fb247,
whose build folder started empty. It built the base from synthesis to GDS at
12 threads, then ran stepping B's ECO at 6 threads on the base's final
database and ``signoff run`` on both revisions side by side (6 threads each,
both with ``--record``), and every own script. Release 1.0.1 rests on this
run.

What changed since R17
----------------------

Two changes, both in f5fb247:

* RTL. The detector held its stage-1 valid in ``word_valid_1`` and
  ``shift_enable``, which load ``word_valid`` with the same reset, and the
  scheduler held ``near_lower[0]`` beside ``incoming_position[0]``, which
  always equals it (adding 2 leaves bit 0). Synthesis merged each pair, and
  the ``[[retimed]]`` entry that answered the missing partners put the
  detector's energy registers on ``rtl``'s random cycles, which in R17 never
  moved them. Each value is now one register: the group energy loads on
  ``shift_enable``, and ``near_lower[0]`` is ``incoming_position[0]``. The
  ``[[retimed]]`` entry is gone from both configurations (specification,
  section RTL freeze; design review, row 40).
* Congestion reports. ``global_route`` keeps the report's name as the
  address of its argument's text: in the installed OpenROAD,
  ``grt::GlobalRouter::setCongestionReportFile(char const*)`` is one
  instruction, ``mov %rsi,0x2d0(%rdi)``, which stores the pointer and copies
  nothing. A later incremental update writes its report under that address,
  whatever the Tcl argument's memory then holds. On a small placed block
  (the flow scripts' example design gcd, routed with its layers 90% blocked so that
  every route congests), a ``global_route -end_incremental`` with no report
  name wrote its report under the name given to the earlier, full
  ``global_route`` (``first.rpt``, written again); there the freed memory had
  not been reused, so the name was still whole. R17's stray file fits this:
  round 2 started its incremental route with no report name, the last name
  given was the argument of the ECO's full route, long freed, and the
  report named in round 2's ``-end_incremental`` was not written, so the
  report came from an update before it, under bytes that no longer held a
  path. This was read from R17's log and files, not repeated.
  ``flow/setup.tcl`` now keeps every report name for the whole run
  (``congestion_report``), and every ``-start_incremental`` names its report,
  so that a report written later lands under its own name.

The synthesized netlist differs from R17's: 68,781 cells against 69,059
(detector 16,256 against 16,337, scheduler 9,808 against 9,973, and the
estimator, whose RTL did not change, 17,311 against 17,343 in ABC's mapping).
The flow therefore ran from synthesis, unchanged.

Before the run: rtl on the first placed layout
----------------------------------------------

``signoff run --only rtl`` with ``files.odb`` at R18's ``4_scan.odb`` (placed,
scan chains stitched) and ``files.synth`` at its ``1_synth.v``, 335 s, in a
scratch configuration that is not committed::

    PASS  rtl          7 of 7 items passed, 335 s
        note: not a full proof: 242 of 31158 compare points rest on 20000 random cycles

Every one of the RTL's 9,203 registers has a netlist partner, with its clock,
edge, reset and set proved; 8,961 next states are proved. No register is
merged or left without a partner. The 242 undecided next states are all
outputs of products or sums of products: the detector's ``feed_i`` (24),
``feed_q`` (26), ``power_even`` and ``power_odd`` (23 each), ``energy_even``
(8) and ``energy_odd`` (9); the estimator's ``product`` (11) and
``s2_x0_i``, ``s2_x0_q``, ``s2_x1_i``, ``s2_x1_q`` (10, 9, 9, 9); the
canceller's ``product_high`` and ``product_low`` (11 each) and
``cnl_rmw_replica`` (59). They rest on the check's 64 random runs of 20,000
cycles, which compare values and need not move anything.

Three changes to the synthesis script were each judged the same way, with
``files.odb`` at the synthesized database (synthesis alone, not committed):

=====================================================  =================  ==========
synthesis                                              cells after ABC    undecided
=====================================================  =================  ==========
as committed (R18's first layout)                      68,781             242
ABC script without ``dch -f``                          70,598             286
``synth -noshare`` (no resource sharing)               68,828             241
generic stage with ``opt -fast`` and ``opt``, no
``-full`` (``synth -run begin:fine``, then by hand)    69,610             213
=====================================================  =================  ==========

None proves the products, so the script stays as it was, and the 242 stay on
the random runs (README, weaknesses).

Bench, coverage and mutants on the changed RTL, ``signoff run --only
design,bench,coverage,mutants -j 2`` from main at f5fb247 beside the run: 16 of 16
runs pass; lines 99.10%, branches 98.52%; mutants 28 of 30 (93.3%) and control
18 of 20 (90%), with R17's survivors (the estimator's gain saturation
constant and IDLE compare, the canceller's ``u_chips.advance`` and the
estimator's ``next_chip`` constant). Stepping B's patch applies to the changed
RTL with no offset (``patch --dry-run``), since it touches neither file.

Flow
----

Stage times from the log files' times:

==========================  ========  =========================================================
stage                       time      result
==========================  ========  =========================================================
synthesis to scan           3 min     68,781 cells
placement and repair        9 min
clock tree and repair       21 min    setup -0.210 ns at slow, hold +0.045 ns at fast
global route                8 min     no overflow
detailed route              20 min    no violation
ECO                         75 min    two rounds
final views and GDS         2 min
==========================  ========  =========================================================

The base took 2 h 18 min to GDS at 12 threads (R17: 2 h 57 min at 8). The
global route's picture is runs/R18_congestion.png, with the 16 entries of
the congestion report that the router wrote during its passes in red; its
final table has no overflow. R19 keeps this global route. The
ECO's first lines and its last::

    ECO before: setup -0.653 ns, hold -0.090 ns, antenna nets 57, capacitance pins 0, clock skew 0.428 ns (latest 3.184), leads over 0
    ECO round 2 before: setup -1.074 ns, hold -0.003 ns, antenna nets 2
    ECO after: setup 0.041 ns, hold 0.040 ns, capacitance pins 0, clock skew 0.346 ns (latest 3.076)

Round 2 wrote its congestion report to ``reports/5_eco_round_congestion.rpt``
(14:00, 46 entries), and no other file appeared in the worktree. That report
is byte for byte the round-1 report ``5_eco_congestion.rpt``: the router
writes the congestion it holds from its last full route.

Sign-off in R18
---------------

The base's ``signoff run -j 6 --record`` failed two checks and was stopped
once stepping B's sign-off had shown the same two, with DRC and mutants
still running; every other check it had finished passed, among them ``rtl``
(7 of 7 items, no ``[[retimed]]`` entry; 8,961 of 9,203 next states proved,
242 on the random runs), equiv, routing, LVS, gatesim, antenna, IR drop and
the timing checks::

    FAIL  parasitics   0 of 3 items passed, 496 s
        fail slow_1p08V_125C: 1 of 104420 loaded nets have no or partial parasitics (unrouted or open?): spare_gate_250_lo
    FAIL  electrical   18 of 19 items passed, 498 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[6]

* ``scan_in[6]`` drives the first flop of its chain (``SCD`` of
  ``u_detector/feed_i[78]``) and a diode straight from the pin, from the
  scan stage on. ``buffer_ports`` at global placement leaves out inputs that
  nothing reads yet, and a scan input is read only once its chain is
  stitched. In R17's final database each of the eight scan inputs met a
  cell that repair had put there (five buffers for the wire, three delay
  cells for hold); in R18's, ``scan_in[6]`` met none.
* ``spare_gate_250_lo``, the tie-low net of one spare cluster, is routed and
  whole (LVS and the routing check pass), but the extraction reads it as two
  resistor networks: the tie cell with seven of the inputs, and a diode with
  the other six. The router's wires meet at (4842.72, 701.40) um on
  Metal2, where four of the net's segments and a Via1 to ``spare_gate_250_2/A`` end; the
  extractor, and OpenDB's ``orderWires`` on the same database, end one tree
  there and start another from the diode. The net is in pieces in the flow's
  own extraction from the detailed route on (``5_eco_before.spef``), and it
  is the only such net (R17's final extraction has none).

Stepping B's respin on R18's base (6 threads) left no violation and no
antenna net; its sign-off failed the same two checks on the same net and
port and was stopped with the base's. The own scripts ran: the floorplan
check and the layer comparison's self-test passed; the clock report failed
at slow only (insertion 3.076 ns over 3 ns, skew 0.346 ns over 0.3 ns,
``u_res0`` leading by 0.425 ns) and passed at typical and fast (skew 0.279
and 0.247 ns).

Both faults are answered in the ECO (run R19, runs/R19.rst). An input port
that meets any cell other than a buffer, a delay cell or a diode gets a buffer
at its pin after hold repair (4d30b1b). A net that the flow's own extraction
leaves in pieces gets one more path over each run of its collinear segments
that touch end to end, on metal that the net already has (755c74e); the stage
stops if a net stays in pieces. A second route of the net alone, tried first
on R18's final database (``detailed_route`` after destroying its wire, in a
session of its own at 2 threads), left ``spare_gate_250_lo`` in pieces
again, and the extraction of that trial found 107 more nets in pieces, most
of them clock nets whose wires the router had redrawn in its repair passes.
With the paths over the net's four runs (Metal2 at x = 4842.72 um and at
y = 701.40 and 704.76 um, Metal3 at y = 705.60 um) the extraction of R18's
final database read every net whole. A trial with one such path alone, over
the Metal2 run through the meeting point, gave the same, and ``orderWires``
then made one tree of the net. The stages before the ECO keep R18's
databases.

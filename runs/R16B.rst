R16B: stepping B with the respin's load checks, signed off
==========================================================

Run R16B is ``make stepb THREADS=4`` at commit fada7cb on R14's final
database (``STEPB_BASE`` pointing at R14's build folder), followed by
``signoff run signoff/basalt_rx_b.toml -j 4 --record``, ``make stepb-formal
stepb-test``, the layer comparison and its self-test, and ``make
respin-gates``. R14's final database is the base: the flow's inputs have not
changed since ca60e52, and R15's detailed route at 014e067 gave the same
database to the last bit (runs/R15.rst). The sign-off configuration's pending
list held only the clock report's row.

Result::

    SIGNOFF PASS basalt_rx-b: 30 passed; not applicable: rebuilt, levels, faults, record

This is stepping B's first SIGNOFF PASS. It is not one ``make signoff`` from
a clean checkout: the base came from R14's run, and the steps above were
started one by one.

Causes of R14B's failures and the fixes
---------------------------------------

R14B failed electrical, routing, lvs, equiv and record (runs/R14.rst). Each
cause, read from R14B's reports and logs:

* Capacitance. R14B's respin log placed the flag's OR of the east channels
  (``spare_gate_207_4``, gate 43) beside the east channel and the OR after it
  (gate 44, ``spare_gate_34_4``) beside the west one, so ``stepb_net42`` ran
  2.4 mm across the die: 318.1 fF against 300 fF. The spare cost counted a
  net on two pins of a gate twice (the OR is an ``a21o`` with both AND inputs
  on one net), which drew gate 44 toward the west as strongly as the other
  two nets drew it east; and each gate was chosen only once, before the gates
  after it were placed. Fix: a net counts once per gate, and every gate is
  chosen again with all other points in place until none moves by more than
  a micron (``flow/respin.tcl``, section Refinement). Gate 44 now sits at
  (2333.0, 803.2) um between the channels and the register file.
* Fanout. The four buffers at 9 loads (``fanout22775``,
  ``u_banks/fanout19234``, ``u_banks/fanout19238``,
  ``u_banks/fanout19242``; the others over 8 were over in the base too)
  drive reset nets: the respin attached each new register's reset pin to the
  nearest reset net without counting its loads. R14's record named the
  equivalent-net reads as the cause; that was wrong. Fix: the reset pin takes
  the nearest reset net with room under the limit of 8, and a new
  register's data pin goes through the same fanout rule as a gate's input.
* Short (routing and lvs). The antenna round's diode left its cluster's tie
  net wired to the diode's pin; the tie net is now routed again with the
  repaired net (committed after R14). In R16B the round put
  ``spare_gate_28_8`` on the reset net ``u_banks/net24879`` and routed it
  with ``spare_gate_28_lo``; sign-off's routing and lvs pass.
* Equivalence. The patched RTL adds one output to the canceller
  (``replica_half_next``). Its resynthesis maps the whole canceller again:
  the cell counts differ in most types (for example 1,125 against 1,086
  ``nor2_1``), and the two products' registers came out in a structure that
  equiv could not decide against the layout, which keeps the base's cells.
  Fix: ``scripts/stepb_synth_graft.py`` writes equiv's netlist as the patched
  synthesis with the canceller taken from the base's synthesis plus the
  26 cells of the new output's fan-in cone, which end at registers matched by
  name. It stops if the module gains an input or a register or changes a
  port (tried on ``apb_regfile``, which gains an input, and on
  ``sample_banks``, which gains registers: both stop). ``rtl`` still
  compares the layout with the patched RTL itself. Run alone on R14B's layout
  with this netlist, ``signoff run --only equiv`` passed 6 of 6 items in 42 s.
* Record. ``make signoff-stepb`` records since after R14; R16B ran with
  ``--record`` and runs/signoff.csv has its ``basalt_rx-b`` rows.

The patch also loses a stray ``rtl/basalt_rx.sv.orig`` that it used to
create in the patched copy; synthesis never read it.

The respin
----------

From the respin's log (4 threads, 34 minutes with the timing reports)::

    RESPIN refinement pass 1: u_regs/saturation_flag gate 44 moves from spare_gate_35_4 to spare_gate_112_4, 3629.4 um to 2678.0 um
    RESPIN refinement pass 2: u_regs/saturation_flag gate 43 moves from spare_gate_201_4 to spare_gate_202_4, 2175.8 um to 2128.7 um
    RESPIN load of stepb_net42: 1160 um, about 163 fF, driven by spare_gate_202_4 sg13g2_a21o_1 (limit 300 fF)
    RESPIN change u_banks/u_arbiter.turn: 23 gates, 1 flops
    RESPIN change u_regs/saturation_flag: 23 gates, 4 flops
    RESPIN antenna round 1: u_banks/net24879 takes spare_gate_28_8 at (1059.1, 436.6)
    RESPIN released nets 23 ...
    RESPIN other nets with changed wires 21 ...
    RESPIN drc 0 antenna nets 0:

Eight refinement moves in two passes, all in the flag's change; the
priority's gates stayed where R14B put them. No new net's estimate passed 70%
of its driver's limit, so no repeater was taken.

Flow extraction (``make stepb``'s timing reports): setup -0.077 ns at slow on
``u_estimator/est_rd_word[1]`` into ``u_canceller/cnl_rmw_replica[52]`` (TNS
-0.549 ns, R14B -0.074 ns), hold +0.179 ns at slow and +0.049 ns at fast;
the priority path +0.498 ns at slow (R14B +0.508 ns) and the flag's
+3.234 ns. An OpenROAD report of capacitance, fanout and slew on the flow's
extraction at slow listed no pin that the base's sign-off report does not
already list.

Sign-off
--------

``signoff run signoff/basalt_rx_b.toml -j 4 --record``
(build/signoff/stepb, 97 minutes; DRC 5,829 s, rtl 4,162 s, mutants
4,234 s):

* setup +0.210 ns at slow (func), on the flow's worst path; shift +2.566 ns;
  hold +0.0805 ns at fast in both modes, +0.238 ns at slow;
* electrical 19 of 19: the largest load is ``spare_gate_202_4/X`` at
  282.9 fF against 300 fF at slow (253 fF at typical); no fanout over 8;
* frozen 6 of 6 and the goals: no cell added, moved, removed or resized,
  177 nets rerouted;
* equiv 6 of 6; rtl 7 of 7 (280 of 31,199 compare points on 20,000 random
  cycles, the canceller's products, as in the base);
* routing, antenna, lvs (310,933 instances) and DRC (862 rules) clean;
* IR drop 0.135% (1.62 mV) on VDD; power 58.56 mW on the workload run;
* bench 16 of 16, gatesim 24 of 24, coverage 99.11% lines and 98.52%
  branches, mutants 90% (27 of 30) and control 90%.

Own scripts on R16B: ``make stepb-formal`` and ``make stepb-test`` passed
(the directed run: write-backs won 1,836 contentions at seven words and
none below four); the layer comparison's self-test passed and the comparison
found every base layer equal, with Metal1 to Metal5 and Via1 to Via4
changed; ``make respin-gates`` passed (23 and 23 gates against 30).
``make views-stepb`` (2 threads) wrote every view of stepping B.

What stays weak
---------------

* The load estimate missed: ``stepb_net42`` spans 1,160 um between its
  points and the respin read about 163 fF, while extraction gives 282.9 fF,
  so the scratch route, which goes round the held wires, drew it about twice
  as long. The net passes with 17 fF to spare. The estimate's factor comes
  from R14B's net, which ran nearly straight; no rule yet foresees detours.
* The base has six free ``buf_4`` spares, none near the east channels, so a
  repeater there could not have been taken.

Release bars
------------

``signoff run signoff/basalt_rx_b.toml --release -j 5`` at 1b26856, on the
same stepping B files (build/signoff/release_stepb), beside the same run of
the base on R15's files::

    SIGNOFF PASS basalt_rx-b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS basalt_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed on both (19 of 19 figures within 2% of
runs/signoff.csv). Release 1.0 still waits for one clean-checkout ``make
signoff`` that carries fada7cb's respin.

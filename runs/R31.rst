R31: the ECO of 991f0bb on R27's routed database
=================================================

R31 is ``make gds THREADS=8`` in a worktree of 991f0bb (build e9) whose
build folder held copies of R27's databases up to ``5_route.odb`` with
their stamps, so that only the ECO, the final stage and the GDS ran (13:16
to 15:05, 1 h 50 min, beside the end of R27's sign-off). It checks the two
fixes of the ECO that R27 found: every extraction in a session of its own,
and the nets in pieces.

The ECO's lines equal R27's up to its last check::

    ECO before: setup -0.627 ns, hold -0.205 ns, antenna nets 47, capacitance pins 0, clock skew 0.330 ns (latest 3.516), leads over 0
    ECO cells added or resized 534
    ECO nets cleared for routing 94498
    ECO round 2 before: setup -1.491 ns, hold -0.074 ns, antenna nets 1
    ECO round 2 cells added or resized 234, buffers upsized or added for antennas 1, nets cleared 1109
    ECO nets in pieces on extraction: 1 spare_gate_146_lo
    SPLIT net spare_gate_146_lo: 0 pin paths turned, 4 paths over runs of collinear segments
    ECO nets in pieces after the paths over runs: 0
    ECO after: setup -1.406 ns, hold -0.014 ns, capacitance pins 0, clock skew 0.446 ns (latest 3.623)

The second round's extraction, now made in a session of its own, gave the
figures of R27's in-session one (-1.491 and -0.074 ns). On the wires as
the router drew them (not rewritten by an extraction in the stage), the
net's pieces are joined by R18's paths over collinear runs, which now count
segments on every path; the turned pin path, which joined the net on R27's
rewritten wires, was not needed. ``6_final.def`` has 166,628 ``RECT``
patches (R27: 226, R20: 164,107), and the final stage's report equals
R27's (setup -1.406 ns on scan_en's tree, hold -0.014 ns at fast, both on
the flow's view with scan_en and test_mode free).

``signoff run signoff/basalt_rx.toml --only routing -j 8`` on R31's files
(build/signoff/r31_routing, 15:10 to 15:29)::

    PASS  routing      6 of 6 items passed, 261 s
    figures: wire_length_um=7.5988e+06
    SIGNOFF PARTIAL basalt_rx (not signed off): 1 passed; not run: lock, design, ...

where R27's mended database failed it with 19,512 min-area faults and a
doubled via. No other sign-off check was run on R31 (DRC, whose M2.a and
M2.b markers on R27 were not traced, among them), and no stepping B.

R25: the new tree through global and detailed routing, and repair on the global routes
=======================================================================================

R25 takes R22's trial trees on (4 threads each, own worktrees): e1's tree
(buf_4 leaves, two gate rounds) through global and detailed routing, e2's
tree (eight gate rounds) through global routing, and a trial e4 that adds
timing repair on the global routes to e2's tree.

Global and detailed route
-------------------------

Both global routes ended without overflow (``Total ... 28.27%`` and
``28.31%``, ``0 / 0 / 0``). After the balance on the global routes:

=============================  ==========  ==========  ==========
after the global-route balance R20         e1          e2
=============================  ==========  ==========  ==========
setup at slow (ns)             -0.987      -1.045      -1.034
hold at fast (ns)              -0.119      -0.163      -0.145
clock latest (ns)              3.281       3.513       3.499
clock spread (ns)              0.379       0.202       0.192
=============================  ==========  ==========  ==========

e1's detailed route ended with no violation. Extracted in a separate
session (slow and fast loaded, flow's extraction rules):

- setup -0.50 ns at slow, on ``u_banks/u_res0.u_sram.u_macro/A_ADDR[2]``
  (the path of R23's surplus hold cells), then -0.15 and -0.14 ns;
- hold -0.19 ns at fast, on scan-enable pins (``SCE`` of spare flops and of
  ``u_estimator/product[23]``), which the flow times with scan_en free;
- clock spread 0.338 ns, latest register 3.495 ns.

R20 read -0.653 and -0.090 ns at the same point.

Repair on the global routes (e4)
--------------------------------

e4 repaired setup and then hold on the global routes' parasitics, with the
router in incremental mode, before the antenna repair:

    [INFO RSZ-0094] Found 328 endpoints with setup violations.
        final |       4 |     208 |       37 |      0 |    41 |    +0.0% |   -0.542 |      -29.5 |       -7.8 |     49 | u_detector/even_i\[239\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 312 endpoints with hold violations.

Setup repair took setup from -1.034 to -0.542 ns in about 5 minutes (37
buffers, 208 cells resized, 10% of the failing endpoints as everywhere in
the flow). Hold repair then made no progress past its first iteration in 25
minutes, and the run was stopped. In a scratch session on e2's global
routes with the router not in incremental mode, hold repair took 27 s and
left -0.07 ns (``RSZ-0064 Unable to repair all hold checks within margin``).
The repair on the global routes is therefore not in the flow, and the
target of a detailed route within 0.1 ns of setup and no worse than
-0.02 ns of hold on the flow's extraction is not met.

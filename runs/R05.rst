R05: global route for congestion, stopped
=========================================

``make global_route`` on the R02 netlist (LANES 8) after its clock tree, in
``build/lead/b8`` at THREADS=8, with global route for congestion alone
(critical nets 0%), the layer adjustments of ``flow/config.mk`` and antenna
repair with five iterations. The run was started with make's ``-o`` on the
placement and clock-tree checkpoints, because their inputs had changed only in
a report pattern. It was stopped by its 45-minute time-out.

What the log shows::

    [INFO GRT-0012] Found 338 antenna violations.
    [INFO GRT-0302] Inserted 247 jumpers for 224 nets.
    [INFO GRT-0012] Found 117 antenna violations.
    [INFO GRT-0015] Inserted 142 diodes.

The global route itself ended within the first part of the run, and the
antenna repair then spent the rest in its incremental reroutes after the
diodes. The route's overflow was not printed at this verbosity, and the
congestion report file was not written, which the script asks for only where
congestion remains; no overflow figure is claimed from this run. No database,
congestion picture or timing at global route was written.

Next
----

Write the database and the congestion report before antenna repair, repair
antennas with fewer iterations (the remaining 117 violations after the
jumpers), and judge overflow and timing there before detailed routing.

yosys -import

# Cell models from the kit's Liberty functions. Flops come out as edge-triggered processes with non-blocking updates, so the clock tree's buffers cause no race in a zero-delay simulation.
read_liberty -ignore_miss_func -ignore_miss_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The clock gate's latch is not in its Liberty function, so scripts/sim_cells.sv models it.
delete sg13g2_slgcp_1 sg13g2_lgcp_1
proc_clean
write_verilog -noattr $::env(MODELS)

source $::env(FLOW_DIR)/setup.tcl
read_views
read_verilog $::env(OUT_DIR)/1_synth.v
link_design $::env(TOP)
read_sdc $::env(SDC)
save_stage 1_synth

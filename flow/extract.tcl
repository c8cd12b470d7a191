source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_leads.tcl
load_stage $::env(EXTRACT_DB)

# The nets are renamed as the stage that reads the parasitics renames them, so that the names agree.
puts "EXTRACT nets renamed [rename_instance_named_nets]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)

# The join stage asks for the ordered wires of the nets that this extraction reads in pieces (split_nets.tcl).
if {[info exists ::env(EXTRACT_WIRES)]} {
    source $::env(FLOW_DIR)/split_nets.tcl
    set split [split_nets $::env(EXTRACT_SPEF)]
    write_wires [ord::get_db_block] $split $::env(EXTRACT_WIRES)
    puts "EXTRACT nets in pieces: [llength $split] $split"
}

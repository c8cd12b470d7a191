set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(OUT_DIR)/5_join.odb $::env(REPAIR_CORNERS)
set out $::env(OUT_DIR)

# VIEWS
save_stage 6_final
write_def $out/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/6_final.v

# EXTRACTION
# A SPEF node is written as NET:INDEX, which a reader takes for a pin where an instance has the same name. The ECO
# renames such nets before its own extractions, but its pad cells can bring new ones (R08: clock_pad30099 and nine
# more), so they are renamed here too, ahead of the final views' extraction.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "FINAL nets renamed $renamed"
if {$renamed} {
    save_stage 6_final
    write_def $out/6_final.def
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/6_final.v
}
extract_and_read $out/6_final.spef
source $::env(FLOW_DIR)/report_timing.tcl

# JOIN: NETS THAT EXTRACTION READS IN PIECES
# Reads the ECO's database and its last extraction. Each net that the extraction reads in pieces gets the extraction's
# own ordering of its wire with the pieces joined (split_nets.tcl); every other net keeps the router's wires. The
# stage then extracts its own database and stops if any net is still in pieces. With none in pieces it passes the
# database on unchanged.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/split_nets.tcl
load_stage $::env(OUT_DIR)/5_eco.odb
set block [ord::get_db_block]
set out $::env(OUT_DIR)

proc extract_to {odb spef {wires ""}} {
    set ::env(EXTRACT_DB) $odb
    set ::env(EXTRACT_SPEF) $spef
    if {$wires ne ""} {
        set ::env(EXTRACT_WIRES) $wires
    } else {
        unset -nocomplain ::env(EXTRACT_WIRES)
    }
    exec openroad -no_init -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
}

set split [split_nets $out/5_eco_after.spef]
puts "JOIN nets in pieces on the ECO's extraction: [llength $split] $split"
if {[llength $split]} {
    # The ordering is the extraction's, so the wires come from an extraction session of the ECO's database.
    extract_to $out/5_eco.odb $out/5_join_before.spef $out/5_join.wires
    set joined [join_split_nets $block $out/5_join.wires]
    puts "JOIN nets joined: [llength $joined] $joined"
    if {[lsort $joined] ne [lsort $split]} {
        error "the extraction of the ECO's database read other nets in pieces ($joined) than the ECO's own ($split)"
    }
}
save_stage 5_join
if {[llength $split]} {
    extract_to $out/5_join.odb $out/5_join_after.spef
    set left [split_nets $out/5_join_after.spef]
    puts "JOIN nets in pieces after joining: [llength $left] $left"
    if {[llength $left]} {
        error "nets still in pieces on extraction: $left"
    }
}

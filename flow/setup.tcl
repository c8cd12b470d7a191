set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_cell RM_IHPSG13_1P_1024x64_c2_bm_bist
set_thread_count $::env(THREADS)

# LIBRARIES
proc read_views {} {
    global kit macro_cell
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/$macro_cell.lef
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $kit/sg13g2_sram/lib/${macro_cell}_slow_1p08V_125C.lib
}

# Clock gates come only from the RTL wrapper and delay cells only from hold repair.
proc set_flow_dont_use {} {
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
}

proc load_stage {odb} {
    read_views
    read_db $odb
    read_sdc $::env(SDC)
    set_flow_dont_use
}

proc save_stage {name} {
    write_db $::env(OUT_DIR)/$name.odb
    file copy -force $::env(SDC) $::env(OUT_DIR)/$name.sdc
}

# Wire parasitics from the kit's own fit of layer RC.
proc set_kit_rc {} {
    global kit
    set file [open $kit/../libs.tech/librelane/config.tcl]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*dict set ::env\(LAYERS_RC\) "\*" (\S+) (res|cap) (\S+)} $line -> layer kind value]} {
            dict set rc $layer $kind $value
        }
    }
    close $file
    if {![info exists rc]} {
        error "no layer RC found in the kit"
    }
    dict for {layer values} $rc {
        set_layer_rc -layer $layer -resistance [dict get $values res] -capacitance [dict get $values cap]
    }
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal4
}

# SUPPLY CONNECTIONS
# Run again after every step that adds cells.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_cell RM_IHPSG13_1P_1024x64_c2_bm_bist
set_thread_count $::env(THREADS)

# LIBRARIES
# Liberty by corner: standard cells, then the bank macro.
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C}
}

proc read_views {{corners slow}} {
    global kit macro_cell corner_views
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/$macro_cell.lef
    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $corner_views $corner] cells macro
        read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells.lib
        read_liberty -corner $corner $kit/sg13g2_sram/lib/$macro.lib
    }
}

# Clock gates come only from the RTL wrapper and delay cells only from hold repair.
proc set_flow_dont_use {} {
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
}

# The flow leaves scan_en and test_mode free, so that repair buffers both nets and sees the shift paths for hold. Sign-off holds them by case analysis in each mode.
# Freed, they get the 2 ns of the other scan ports, or every scan enable would be an unconstrained endpoint.
proc read_flow_sdc {} {
    read_sdc $::env(SDC)
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    set_input_delay -clock clk -max 2.0 $test_ports
    set_input_delay -clock clk -min 0.0 $test_ports
}

proc load_stage {odb {corners slow}} {
    read_views $corners
    read_db $odb
    read_flow_sdc
    set_flow_dont_use
}

proc save_stage {name} {
    write_db $::env(OUT_DIR)/$name.odb
    file copy -force $::env(SDC) $::env(OUT_DIR)/$name.sdc
}

# Wire parasitics from the kit's own fit of layer RC, with each corner's capacitance scaled as extraction scales it.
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
    foreach corner [sta::scenes] {
        set scale [corner_cap_scale $corner]
        dict for {layer values} $rc {
            set_layer_rc -corner $corner -layer $layer -resistance [dict get $values res] \
                -capacitance [expr {[dict get $values cap] * $scale}]
        }
        set_wire_rc -corner $corner -signal -layer Metal3
        set_wire_rc -corner $corner -clock -layer Metal4
    }
}

# Capacitance of a corner against the kit's nominal extraction rules: max RC at slow, min at fast.
proc corner_cap_scale {corner} {
    if {![dict exists $::env(RC_CORNER_SCALE) $corner]} {
        error "no capacitance scale for corner $corner"
    }
    return [dict get $::env(RC_CORNER_SCALE) $corner]
}

# Signal nets on ROUTING_LAYERS, clock nets on the low-resistance CLOCK_ROUTING_LAYERS that the tree's estimates assume.
proc set_flow_routing_layers {} {
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
}

# EXTRACTION
# One nominal extraction; each corner reads it with its capacitance unit scaled.
proc read_corner_spef {spef {corners {}}} {
    if {![llength $corners]} {
        set corners [sta::scenes]
    }
    set file [open $spef]
    set text [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "$spef has no *C_UNIT 1 PF line to scale"
    }
    foreach corner $corners {
        set scaled [file rootname $spef].$corner.spef
        set file [open $scaled w]
        puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [corner_cap_scale $corner] PF"]
        close $file
        if {[llength [sta::scenes]] > 1} {
            read_spef -corner $corner $scaled
        } else {
            read_spef $scaled
        }
        file delete $scaled
    }
}

proc extract_and_read {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_corner_spef $spef
}

# CONGESTION REPORTS
# An incremental global route can write its congestion report at any later update, from repair moves as well as at
# -end_incremental. Each report's name is kept for the whole run, and every -start_incremental names its report, so a
# report written later lands under its name (R17's ECO round 2 wrote one under an unprintable name in the working
# folder).
proc congestion_report {name} {
    set path $::env(REPORT_DIR)/$name
    lappend ::congestion_report_names $path
    return $path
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

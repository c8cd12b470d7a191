set timing_report $::env(REPORT_DIR)/$::env(STAGE)_timing.rpt
set summary {}

# SLACK BY CLOCK AND CORNER
proc slack_summary {scene clock delay} {
    set worst ""
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq ""} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
        incr count
    }
    if {$worst eq ""} {
        return "none 0.000 0"
    }
    return [format "%.3f %.3f %d" $worst $total $count]
}

foreach scene [sta::scenes] {
    foreach clock {clk pclk} {
        lassign [slack_summary $scene $clock max] setup_worst setup_total endpoints
        lassign [slack_summary $scene $clock min] hold_worst hold_total hold_endpoints
        lappend summary [format "TIMING %s %s setup_wns_ns %s setup_tns_ns %s endpoints %d hold_wns_ns %s hold_tns_ns %s" \
            $scene $clock $setup_worst $setup_total $endpoints $hold_worst $hold_total]
    }
}

# NAMED PATHS
set macros [get_cells -hierarchical -filter "ref_name == $macro_cell" *]
set named [dict create \
    sram_read [list -through [get_pins -of_objects $macros -filter "lib_pin_name =~ A_DOUT*"]] \
    arbiter [list -to [get_pins -of_objects $macros -filter "lib_pin_name =~ A_?EN"]] \
    channel_subtract [list -from [get_cells -quiet [lindex $::env(PATH_CHANNEL) 0]] -to [get_cells -quiet [lindex $::env(PATH_CHANNEL) 1]]] \
    lane_broadcast [list -to [get_cells -quiet $::env(PATH_LANES)]] \
    inputs [list -from [all_inputs -no_clocks]] \
    outputs [list -to [all_outputs]]]
set file [open $timing_report w]
dict for {name selection} $named {
    set objects [lindex $selection 1]
    if {![llength $objects]} {
        lappend summary "PATH $name none: the pattern matches no object"
        continue
    }
    set paths [find_timing_paths -path_delay max -scenes [lindex [sta::scenes] 0] {*}$selection -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        lappend summary "PATH $name none: no constrained path"
        continue
    }
    set path [lindex $paths 0]
    lappend summary [format "PATH %s slack_ns %.3f from %s to %s" $name [sta::time_sta_ui [$path slack]] \
        [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
    puts $file "==== $name"
    close $file
    report_checks -path_delay max -scenes [lindex [sta::scenes] 0] {*}$selection -fields {capacitance slew fanout} -digits 3 >> $timing_report
    set file [open $timing_report a]
}
close $file

# WORST ENDPOINTS
set file [open $timing_report a]
puts $file "==== worst setup endpoints"
close $file
report_checks -path_delay max -scenes [lindex [sta::scenes] 0] -group_path_count 20 -endpoint_path_count 1 -format end >> $timing_report
foreach path [find_timing_paths -path_delay max -scenes [lindex [sta::scenes] 0] -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    lappend summary [format "WORST %.3f %s -> %s" [sta::time_sta_ui [$path slack]] \
        [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
}

# ELECTRICAL AND AREA
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area
foreach line $summary {
    puts $line
}

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_leads.tcl
set database $::env(HOLD_CELLS_DB)
set spef $::env(HOLD_CELLS_SPEF)
set work $::env(HOLD_CELLS_WORK)
set hold_limit $::env(ECO_HOLD_CELL_SLACK)
set setup_limit $::env(HOLD_CELLS_SETUP_SLACK)

proc fail {message} {
    puts "HOLD_CELLS FAIL $message"
    exit 1
}

foreach path [list $database $spef] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# CORNERS AND CONSTRAINTS
# Setup is read at slow and hold at fast in one session, as the ECO reads them.
read_views {slow fast}
read_db $database
# Both modes' paths are timed together: scan_en and test_mode are freed and get no input delay, so that their own
# paths, which every mode holds constant, take no part in the slack.
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

# EXTRACTION BY CORNER
# The ECO extracts after renaming nets that are named like instances, so the same names are made here first.
puts "HOLD_CELLS nets renamed [rename_instance_named_nets]"
# The extraction may lie in a folder that is read only, so each corner's scaled copy is written to the work folder.
file mkdir $work
set file [open $spef]
set text [read $file]
close $file
if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    fail "$spef has no *C_UNIT 1 PF line to scale"
}
foreach corner {slow fast} {
    set scaled $work/hold_cells.$corner.spef
    set file [open $scaled w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [corner_cap_scale $corner] PF"]
    close $file
    read_spef -corner $corner $scaled
    file delete $scaled
}
unset text

# A wrong extraction leaves drivers without parasitics, which the timer would take for bare pins. Drivers that load
# nothing (spare gates, dummy clock loads, unread inputs) have no wire to extract and are left out.
proc load_count {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
        set port [[ord::get_db_block] findBTerm $name]
        if {$port eq "NULL"} {
            fail "unannotated driver $name is no pin or port of the design"
        }
        set net [$port getNet]
    }
    if {$net eq "NULL"} {
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set section ""
set unloaded 0
set missing {}
foreach line $annotation {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
        set total $count
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        if {[load_count $name]} {
            lappend missing $name
        } else {
            incr unloaded
        }
    } elseif {[string trim $line] ne "" && $section ne "partial"} {
        fail "unparsed line of the parasitic annotation report: $line"
    }
}
if {![info exists total] || $total != $unloaded + [llength $missing]} {
    fail "the parasitic annotation report lists no count or another number of drivers than it counts"
}
puts "HOLD_CELLS unannotated drivers $total, of which without loads $unloaded"
if {[llength $missing]} {
    fail "[llength $missing] drivers with loads have no parasitics from $spef, such as [lrange $missing 0 4]"
}

# DELAY CELLS AND HOLD BUFFERS
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dlygate* $master] || ([string match hold* [$inst getName]] && [string match sg13g2_buf_* $master])} {
        lappend cells $inst
    }
}
if {![llength $cells]} {
    fail "no delay cell or hold buffer in $database"
}

# Worst slack of the paths through a pin, and the endpoint of that path; no path gives an empty slack.
proc through_slack {pin delay scene} {
    set path_end [lindex [find_timing_paths -path_delay $delay -through $pin -scenes $scene -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
        return {}
    }
    return [list [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
}

# CELLS THAT DELAY A CRITICAL PATH
# A cell on no hold path at all counts as having unlimited hold slack.
set listed 0
set untimed 0
foreach inst $cells {
    set name [$inst getName]
    set pin [get_pins $name/X]
    lassign [through_slack $pin max slow] setup setup_end
    if {$setup eq ""} {
        incr untimed
        continue
    }
    if {$setup >= $setup_limit} {
        continue
    }
    lassign [through_slack $pin min fast] hold hold_end
    if {$hold ne "" && $hold <= $hold_limit} {
        continue
    }
    set hold_text none
    if {$hold ne ""} {
        set hold_text [format %.3f $hold]
    }
    puts [format "HOLD_CELL %s %s hold_fast_ns %s setup_slow_ns %.3f setup_end %s" \
        $name [[$inst getMaster] getName] $hold_text $setup $setup_end]
    incr listed
}

puts "HOLD_CELLS cells [llength $cells] listed $listed without_setup_path $untimed hold_over_ns $hold_limit setup_under_ns $setup_limit"
if {$listed} {
    fail "$listed cells with more than $hold_limit ns of hold slack on paths under $setup_limit ns of setup slack"
}
puts "HOLD_CELLS PASS"

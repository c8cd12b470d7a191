source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(CHECK_DB)
set_kit_rc
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# CONSTRAINED ENDPOINTS
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $::env(REPORT_DIR)/check_setup.rpt
set file [open $::env(REPORT_DIR)/check_setup.rpt]
set setup_report [string trim [read $file]]
close $file
set open_ends 0
regexp {There are (\d+) unconstrained endpoints} $setup_report -> open_ends
puts "CI unconstrained_endpoints $open_ends"
if {$setup_report ne ""} {
    puts [join [lrange [split $setup_report \n] 0 20] \n]
    lappend failures "check_setup reports problems"
}

# MACROS
# Every macro is fixed inside the core, on the manufacturing grid, and clear of every other macro.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}
puts "CI macros [llength $macros]"

# SUPPLY
# Cells are not on rows yet, so the grid is checked by itself and every supply pin by its net.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
}
puts "CI unconnected_supply_pins $unconnected"
if {$unconnected} {
    lappend failures "$unconnected supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "power grid $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "CI FAIL $failure"
    }
    exit 1
}
puts "CI PASS"

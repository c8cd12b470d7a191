set_thread_count 4
array set signed {}

# TYPICAL VIEWS
# Sign-off's power corner is the typical one, from the flow platform's copy of the views (release 0.1.3 of the cell
# library, whose power tables differ from the kit's 0.1.4).
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $views/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $views/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(POWER_DB)
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}

# PORT LOADS
# Power is computed as sign-off computes it, with the ports' loads and drivers and no clock: every pin's activity comes
# from the workload run. The clocks are read afterwards, only to find the clock network.
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# WORKLOAD ACTIVITY
# Pins that the activity file does not name (cells added after its run) take propagated activity.
if {![file exists $::env(POWER_ACTIVITY)]} {
    error "no activity file $::env(POWER_ACTIVITY)"
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# POWER BY INSTANCE
# On a signed-off layout the figures are sign-off's own, from its table of each instance; elsewhere they are computed
# here, which on R20's final layout gave 0.33 mW (0.55%) under sign-off's total, all of it in the SRAM outputs' loads.
set table $::env(POWER_TABLE)
if {$table ne ""} {
    set file [open $table]
    gets $file header
    if {[lindex [split $header \t] end] ne "total_w"} {
        error "$table: no total_w column"
    }
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        set signed([lindex $fields 0]) [lindex $fields end]
    }
    close $file
    puts "POWER source $table"
} else {
    puts "POWER source computed"
}
set scene [sta::cmd_scene]
set instances {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    set name [string map {\\ {}} [get_full_name $inst]]
    if {$table eq ""} {
        set power [lindex [sta::instance_power $inst $scene] 3]
    } elseif {[info exists signed($name)]} {
        set power $signed($name)
        unset signed($name)
    } else {
        error "$name is not in $table"
    }
    if {$power != 0.0} {
        lappend instances $inst $power
    }
}
if {[array size signed]} {
    error "[array size signed] instances of $table are not in the layout, such as [lindex [array names signed] 0]"
}
if {![llength $instances]} {
    error "no instance power found"
}

# CLOCK NETWORK
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# GROUPS
set block [ord::get_db_block]
set registers {}
foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
}
proc group_of {inst name} {
    global registers
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        return macro
    }
    if {[dict exists $registers $name]} {
        return sequential
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            return clock
        }
    }
    return combinational
}

# Units by the first level of the name. Cells that the tree builder adds carry a net's name, which may hold a unit's
# name after a slash, so clock cells outside a unit's own name are the clock tree. Flat synthesis names a unit's logic
# cells by the unit alone, so only the lanes' registers can be told apart from the detector's.
proc unit_of {name group} {
    set first [lindex [split $name /] 0]
    if {$group eq "clock" && ![string match u_* $first]} {
        return clock_tree
    }
    if {$first eq $name} {
        if {[string match spare_* $name]} {
            return spares
        }
        return top
    }
    if {[string match u_detector/g_lane* $name]} {
        return detector_lanes
    }
    return [string range $first 2 end]
}

# Clock network cells by role, from the names that the tree stage gives them
proc clock_role_of {name master} {
    set leaf [lindex [split $name /] end]
    switch -glob -- $leaf {
        clock_pad* { return balance_pad }
        clkload* { return dummy_load }
        *_clock_tap { return macro_tap }
        clock_repeat* { return macro_tap }
        delaybuf* { return tree_delay }
        default {}
    }
    if {[string match sg13g2_*lgcp* $master]} {
        return clock_gate
    }
    if {[string match clkbuf_leaf* $leaf]} {
        return leaf_buffer
    }
    if {[string match *gclk* $name] || [string match *_clk $leaf]} {
        return gated_branch
    }
    return tree_buffer
}

# SUMS
proc add {name value} {
    upvar 1 $name sum
    if {![info exists sum]} {
        set sum 0
    }
    set sum [expr {$sum + $value}]
}
proc value {name} {
    upvar 1 $name sum
    if {[info exists sum]} {
        return $sum
    }
    return 0
}
set scene [sta::cmd_scene]
set total 0.0
set total 0.0
foreach {inst power} $instances {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set group [group_of $inst $name]
    set group_by_name([string map {\\ {}} $name]) $group
    set unit [unit_of $name $group]
    add count($group) 1
    add by_group($group) $power
    add by_unit($unit,$group) $power
    set units($unit) 1
    if {$group eq "clock"} {
        set role "[clock_role_of $name $master] $master"
        add role_count($role) 1
        add by_role($role) $power
    }
    set total [expr {$total + $power}]
}

# TABLES
set groups {clock sequential combinational macro}
puts [format "POWER total_mw %.3f instances %d" [expr {$total * 1e3}] [expr {[llength $instances] / 2}]]
foreach group $groups {
    set power [value by_group($group)]
    puts [format "POWER group %-14s %8.3f mW %5.1f%% cells %d" $group [expr {$power * 1e3}] [expr {100.0 * $power / $total}] [value count($group)]]
}
foreach unit [lsort [array names units]] {
    set line [format "POWER unit %-15s" $unit]
    set sum 0.0
    foreach group $groups {
        set power [value by_unit($unit,$group)]
        set sum [expr {$sum + $power}]
        append line [format " %s %7.3f" $group [expr {$power * 1e3}]]
    }
    puts [format "%s total %7.3f" $line [expr {$sum * 1e3}]]
}
foreach role [lsort [array names by_role]] {
    puts [format "POWER clock %-36s %5d cells %7.3f mW" $role $role_count($role) [expr {$by_role($role) * 1e3}]]
}

# CELL AREA BY ROLE
# Fill and the macros are left out, as in sign-off's cell area.
proc area_role_of {inst} {
    set name [string map {\\ {}} [$inst getName]]
    set leaf [lindex [split $name /] end]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
        sg13g2_tie* { return tie }
        sg13g2_antennanp { return diode }
        sg13g2_dlygate* { return hold }
    }
    switch -glob -- $leaf {
        spare_* { return spare }
        hold* { return hold }
        clock_pad* { return balance_pad }
        wire* - fanout* - rebuffer* - split* - load_slew* - channel_mouth* - macro_out_buf* - port_buffer* - input* - output* {
            return repair_buffer
        }
    }
    if {![info exists ::group_by_name($name)]} {
        return logic
    }
    switch -- $::group_by_name($name) {
        sequential { return register }
        clock { return clock_tree }
    }
    return logic
}
set area_total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set role [area_role_of $inst]
    add area_count($role) 1
    add area_by_role($role) $area
    set area_total [expr {$area_total + $area}]
}
puts [format "AREA total_um2 %.0f cells %d" $area_total [expr {int([value area_count(logic)] + [value area_count(register)] + [value area_count(clock_tree)] + [value area_count(tie)] + [value area_count(diode)] + [value area_count(hold)] + [value area_count(spare)] + [value area_count(balance_pad)] + [value area_count(repair_buffer)])}]]
foreach role {logic register repair_buffer tie hold balance_pad clock_tree spare diode} {
    puts [format "AREA role %-14s %6d cells %10.0f um2 %5.1f%%" $role [value area_count($role)] [value area_by_role($role)] [expr {100.0 * [value area_by_role($role)] / $area_total}]]
}

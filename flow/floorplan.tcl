source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(OUT_DIR)/1_synth.odb

# SCAN FLOPS
# Flops are swapped for their scan twins here, because scan_replace crashes once the power grid exists.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Until the chains are stitched, scan_en drives every scan enable and each flop shifts its own output back in.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$enable getNet] ne "NULL"} {
        continue
    }
    $enable connect $scan_enable
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
}

# OUTLINE
# The core holds the cells after scan and the macros at the starting utilization, as a 3:1 rectangle.
set dbu [$block getDefUnits]
set site_width 0.48
set row_height 3.78
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$::env(CELL_AREA) ne ""} {
    set cell_area $::env(CELL_AREA)
}
set utilization $::env(UTILIZATION)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / 3.0) / $row_height) * $row_height}]
set core_width [expr {round(3.0 * $core_height / $site_width) * $site_width}]
set margin_x [expr {32 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "FLOORPLAN cell_area_um2 %.0f macro_area_um2 %.0f core %.2f x %.2f um utilization %.3f" \
    $cell_area $macro_area $core_width $core_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# TRACKS
# Tracks on the cell grid: 0.48 um across and 0.42 um up on every routing layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACRO GEOMETRY
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set macro_master [[ord::get_db] findMaster $macro_cell]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set column_gap 40.0
set block_width [expr {2 * $macro_width + $column_gap}]

# Channel N keeps its 200 um while channel S shrinks first, down to the size of N.
set channel_space [expr {$core_ury - $core_lly - 3 * $macro_height}]
set channel_n [expr {min(200.0, $channel_space / 2.0)}]
set channel_s [expr {$channel_space - $channel_n}]

set west_outer $core_llx
set west_inner [expr {$core_llx + $macro_width + $column_gap}]
set east_inner [expr {$core_urx - $block_width}]
set east_outer [expr {$core_urx - $macro_width}]
set south_row $core_lly
set middle_row [expr {$core_lly + $macro_height + $channel_s}]
set north_row [expr {$core_ury - $macro_height}]

proc snap {value grid direction} {
    set steps [expr {$value / $grid}]
    set steps [expr {$direction eq "ceil" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$steps * $grid}]
}

# MACRO PLACEMENT
# Columns are snapped to the site grid away from the core edge and from the 40 um gap.
set west_inner [snap $west_inner $site_width ceil]
set east_outer [snap $east_outer $site_width floor]
set east_inner [snap [expr {$east_outer - $macro_width - $column_gap}] $site_width floor]

# bank {column row orientation}
set macro_sites {
    res0 {west_outer north_row R0}  res1 {west_inner north_row R0}
    raw0 {west_outer middle_row R0} raw1 {west_inner middle_row R0}
    res2 {west_outer south_row MX}  res3 {west_inner south_row MX}
    res4 {east_inner north_row R0}  res5 {east_outer north_row R0}
    raw2 {east_inner middle_row R0} raw3 {east_outer middle_row R0}
    res6 {east_inner south_row MX}  res7 {east_outer south_row MX}
}
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {u_banks[./]u_((?:res|raw)\d)[./]u_sram[./]u_macro$} [$inst getName] -> bank]} {
        error "macro [$inst getName] has no site in the floorplan"
    }
    lassign [dict get $macro_sites $bank] column row orientation
    place_inst -name [$inst getName] -location [list [set $column] [set $row]] -orientation $orientation -status FIRM
    incr placed
}
if {$placed != 12} {
    error "found $placed of the 12 bank macros"
}

# ROWS AND KEEP-OUTS
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

proc block_region {x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDefUnits]
    if {$x2 - $x1 < 1.0 || $y2 - $y1 < 1.0} {
        return
    }
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# Column gaps inside each macro row.
foreach {x1 x2} [list [expr {$west_outer + $macro_width}] $west_inner [expr {$east_inner + $macro_width}] $east_outer] {
    foreach y [list $north_row $middle_row $south_row] {
        block_region $x1 $y $x2 [expr {$y + $macro_height}]
    }
}

# Channel areas away from the macro pins hold no port logic: the band of channel N next to the middle row, and the middle of channel S.
set port_band $::env(PORT_BAND)
foreach {x x2} [list $west_outer [expr {$west_inner + $macro_width}] $east_inner [expr {$east_outer + $macro_width}]] {
    block_region $x [expr {$middle_row + $macro_height}] $x2 [expr {$north_row - $port_band}]
    block_region $x [expr {$south_row + $macro_height + $port_band}] $x2 [expr {$middle_row - $port_band}]
}

# PINS
# Samples and reports on the side edges at channel S, decoder streams on the north edge of the logic block, APB, clocks, resets and scan on its south edge.
set logic_west [expr {$west_inner + $macro_width}]
set logic_east $east_inner
set channel_s_bottom [expr {$south_row + $macro_height}]
set_io_pin_constraint -region left:$channel_s_bottom-$middle_row -pin_names [get_ports {smp_valid smp_data[*]}]
set_io_pin_constraint -region right:$channel_s_bottom-$middle_row -pin_names [get_ports {rpt_valid rpt_ready rpt_data[*]}]
set_io_pin_constraint -region top:$logic_west-$logic_east -pin_names [get_ports {soft_* renc_*}]
set_io_pin_constraint -region bottom:$logic_west-$logic_east \
    -pin_names [get_ports {apb_* pclk presetn clk rst_n test_mode scan_en scan_in[*] scan_out[*]}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 20

save_stage 2_floorplan

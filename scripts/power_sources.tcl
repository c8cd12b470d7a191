set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# FEED POINTS
# The chip's TopMetal2 straps are taken to run east to west at a 150 um pitch, half a pitch in from the core edge, and to feed every TopMetal1 strap that they cross.
set pitch 150.0
set core [$block getCoreArea]
set first_y [expr {[$core yMin] / double($dbu) + $pitch / 2}]
set last_y [expr {[$core yMax] / double($dbu)}]
# The configuration keeps everything above the marker and gets a fresh table below it.
set marker "# POWER FEED POINTS (written by scripts/power_sources.tcl from the power grid: make power-sources)"
set file [open $::env(SOURCES)]
set text [read $file]
close $file
set cut [string first $marker $text]
if {$cut >= 0} {
    set text [string range $text 0 [expr {$cut - 1}]]
}
set file [open $::env(SOURCES) w]
puts -nonewline $file "[string trimright $text]\n\n$marker\n"
puts $file "\[power\]"
foreach net_name {VDD VSS} {
    set points {}
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1" || [$wire getDY] < [$wire getDX]} {
                continue
            }
            set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            for {set y $first_y} {$y < $last_y} {set y [expr {$y + $pitch}]} {
                if {$y * $dbu >= [$wire yMin] && $y * $dbu <= [$wire yMax]} {
                    lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
                }
            }
        }
    }
    set points [lsort -unique $points]
    if {![llength $points]} {
        error "no TopMetal1 strap of $net_name to feed"
    }
    puts $file "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "SOURCES $net_name [llength $points]"
}
close $file

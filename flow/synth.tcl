yosys -import

set top $::env(TOP)
set out $::env(OUT_DIR)
set reports $::env(REPORT_DIR)
set std_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

# Clock gates and flops with two outputs drive no new logic: they come only from the RTL wrappers
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# READ
read_liberty -lib $std_lib
read_liberty -lib $sram_lib
set include_args {}
foreach dir $::env(RTL_INC) { lappend include_args -I $dir }
read_slang --top $top --keep-hierarchy {*}$include_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# UNIT HIERARCHY
# The six units stay modules until the netlist is written, so every cell name starts with its unit instance.
# The frontend names each elaborated module after its instance path, so take back the plain name.
foreach unit $::env(UNITS) {
    select -assert-mod-count 1 "$unit\$*"
    set elaborated [lindex [tee -q -s result.string select -list-mod "$unit\$*"] 0]
    yosys rename $elaborated $unit
    chtype -map $elaborated $unit
    setattr -mod -set keep_hierarchy 1 $unit
}

# MEMORIES
# Arrays become registers element by element before generic synthesis, so that each keeps its RTL name: there the
# memory passes merged the scheduler's queue_rank (16 x 4 bits) and retry_attempts into two wide words each, whose
# bits had no partners in the RTL (R08's rtl check, 45 registers).
yosys proc
memory -nowiden -nordff

# GENERIC SYNTHESIS
# Every register of the netlist keeps its partner in the RTL: state registers keep their encoding (-nofsm), and a
# register map's address register is not merged into a read-only table whose output becomes a new register (-nordff).
synth -top $top -flatten -noabc -nofsm -nordff
chformal -remove
opt -purge

# FLOPS
# Name each flop after its register so that equivalence and scan reports read like the RTL.
splitnets
yosys rename -wire
dfflibmap -liberty $std_lib {*}$dont_use_args
opt

# LOGIC MAPPING
# Mapped for delay without buffering: the placer's repair buffers on real wire loads.
setundef -zero
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
abc -script $::env(FLOW_DIR)/abc.script -liberty $std_lib {*}$dont_use_args -D $::env(ABC_PERIOD_PS) -constr $out/abc.constr
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# CHECK AND WRITE
tee -o $reports/synth_check.txt check -mapped
check -assert -mapped
tee -o $reports/synth_stat.txt stat -liberty $std_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# CELLS BY UNIT
set file [open $reports/synth_stat.txt]
set units [open $reports/synth_units.txt w]
set module ""
foreach line [split [read $file] \n] {
    if {[regexp {^=== (\S+) ===} $line -> name]} {
        set module $name
    } elseif {$module ne "" && [regexp {^\s+(\d+)\s+(\S+)\s+cells$} $line -> cells area]} {
        puts $units [format "%-20s %8d cells %12.0f um2" $module $cells $area]
        set module ""
    }
}
close $file
close $units

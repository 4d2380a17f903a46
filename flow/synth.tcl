yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(BUILD)
set top $::env(TOP)

set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set pad_lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set sram_lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

# black-box kit cells
read_liberty -lib $cell_lib
read_liberty -lib $pad_lib
read_liberty -lib $sram_lib

read_slang --top $top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

synth -top $top -flatten

# flops are named after the register they hold, so that equivalence matches them by name
splitnets
yosys rename -wire t:*DFF*

# cells kept from mapping
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr* sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# technology mapping
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt_clean
abc -liberty $cell_lib -D 10000 {*}$dont_use_args
opt_clean -purge

# ties and buffers
setundef -zero
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert -noinit -mapped

file mkdir $out/reports
tee -q -o $out/reports/synth_stat.txt stat -liberty $cell_lib -liberty $pad_lib -liberty $sram_lib

# cell counts
set logic 0
set buffers 0
foreach line [split [read [open $out/reports/synth_stat.txt]] "\n"] {
    if {![regexp {^\s+(\d+)\s+(?:\S+\s+)?(sg13g2_\w+)\s*$} $line -> count cell]} continue
    if {[string match sg13g2_IOPad* $cell]} continue
    if {[regexp {^sg13g2_(buf_|tiehi|tielo)} $cell]} {
        incr buffers $count
    } else {
        incr logic $count
    }
}
set summary [open $out/reports/synth_cells.txt w]
puts $summary "logic_cells $logic"
puts $summary "buffers_and_ties $buffers"
close $summary
puts "logic cells $logic, buffers and ties $buffers"

# mapped netlist
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

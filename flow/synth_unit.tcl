yosys -import

set top $::env(UNIT_TOP)
set out $::env(UNIT_OUT)
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# parameters from UNIT_PARAMS
set parameters {}
foreach setting [split [expr {[info exists ::env(UNIT_PARAMS)] ? $::env(UNIT_PARAMS) : ""}]] {
  if {$setting ne ""} {
    lappend parameters -G $setting
  }
}

# synthesis and mapping
read_slang --top $top {*}$parameters -y rtl --libext .sv rtl/taikodrum_tables_pkg.sv rtl/$top.sv
synth -flatten -top $top
dfflibmap -liberty $liberty
abc -D 10000 -liberty $liberty
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

tee -o $out/$top.stat.txt stat -liberty $liberty
write_verilog -noattr $out/$top.v

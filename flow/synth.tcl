# Synthesis of one level to ASAP7 LVT cells (yosys -c)
yosys -import

set top $::env(LEVEL)
set output $::env(OUTPUT)
set reports $::env(LEVEL_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set period_ps $::env(CLOCK_PERIOD_PS)

# libraries
set logic_libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  lappend logic_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
set gate_lib [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
set macro_libs {}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64} {
  lappend macro_libs $lib_dir/$macro.lib
}
foreach lib [concat $logic_libs $gate_lib $macro_libs] {
  read_liberty -lib $lib
}

# DFFHQx4 has no scan twin, and the sub-unit drives congest the rows
set dont_use {}
foreach pattern {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} {
  lappend dont_use -dont_use $pattern
}

# elaboration
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach block $::env(BLACK_BOXES) {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

synth -top $top -flatten -noabc
opt_clean -purge

# Flops take the name of the register bit they hold, which keeps the
# equivalence check's matching simple.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

dfflibmap -liberty $seq_lib {*}$dont_use
opt -purge
setundef -zero

# logic mapping for delay at the clock period
set constraints $reports/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set abc_libs {}
foreach lib $logic_libs {
  lappend abc_libs -liberty $lib
}
abc -D $period_ps {*}$abc_libs {*}$dont_use -constr $constraints

splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# reports
set stat_libs {}
foreach lib [concat $logic_libs $gate_lib $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $output

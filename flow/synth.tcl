yosys -import

set top daugava_wqs
set lib_dir $::env(LIB_DIR)
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir $::env(STAGE_DIR)

# cell libraries
set logic_libs {}
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120 SEQ_LVT_SS_nldm_220123} {
  lappend logic_libs $lib_dir/asap7sc7p5t_$group.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set all_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120 SEQ_%s_SS_nldm_220123} {
    read_liberty -lib $lib_dir/asap7sc7p5t_[format $group $vt].lib
    lappend all_libs -liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_liberty -lib $kit_libs/$macro.lib
}

# fractional drives crowd the pins, and DFFHQx4 has no scan twin
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

# elaboration
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top
setattr -unset init

# generic synthesis
synth -flatten -top $top -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# clock gates
if {$::env(CLOCK_GATE_MIN) > 0} {
  clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN)
}

# flops keep the register names
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap -liberty $flop_lib {*}$dont_use
opt_clean

# logic mapping against the setup period in ps
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -D $::env(CLOCK_PERIOD) {*}$liberty_args {*}$dont_use
opt_clean -purge

# ties and feedthroughs
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y

check -assert -mapped
tee -o $out_dir/synth_stat.txt stat {*}$all_libs -liberty $kit_libs/fakeram_256x64.lib -liberty $kit_libs/fakeregfile_128x64.lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v

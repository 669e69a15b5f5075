source $::env(FLOW_DIR)/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $::env(SYNTH_NETLIST)
link_design daugava_wqs

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# scan flops
# synchronizer first stages and the flops on the ungated clock (shift phase and gate enables) stay plain, so that no chain passes through a crossing or the logic that cuts the shift clocks
set root_clock [$block findNet core_clk]
set swapped 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(SL|L|R)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  if {[string match *stage1_q* $name] || $clock_net eq $root_clock} {
    incr plain
    continue
  }

  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  [$flop findITerm SE] connect $scan_enable

  # each flop shifts into itself until the chains are stitched after placement
  if {$output_net ne "NULL"} {
    [$flop findITerm QN] connect $output_net
    [$flop findITerm SI] connect $output_net
  }
  incr swapped
}
puts "scan: $swapped flops swapped, $plain kept plain"

# functional clock gates open for shift
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clocks.* [$inst getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}
puts "scan: $gates functional clock gates take scan_en"

write_db $::env(STAGE_DIR)/2_1_scan.odb

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set report_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

# extracted parasitics at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/5_3_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $report_dir/5_3_eco_before.spef
}
report_worst_slack -max > $report_dir/5_3_eco.rpt
report_worst_slack -min >> $report_dir/5_3_eco.rpt
report_tns >> $report_dir/5_3_eco.rpt

# cells before the edits, by footprint: the three threshold flavours of a cell share one layout but for the
# implant, so a swap between them moves no pin and needs no new wires
proc footprint {inst} {
  return [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}]
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [footprint $inst] [$inst getLocation]]
}

# edits
# setup first, in ten passes on the worst endpoint and then the critical-path threshold swaps, then hold.
# on run R3's global-route database these settings took 78 s and gave 856 threshold swaps and 3 resized
# cells; open-ended repair did not finish there. hold buffers keep the hold prefix that the hold check counts
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -max_passes 10 -repair_tns 0 -skip_last_gasp -max_utilization 70
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 0 -allow_setup_violations -max_utilization 70
set_dont_use {HB*xp67_ASAP7_75t_L}

# only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [footprint $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or moved are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [footprint $inst] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength [array names before]] cells before, [llength [$block getInsts]] after, [dict size $touched] nets to route again"
global_route -end_incremental
if {[dict size $touched]} {
  detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
global_connect

# timing after the edits, on parasitics extracted again
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/5_3_eco_after.spef
foreach corner $corners {
  read_spef -corner $corner $report_dir/5_3_eco_after.spef
}
report_worst_slack -max >> $report_dir/5_3_eco.rpt
report_worst_slack -min >> $report_dir/5_3_eco.rpt
report_tns >> $report_dir/5_3_eco.rpt
puts "eco: [join [split [string trim [exec cat $report_dir/5_3_eco.rpt]] \n] {; }]"

write_db $report_dir/5_3_eco.odb

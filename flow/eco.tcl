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
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed_before([$net getName]) 1
  }
}

# edits
# only threshold swaps, which keep every wire: on run R4 the edits that need new wires (11 slew buffers, 4 pin
# swaps and 2 hold buffers) made detailed routing check the whole design again, which had reached 20% of its
# first pass after ten minutes. setup takes ten passes on the worst endpoint and then the critical-path
# threshold swaps, with no buffering, cloning, pin swaps or downsizing. the hold and slew misses that are left
# are reported here and listed. incremental global routing is started, because a swap calls back into the
# global router and crashes it otherwise, but it is never ended: its end removed the detailed wires of the
# 837 nets of the swapped cells in run R4
global_route -start_incremental
repair_timing -setup -setup_margin 0 -max_passes 10 -repair_tns 0 -skip_last_gasp -skip_pin_swap \
  -skip_buffering -skip_gate_cloning -skip_size_down -max_utilization 70
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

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

# a cell whose footprint or place changed would need new wires, which this stage does not make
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
puts "eco: [llength [array names before]] cells before, [llength [$block getInsts]] after, [dict size $touched] nets touched"
if {[dict size $touched]} {
  error "eco: [dict size $touched] nets touched by moved or resized cells, and this stage routes nothing"
}

# every net that was routed before is routed still
set unrouted 0
foreach net [$block getNets] {
  if {[info exists routed_before([$net getName])] && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: $unrouted of [array size routed_before] routed nets lost their wires"
if {$unrouted} {
  error "eco: $unrouted nets lost their wires"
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

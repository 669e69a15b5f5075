source $::env(FLOW_DIR)/corners.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
set report_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

# parasitics extracted by the report of the routed database, read before the constraints so that the port
# budgets count from the register that sign-off finds, and again for the loads that the constraints set
read_spef $::env(SPEF)
source $::env(FLOW_DIR)/timing.tcl
read_spef $::env(SPEF)

# cells before the edits, by footprint: the three threshold flavours of a cell share one layout but for the
# implant, so a swap between them moves no pin and needs no new wires
proc footprint {inst} {
  return [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}]
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [footprint $inst] [$inst getLocation] [[$inst getMaster] getName]]
}

# setup by threshold swaps
# setup takes ten passes on the worst endpoint and then the critical-path threshold swaps, with no buffering,
# buffer removal, cloning, pin swaps or downsizing. buffer removal is left out because it rebuilds a net from
# global routes, which a routed database has only for the nets changed in the session (RSZ-0074). a swap in
# this session calls back into the global router, which crashes unless incremental routing is started, and
# which then removes the wires of the swapped cells' nets (837 in run R4). so the swaps are chosen here and
# written to a list, and eco_swap.py makes them on the routed database in a database of its own, where every
# wire stays
global_route -start_incremental
repair_timing -setup -setup_margin 0 -max_passes 10 -repair_tns 0 -skip_last_gasp -skip_pin_swap \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_size_down -max_utilization 70
report_worst_slack -max
report_worst_slack -min

# the swaps, by footprint unchanged and master changed
# the repair can still size a cell up (4 cells in run R5), which would overlap its neighbours in a database
# that nothing legalizes, so such a change goes to a list of its own for the repair session, which legalizes
set swaps [open $report_dir/5_3_eco_swaps.txt w]
set sizes [open $report_dir/5_3_eco_sizes.txt w]
set count 0
set skipped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 1] ne [$inst getLocation]} {
    error "eco: $name is new or moved by the setup repair, which may only swap thresholds"
  }
  if {[lindex $before($name) 0] ne [footprint $inst]} {
    puts "eco: $name sized to [[$inst getMaster] getName], left to the repair session"
    puts $sizes "$name [[$inst getMaster] getName]"
    incr skipped
    continue
  }
  if {[lindex $before($name) 2] ne [[$inst getMaster] getName]} {
    puts $swaps "$name [[$inst getMaster] getName]"
    incr count
  }
}
close $swaps
close $sizes
puts "eco: [llength [array names before]] cells, $count threshold swaps, $skipped resized cells left to the repair"
exec openroad -no_init -exit -python $::env(FLOW_DIR)/eco_swap.py $::env(STAGE_IN) $report_dir/5_3_eco_swaps.txt \
  $report_dir/5_3_eco_swapped.odb >@ stdout 2>@ stderr

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set report_dir $::env(STAGE_DIR)
set step $::env(STEP)
if {![dict exists {setup slow hold fast report slow} $step] || $corners ne [dict get {setup slow hold fast report slow} $step]} {
  error "grt: step '$step' with corners '$corners'"
}
set_placement_padding -global -left 1 -right 1

# global route
# global_route stops with an error when overflow is left after its congestion passes, so detailed routing
# never starts on a congested database. M2 and M3 are derated harder than the layers above, because at a
# flat 0.25 global routing saw no overflow while detailed routing met thousands of M2 spacing conflicts
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $report_dir/5_1_congestion_$step.rpt \
  -congestion_iterations 50 -verbose
estimate_parasitics -global_routing

# the stage runs in three sessions of one corner each: slew and capacitance at SS, hold at FF, and the setup
# report at SS. the route is global in each, because the guides carry no parasitics (GRT-0008).
# the constraints are read before the route, so that the port budgets count from a register chosen on the
# wire estimate. read again on the global routes (runs R19 and R20), they put four hold buffers on rel_ready at
# FF and left -79 to -102 ps of setup at SS, where on run R18's routed database two buffers left 27 ps of hold.
# the ECO stage repairs hold on the routed database against the register that sign-off finds
switch $step {
  setup {
    report_worst_slack -max > $report_dir/5_1_grt_before.rpt
    report_tns >> $report_dir/5_1_grt_before.rpt

    # slew and capacitance get margin here, because a miss after detailed routing costs an ECO route. run R4
    # left 19 pins over the 0.32 ns slew limit and one over its capacitance limit after a repair without margin.
    # setup is left to the routed database's ECO stage: on the preview of run R4, a setup repair here had not
    # ended its first pass after ten minutes, because each move is routed again at once
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 15
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_$step.rpt
  }
  hold {
    # hold keeps 5 ps of margin and the ECO stage repairs what routing takes away. at 25 ps of margin (run
    # R6) 8,016 endpoints, nearly every chain step, fell under it, and the repair had not ended its first pass
    # after 47 minutes. slew at SS is not seen here, and the ECO stage repairs what the hold buffers push over
    # the limit (29 pins in run R18)
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 15

    # hold from the functional inputs is left to the ECO stage, which repairs it on the routed extraction
    # against the register that sign-off counts the budgets from. here the budgets count from a register
    # chosen on the wire estimate, and in run R27 the repair put five buffers on rel_ready and took global
    # route from -32 to -135 ps of setup
    set_false_path -hold -from [get_ports {desc_valid desc_header* cpl_valid cpl_record* rel_ready}]
    unset_dont_use {HB*xp67_ASAP7_75t_L}
    repair_timing -hold -hold_margin 5 -allow_setup_violations -max_utilization 65
    set_dont_use {HB*xp67_ASAP7_75t_L}
    detailed_placement
    global_route -end_incremental -guide_file $report_dir/5_1_route.guide \
      -congestion_report_file $report_dir/5_1_congestion_$step.rpt
    check_placement
    global_connect

    estimate_parasitics -global_routing
    report_worst_slack -min > $report_dir/5_1_grt_hold.rpt
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
      >> $report_dir/5_1_grt_hold.rpt
    report_design_area

    # antennas on the global routes
    check_antennas -report_file $report_dir/5_1_antenna.rpt
    repair_antennas -iterations 3 -ratio_margin 10
    global_connect
  }
  report {
    report_worst_slack -max > $report_dir/5_1_grt_wns.rpt
    report_tns >> $report_dir/5_1_grt_wns.rpt
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 > $report_dir/5_1_grt_paths.rpt
    report_check_types -max_slew -max_capacitance -violators >> $report_dir/5_1_grt_paths.rpt
  }
}
if {[info exists ::env(STAGE_OUT)]} {
  write_db $report_dir/$::env(STAGE_OUT)
}

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
estimate_parasitics -placement
set report_dir $::env(STAGE_DIR)

# repair in one corner a session
# the port budgets count from the register nearest the clock's mean arrival, and with both corners loaded the
# constraints chose another register than sign-off does at either corner. setup is therefore repaired in a
# session of the slow corner alone and hold in one of the fast corner alone, as sign-off times them
switch $corners {
  slow {
    # setup in a bounded number of passes, because the counter's record paths (run R3) are too deep to finish
    # in an open-ended repair
    report_check_types -max_slew -max_capacitance -violators > $report_dir/4_cts_drv.rpt
    repair_design
    repair_timing -setup -setup_margin 0 -max_passes 20 -repair_tns 10 -skip_last_gasp -max_utilization 65
  }
  fast {
    repair_design
    # hold from the functional inputs is left to the ECO stage, as in global route. on run R33 this repair
    # put eight buffers on rel_ready against a budget counted from the placement estimate
    set_false_path -hold -from [get_ports {desc_valid desc_header* cpl_valid cpl_record* rel_ready}]
    unset_dont_use {HB*xp67_ASAP7_75t_L}
    repair_timing -hold -hold_margin 10 -allow_setup_violations -max_utilization 65
    set_dont_use {HB*xp67_ASAP7_75t_L}
  }
  default {
    error "cts_repair: one corner, slow or fast, not '$corners'"
  }
}
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
if {$corners eq "slow"} {
  report_clock_skew > $report_dir/4_cts_skew.rpt
  report_worst_slack -max > $report_dir/4_cts_wns.rpt
  report_tns >> $report_dir/4_cts_wns.rpt
} else {
  report_worst_slack -min >> $report_dir/4_cts_wns.rpt
}
report_design_area

write_db $::env(STAGE_OUT)

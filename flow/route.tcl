source $::env(FLOW_DIR)/corners.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/settings.tcl
set report_dir $::env(STAGE_DIR)

# detailed route on the guides of the global-route stage
detailed_route -output_drc $report_dir/5_2_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/5_2_antenna.rpt
global_connect

write_db $report_dir/5_route.odb
write_def $report_dir/5_route.def

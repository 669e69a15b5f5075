# clocks
# the core period in ps is the 850 MHz product's, which the flow closes. the 950 MHz grade's sign-off sets
# CORE_PERIOD to 1052 on the same database
set core_period 1176
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# test_mode is low in functional operation, so the ring node runs on ring_clk, the reset synchronizers are in use and scan_out is held low
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional operation, so every scan flop takes its functional input and the group clock gates pass every edge
set_case_analysis 0 [get_ports scan_en]

# drivers, loads and variation
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# intake, west edge
set_input_delay {*}$core_reference -max 420 [get_ports {desc_valid desc_header*}]
set_input_delay {*}$core_reference -min 0 [get_ports {desc_valid desc_header*}]
set_output_delay {*}$core_reference -max 420 [get_ports desc_ready]
set_output_delay {*}$core_reference -min 0 [get_ports desc_ready]

# completions, north edge
set_input_delay {*}$core_reference -max 600 [get_ports {cpl_valid cpl_record*}]
set_input_delay {*}$core_reference -min 0 [get_ports {cpl_valid cpl_record*}]
set_output_delay {*}$core_reference -max 600 [get_ports cpl_credit]
set_output_delay {*}$core_reference -min 0 [get_ports cpl_credit]

# re-injection, east edge
set_output_delay {*}$core_reference -max 470 [get_ports {rel_valid rel_data*}]
set_output_delay {*}$core_reference -min 0 [get_ports {rel_valid rel_data*}]
set_input_delay {*}$core_reference -max 470 [get_ports rel_ready]
set_input_delay {*}$core_reference -min 0 [get_ports rel_ready]

# register ring, south edge
set_input_delay {*}$ring_reference -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_reference -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_reference -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_reference -min 0 [get_ports {ring_out_valid ring_out_data*}]

# scan inputs, unused in functional operation
# each scan input reaches only the SI pin of its chain's first flop, and scan_en at 0 keeps SI unselected, so
# its data never enters the core. the NIC top holds the pins still, so they are bounded like the resets and
# have no hold check. checks/scan_balance.py fails if a scan input reaches any other pin or an SE pin is not
# driven from scan_en
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# ring and core crossings
# a register request enters the core through a synchronized toggle and its fields stay stable until the toggle is seen, so one core period bounds them
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the synchronized toggle, not the clock edge, decides when the core samples a request, so its hold check is void
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# a response and the core status reach the ring node through a synchronized toggle and synchronizers, bounded like the requests
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the ring node samples a response only after its toggle is synchronized, so its hold check is void
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# resets
# both resets are asynchronous at the pins, bounded to one core period. ring_rst_n reaches only two-flop
# synchronizers. core_rst_n reaches its synchronizers and the enable of the group clock gates, which it opens
# only until the enable flops first load
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# a reset edge can arrive at any time against either clock, so its hold check is void
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

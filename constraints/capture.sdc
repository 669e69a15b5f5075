# clocks
create_clock -name test_clk -period 2500 [get_ports core_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# test_mode is high in capture, so the ring node takes group 0's clock and the reset pins bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]

# drivers, loads and variation
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl
set test_reference [at_mean_arrival test_clk]

# intake, completions and re-injection at their functional budgets
set_input_delay {*}$test_reference -max 420 [get_ports {desc_valid desc_header*}]
set_input_delay {*}$test_reference -min 0 [get_ports {desc_valid desc_header*}]
set_output_delay {*}$test_reference -max 420 [get_ports desc_ready]
set_output_delay {*}$test_reference -min 0 [get_ports desc_ready]
set_input_delay {*}$test_reference -max 600 [get_ports {cpl_valid cpl_record*}]
set_input_delay {*}$test_reference -min 0 [get_ports {cpl_valid cpl_record*}]
set_output_delay {*}$test_reference -max 600 [get_ports cpl_credit]
set_output_delay {*}$test_reference -min 0 [get_ports cpl_credit]
set_output_delay {*}$test_reference -max 470 [get_ports {rel_valid rel_data*}]
set_output_delay {*}$test_reference -min 0 [get_ports {rel_valid rel_data*}]
set_input_delay {*}$test_reference -max 470 [get_ports rel_ready]
set_input_delay {*}$test_reference -min 0 [get_ports rel_ready]

# scan enable
# scan_en is left free here, so that its change between shift and capture is timed, to the SE pins, the clock
# gates and the macros. the tester changes it only with the test clock stopped low, four test clocks before the
# next edge, so it is bounded to those four test clocks and its hold check is void. its tree is built for slew
# alone and reached the SE pins at 2.8 ns on run R32, beyond one test clock. the capture edges themselves come
# with scan_en low. checks/capture_protocol.sh asserts the stopped clock and the four test clocks at the port
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# scan inputs
# each scan input reaches only the SI pin of its chain's first flop, which takes it only with scan_en high. the
# tester changes the pins only with the test clock stopped, so they are bounded and have no hold check.
# checks/scan_balance.py fails if a scan input reaches any other pin, and checks/capture_protocol.sh asserts the
# stopped clock at the ports
set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# resets
# test_mode bypasses the reset synchronizers, and the tester changes the reset pins only with the test clock
# stopped, four test clocks before the next edge, so they are bounded to one test clock and their hold and
# removal checks are void. checks/capture_protocol.sh asserts the stopped clock at the ports
set_max_delay 2500 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# tester pins, south edge
set tester_inputs [get_ports {ring_in_valid ring_in_data*}]
set tester_outputs [get_ports {ring_out_valid ring_out_data* scan_out*}]
set_input_delay {*}$test_reference -max 4000 $tester_inputs
set_input_delay {*}$test_reference -min 0 $tester_inputs
set_output_delay {*}$test_reference -max 4000 $tester_outputs
set_output_delay {*}$test_reference -min 0 $tester_outputs
# the tester changes the ring inputs only with the test clock stopped, after its last edge and four test clocks
# before the next, so they have four test clocks. checks/capture_protocol.sh asserts this at the ports
set_multicycle_path -setup 4 -from $tester_inputs
# no edge falls between the change and the first edge that samples it, so the hold check stays on the last
# edge before the change
set_multicycle_path -hold 3 -from $tester_inputs
# the tester strobes the ring and scan outputs with the test clock stopped, four test clocks after its last edge,
# so they have four test clocks. checks/capture_protocol.sh asserts this at the ports
set_multicycle_path -setup 4 -to $tester_outputs
# the strobe comes before the next edge, so the hold check stays on the launching edge
set_multicycle_path -hold 3 -to $tester_outputs

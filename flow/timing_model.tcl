# one corner a session, because with several loaded the fast model takes the slow clock-to-output
set corner $::env(CORNERS)
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(STAGE_IN)
set views_dir $::env(VIEWS_DIR)
read_spef $views_dir/daugava_wqs.spef

# every driver with a load must carry extracted parasitics. unused macro outputs and unread header bits have
# none, so the report's own count is not used
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "no parasitic annotation report"
}
set missing 0
foreach name [lrange [split $annotation \n] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "no pin or port $name"
  }
  if {$net in {{} NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    puts "views: $name drives a load without parasitics"
    incr missing
  }
}
if {$missing} {
  error "$missing loaded nets without parasitics"
}

# the model is timed without the ports' driving cells, so that write_timing_model cannot count the clock
# port's driver into every arc
set ::clock_tree_built 1
set source [open $::env(SDC_FILE)]
set constraints [file tempfile copy .sdc]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $copy
file delete $copy

# the loads set by the SDC reach the reduced net models only when the parasitics are read again
read_spef $views_dir/daugava_wqs.spef

# the raw model has no OCV, and scripts/model_derate.py adds the derate's share to it for the views
write_timing_model -library_name daugava_wqs_$corner -cell_name daugava_wqs $::env(MODEL_DIR)/daugava_wqs_$corner.lib

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/timing.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# failing setup endpoints at SS, grouped by the unit of the endpoint's register
set limit [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20000}]
set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
if {[llength $paths] == $limit} {
  error "unit_slack: $limit failing endpoints or more, raise PATHS"
}
set units {}
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![regexp {^(u_[a-z_]+)\.} $endpoint -> unit]} {
    set unit [expr {[string match */* $endpoint] ? "top" : "ports"}]
  }
  set startpoint [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0.0 $slack $startpoint $endpoint]
  }
  lassign [dict get $units $unit] count total worst start end
  dict set units $unit [list [incr count] [expr {$total + $slack}] $worst $start $end]
}

set out [open $::env(OUT) w]
puts $out [format "%-12s %9s %10s %9s  %s" unit endpoints "tns (ps)" "wns (ps)" "worst path"]
set total_count 0
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count total worst start end
  incr total_count $count
  puts $out [format "%-12s %9d %10.1f %9.1f  %s -> %s" $unit $count $total $worst $start $end]
}
puts $out "failing endpoints: $total_count"
close $out

# the worst path of each unit in full
set report $::env(OUT).paths
file delete $report
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count total worst start end
  report_checks -path_delay max -to $end -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 >> $report
}

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
set report_dir $::env(STAGE_DIR)
set name $::env(REPORT_NAME)
set mode [file rootname [file tail $::env(SDC_FILE)]]

# one corner a session, setup at the slow one and hold at the fast one, as sign-off times them
set check [dict get {slow max fast min} $corners]

# extraction, or the one made before for this database
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
} else {
  set spef $report_dir/$name.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

# every mode is read as sign-off reads it, without the flow's own settings for func, and after the
# parasitics, because the port budgets count from the register nearest the mean clock arrival at the time
# the constraints are read. with the constraints read first, the arrivals came from the wire estimate and run
# R18's report chose a register 2.5 ps later than sign-off did. the loads set by the constraints reach the
# reduced net models only when the parasitics are read again
read_spef $spef
read_sdc $::env(SDC_FILE)
read_spef $spef

# worst slack
set slack [sta::worst_slack_scene $corners $check]
set negative [sta::total_negative_slack_scene_cmd $corners $check]
set line [format "eco: %s %s %s %s worst %.1f ps, total %.1f ps" $name $mode $corners \
  [dict get {max setup min hold} $check] [expr {$slack * 1e12}] [expr {$negative * 1e12}]]
puts $line
set report [open $report_dir/$name.rpt w]
puts $report $line
close $report
report_checks -path_delay $check -group_path_count 10 -format end >> $report_dir/$name.rpt

# slew and capacitance at SS
if {$check eq "max"} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violators [sta::redirect_string_end]
  set line [format "eco: %s %s %s slew and capacitance violations %d" $name $mode $corners \
    [regexp -all -line {\(VIOLATED\)\s*$} $violators]]
  puts $line
  set report [open $report_dir/$name.rpt a]
  puts $report $line
  puts $report $violators
  close $report
}

# nets of the setup paths within 20 ps of failing under func, which a later hold round under a test mode,
# blind to func setup, leaves untouched
if {$check eq "max" && $mode eq "func"} {
  set nets {}
  foreach path [find_timing_paths -path_delay max -slack_max 20 -group_path_count 5000 -endpoint_path_count 1] {
    if {$path eq "NULL"} {
      continue
    }
    foreach point [get_property $path points] {
      set pin [expr {$point eq "NULL" ? "NULL" : [get_property $point pin]}]
      if {$pin eq "NULL"} {
        continue
      }
      foreach net [get_nets -quiet -of_objects $pin] {
        if {$net ne "NULL"} {
          dict set nets [get_full_name $net] 1
        }
      }
    }
  }
  set list [open $report_dir/${name}_critical_nets.txt w]
  puts $list [join [dict keys $nets] \n]
  close $list
  puts "eco: $name [dict size $nets] nets on func setup paths within 20 ps"
}

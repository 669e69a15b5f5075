set insertion_limit 350.0
set skew_limit 80.0

if {[catch {
  if {![file exists $::env(DATABASE)]} {
    error "no database $::env(DATABASE)"
  }
  source $::env(FLOW_DIR)/corners.tcl
  source $::env(FLOW_DIR)/latency.tcl
  read_db $::env(DATABASE)
  source $::env(FLOW_DIR)/settings.tcl
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)

  # extracted parasitics once the database is routed, estimates before
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    close [file tempfile spef .spef]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    file delete $spef
  } else {
    estimate_parasitics -placement
  }

  # sinks: register and macro clock pins behind the core clock, clock gates aside
  set registers {}
  foreach pin [get_pins -quiet [all_registers -clock core_clk -clock_pins]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && ![string match fake* $master]} {
      lappend registers $pin
    }
  }
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]]} {
          lappend macros [get_pins [$iterm getName]]
        }
      }
    }
  }
  if {![llength $registers] || ![llength $macros]} {
    error "[llength $registers] register and [llength $macros] macro clock pins found on core_clk"
  }

  sta::worst_slack_cmd max
  foreach kind {registers macros} {
    foreach pin [set $kind] {
      dict for {corner latency} [clock_latencies $pin] {
        dict lappend arrivals $corner [list $latency $kind [get_full_name $pin]]
      }
    }
  }
  if {[lsort [dict keys $arrivals]] ne [lsort $corners]} {
    error "the core clock is not propagated at every corner"
  }
} message]} {
  puts "clock_tree: FAIL, cannot run: $message"
  exit 2
}

# insertion and skew at each corner
set verdict PASS
set figures {}
foreach corner $corners {
  set sorted [lsort -real -index 0 [dict get $arrivals $corner]]
  lassign [lindex $sorted 0] earliest kind first
  lassign [lindex $sorted end] latest kind last
  set sums {registers 0.0 macros 0.0}
  set counts {registers 0 macros 0}
  foreach item $sorted {
    lassign $item latency kind
    dict set sums $kind [expr {[dict get $sums $kind] + $latency}]
    dict incr counts $kind
  }
  set lead [expr {[dict get $sums registers] / [dict get $counts registers] - [dict get $sums macros] / [dict get $counts macros]}]
  set skew [expr {$latest - $earliest}]
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
  }
  lappend figures [format "%s insertion %.0f ps skew %.0f ps macros %.0f ps early" $corner $latest $skew $lead]
  puts [format "clock_tree: %s earliest %.1f ps at %s, latest %.1f ps at %s" $corner $earliest $first $latest $last]
}
puts [format "clock_tree: %s, %s over %d sinks, limits %.0f and %.0f ps" $verdict [join $figures ", "] \
  [llength [dict get $arrivals [lindex $corners 0]]] $insertion_limit $skew_limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
set report_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

# hold at FF, and slew and capacitance at SS. a hold repair under func loads both corners, so that its
# buffers on the port paths keep setup at SS. the slew round and the test modes' hold rounds load one
if {$corners ni {slow fast {slow fast}}} {
  error "eco_repair: slow, fast or both, not '$corners'"
}

# the threshold swaps moved no wire, so the routed database's extraction still holds. it is read before the
# constraints, so that the port budgets count from the register that sign-off finds, and again for the loads
# that the constraints set. a repair under a test mode reads that mode's constraints as sign-off reads them
proc read_extraction {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(SPEF)
  }
}
read_extraction
if {[file tail $::env(SDC_FILE)] eq "func.sdc"} {
  source $::env(FLOW_DIR)/timing.tcl
} else {
  read_sdc $::env(SDC_FILE)
}
read_extraction

# a hold round under a test mode cannot see func setup, so the nets of func's near-critical paths are kept
# out of its reach. on run R32's ECO a shift round put a buffer on rel_ready's stem and took func setup from
# +1.5 to -24.1 ps
set protected {}
if {[info exists ::env(PROTECTED_NETS)] && $::env(PROTECTED_NETS) ne ""} {
  set list [open $::env(PROTECTED_NETS)]
  set names [split [string trim [read $list]] \n]
  close $list
  set protected [get_nets -quiet $names]
  if {[llength $names] > 0 && [llength $protected] == 0} {
    error "eco_repair: none of the [llength $names] protected nets found"
  }
  set_dont_touch $protected
  puts "eco: [llength $protected] nets kept from the repair"
}

# cells and connections before the edits
proc footprint {master} {
  return [regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] {}]
}
proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [footprint [$inst getMaster]] [$inst getLocation] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [connections $net]
  }
}

# edits
# a repair on a routed database estimates the nets that it changes through the global router, which must be
# started first or the repair crashes. the router then drops the wires of every net that it sees change
global_route -start_incremental

# cells that the setup session sized up. on run R41 that session sized the NOR2x1 on rel_ready's worst path
# (101 ps, 175 ps of output slew) to NOR2x2, which the threshold swaps cannot carry, and setup ended at -38.6 ps
if {[info exists ::env(SIZES)] && $::env(SIZES) ne ""} {
  set list [open $::env(SIZES)]
  foreach line [split [string trim [read $list]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line name master
    if {[$block findInst $name] eq "NULL" || [[ord::get_db] findMaster $master] eq "NULL"} {
      error "eco_repair: cannot size $name to $master"
    }
    replace_cell $name $master
    puts "eco: $name sized to $master from the setup session"
  }
  close $list
}

# slew and capacitance, with a little margin against the estimate of the new nets
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 70

# a pin still over its slew limit on the routed extraction has its driver sized up one drive, outside the
# fractional drives that flow/settings.tcl bars. repair_design
# judges nets by the global router's estimate, under which run R34's two misses at SS, 35 um wires from
# AO21x1 cells at 0.331 and 0.324 ns, lay within the limit
proc drive {master} {
  if {![regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?)f?_ASAP7_75t_(R|L|SL)$} $master -> base strength vt]} {
    return ""
  }
  set strength [string map {p .} $strength]
  return [list $base [expr {[string index $strength 0] eq "." ? "0$strength" : $strength}] $vt]
}
proc stronger {master} {
  lassign [drive $master] base strength vt
  set best ""
  set best_strength 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      lassign [drive $name] other_base other_strength other_vt
      if {$other_base eq $base && $other_vt eq $vt && $other_strength > $strength && $other_strength < $best_strength
          && ![string match *xp* $name] && ![string match *x1p* $name]} {
        set best $name
        set best_strength $other_strength
      }
    }
  }
  return $best
}
if {"slow" in $corners} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set violators [sta::redirect_string_end]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)\s*$} $violators] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
    set master [expr {[llength $driver] == 1 ? [get_property [get_cells -of_objects $driver] ref_name] : ""}]
    set target [expr {$master eq "" ? "" : [stronger $master]}]
    if {$target eq ""} {
      puts "eco: slew at $pin, no stronger driver for '$master'"
      continue
    }
    replace_cell [get_full_name [get_cells -of_objects $driver]] $target
    puts "eco: slew at $pin, [get_full_name [get_cells -of_objects $driver]] sized from $master to $target"
  }
}

# hold with 5 ps beyond the 8 ps of hold uncertainty in the constraints. the delay cells are allowed here alone
if {"fast" in $corners} {
  unset_dont_use {HB*xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin 5 -max_utilization 70
  set_dont_use {HB*xp67_ASAP7_75t_L}
}

# legalize only new, resized and moved cells
set locked {}
set changed_insts {}
set inserted 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    incr inserted
    lappend changed_insts $inst
  } elseif {[lindex $before($name) 0] ne [footprint [$inst getMaster]]} {
    incr resized
    lappend changed_insts $inst
  } elseif {[lindex $before($name) 1] ne [$inst getLocation]} {
    lappend changed_insts $inst
  } else {
    if {[lindex $before($name) 2] ne [[$inst getMaster] getName]} {
      incr swapped
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# new wires for every net whose pins changed, were resized or moved
set reroute {}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![info exists pins_before([$net getName])]
                            || $pins_before([$net getName]) ne [connections $net])} {
    dict set reroute [$net getName] $net
  }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_3_eco_congestion.rpt

# every net without wires needs guides for the detailed router
set unrouted 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr unrouted
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "eco: [llength $unguided] nets to route have no guides, e.g. [lrange $unguided 0 4]"
}
puts "eco: repair inserted $inserted cells, resized $resized, swapped $swapped thresholds"
puts "eco: [dict size $reroute] nets changed, $unrouted nets without wires left to route"

# estimate of the edited database
foreach corner $corners {
  foreach check {max min} {
    puts [format "eco: repaired %s %s worst %.1f ps" $corner [dict get {max setup min hold} $check] \
      [expr {1e12 * [sta::worst_slack_scene $corner $check]}]]
  }
}
report_check_types -max_slew -max_capacitance -violators
report_design_area

if {[llength $protected] > 0} {
  unset_dont_touch $protected
}
global_connect
write_db $report_dir/$::env(STAGE_OUT)

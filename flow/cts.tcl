source $::env(FLOW_DIR)/corners.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# clock root in the central strip
# the group gates and the flops on the ungated clock move from beside the clock pin to the middle of the
# strip between the wakeup columns, so that the trunk runs up the strip and every group tree starts at the center
set west 0
set east [$core xMax]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $middle} {
    set west [expr {max($west, [$box xMax])}]
  } elseif {[$box xMin] >= $middle} {
    set east [expr {min($east, [$box xMin])}]
  }
}
set root_x [expr {($west + $east) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
set root_cells {}
foreach iterm [[$block findNet core_clk] getITerms] {
  lappend root_cells [$iterm getInst]
}
set offset 0
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
foreach inst $root_cells {
  $inst setLocation [expr {$root_x + $offset}] $root_y
  $inst setPlacementStatus PLACED
  incr offset [[$inst getMaster] getWidth]

  # a pin tied low takes a tie cell of its own, because the shared tie net would stretch across the core
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set tie [odb::dbInst_create $block $tie_master [$inst getName]_tie_[[$iterm getMTerm] getName]]
    set tie_net [odb::dbNet_create $block [$tie getName]_net]
    [$tie findITerm L] connect $tie_net
    $iterm disconnect
    $iterm connect $tie_net
    $tie setLocation [expr {$root_x + $offset}] $root_y
    $tie setPlacementStatus PLACED
    incr offset [$tie_master getWidth]
  }
}

# trunk driver at the clock pin
# the pin's driving cell (BUFx2 in the SDC) cannot drive the 90 um trunk to the strip: in run R3's tree the pin
# net had a 158 ps slew and the pin and first buffer took 136 ps. a BUFx12 beside the pin drives the trunk
set clock_net [$block findNet core_clk]
set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_trunk_core_clk]
set trunk_net [odb::dbNet_create $block clknet_trunk_core_clk]
$trunk_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk_net
}
[$trunk findITerm A] connect $clock_net
[$trunk findITerm Y] connect $trunk_net
set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
$trunk setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMin] + 2 * $dbu}]
$trunk setPlacementStatus PLACED

# one free site beside every cell, so that neighbouring pins do not crowd M2 (run R2's first detailed-route
# pass ended with 6,123 M2 end-of-line keep-out and 1,007 M2 short violations)
set_placement_padding -global -left 1 -right 1
global_connect
detailed_placement
puts [format "cts: %d root cells moved to (%.1f, %.1f) um" [llength $root_cells] \
  [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# functional clock gates cloned by location
# a gate is clocked at the top of the tree below it, while the flops that launch its enable are clocked at
# the leaves, so its enable loses the delay of that tree. a gate with more than 32 flops is split into clones
# of at most 32 flops each, by halving its flops along the longer side of their bounding box, and each clone
# stands at the middle of its flops, where the tree below it is one level deep
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

set clone_limit 32
set cloned 0
set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clocks.* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm [expr {int($x)}] [expr {int($y)}]]
    }
  }
  if {[llength $sinks] <= $clone_limit} {
    continue
  }
  incr cloned
  set index 0
  foreach cluster [split_sinks $sinks $clone_limit] {
    set xs [lmap sink $cluster {lindex $sink 1}]
    set ys [lmap sink $cluster {lindex $sink 2}]
    set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
    set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$index]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$output getName]_clone_$index]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach sink $cluster {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      incr clones
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr index
  }
}
global_connect
detailed_placement
puts "cts: $cloned clock gates over $clone_limit flops split by $clones clones"

# group gates
# the wrapper's RVT x2 gate is the slowest stage of the trunk, so each group gate takes the strongest LVT gate
foreach group {0 1 2 3} {
  [$block findInst u_clocks.u_group_gate_$group.u_icg] swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
}

# macro clock pins leave the tree builder's view and are hung on the register tree afterwards
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# tree
set_wire_rc -clock -layers {M5 M6}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# macros on the register tree
# a macro clock pin loads its net like fifty flops, so each macro gets a BUFx12 of its own beside its pins.
# the buffer hangs on the clock net whose arrival, plus the buffer's own delay, clocks the macro 40 ps ahead
# of the mean register, choosing among the inputs of clock buffers within 60 um. in run R3 the nearest leaf's
# parent net was used instead, and it clocked the pool macro of slot 2 at 281 ps against registers up to 494 ps,
# which left 72 write-data pins 147 ps short. every group gate passes every edge outside shift and the macros
# are disabled in shift, so a macro may take the tree of any group
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
estimate_parasitics -placement
sta::worst_slack_cmd max

# slow-corner latency at a pin, or nothing where the clock does not reach it
source $::env(FLOW_DIR)/latency.tcl
proc slow_latency {pin} {
  set latencies [clock_latencies $pin]
  return [expr {[dict exists $latencies slow] ? [dict get $latencies slow] : ""}]
}

set total 0.0
set count 0
foreach pin [get_pins -quiet [all_registers -clock core_clk -clock_pins]] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set latency [slow_latency $pin]
  if {$latency ne ""} {
    set total [expr {$total + $latency}]
    incr count
  }
}
set register_mean [expr {$total / $count}]
set macro_buffer_delay 30.0
set macro_target [expr {$register_mean - 40.0 - $macro_buffer_delay}]
puts [format "cts: mean register latency %.1f ps over %d registers, macro buffers taken at %.1f ps" \
  $register_mean $count $macro_target]

# candidates are the buffers of the group gates' trees, found by following buffers only, so that no macro
# is hung behind a functional clock gate
proc group_tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found $inst {*}[group_tree_buffers $output]
      }
    }
  }
  return $found
}

set tree_buffers {}
foreach group {0 1 2 3} {
  set gate [$block findInst u_clocks.u_group_gate_$group.u_icg]
  lappend tree_buffers {*}[group_tree_buffers [[$gate findITerm GCLK] getNet]]
}
set candidates {}
foreach inst $tree_buffers {
  set input [[$inst findITerm A] getNet]
  set latency [slow_latency [get_pins [[$inst findITerm A] getName]]]
  if {$latency ne ""} {
    lassign [[$inst findITerm A] getAvgXY] ok x y
    lappend candidates [list $input $latency $x $y]
  }
}

set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach inst [lsort -unique [lmap pair $macro_pins {[lindex $pair 0] getInst}]] {
  set pins {}
  foreach pair $macro_pins {
    if {[[lindex $pair 0] getInst] eq $inst} {
      lappend pins [lindex $pair 0]
    }
  }
  lassign [[lindex $pins 0] getAvgXY] ok x y
  set best ""
  set best_cost 1e12
  foreach candidate $candidates {
    lassign $candidate net latency cx cy
    set distance [expr {double(abs($cx - $x) + abs($cy - $y)) / $dbu}]
    if {$distance > 60.0} {
      continue
    }
    set cost [expr {abs($latency - $macro_target) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no clock net within 60 um of [$inst getName]"
  }
  lassign $best source latency cx cy

  set name [string map {. _ \\ {} [ {} ] {}} [$inst getName]]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked from %s at %.1f ps, %.1f um away" [$inst getName] [$source getName] $latency \
    [expr {double(abs($cx - $x) + abs($cy - $y)) / $dbu}]]
}
global_connect
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
estimate_parasitics -placement

# repair at both corners
# hold only, with the delay cells freed. setup is left to the placement stage and the RTL, because the worst
# paths after the tree end at clock gate enables, which resizing cannot move
set report_dir $::env(STAGE_DIR)
report_check_types -max_slew -max_capacitance -violators > $report_dir/4_cts_drv.rpt
repair_design
# setup in a bounded number of passes, because the counter's record paths (run R3) are too deep to finish in
# an open-ended repair; the rest is left to the routed database
repair_timing -setup -setup_margin 0 -max_passes 20 -repair_tns 10 -skip_last_gasp -max_utilization 65
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_utilization 65
set_dont_use {HB*xp67_ASAP7_75t_L}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew > $report_dir/4_cts_skew.rpt
report_worst_slack -max > $report_dir/4_cts_wns.rpt
report_worst_slack -min >> $report_dir/4_cts_wns.rpt
report_tns >> $report_dir/4_cts_wns.rpt
report_design_area

write_db $::env(STAGE_DIR)/4_cts.odb

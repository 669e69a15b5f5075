source $::env(FLOW_DIR)/corners.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/timing.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# clock root in the central strip
# the group gates and the flops on the ungated clock move to the strip between the wakeup columns, at the
# height of the registers' centroid, so that every group tree starts from the middle of its sinks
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
set total_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match *DF* [[$inst getMaster] getName]]} {
    set total_y [expr {$total_y + [lindex [$inst getLocation] 1]}]
    incr count
  }
}
set root_x [expr {($west + $east) / 2}]
set root_y [expr {int($total_y / $count)}]
set root_cells {}
foreach iterm [[$block findNet core_clk] getITerms] {
  lappend root_cells [$iterm getInst]
}
set offset 0
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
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

# group gates
# each gate drives four mid buffers across its quadrant, which takes the kit's strongest gate
foreach group {0 1 2 3} {
  [$block findInst u_clocks.u_group_gate_$group.u_icg] swapMaster [$db findMaster ICGx8DC_ASAP7_75t_SL]
}

# trunk driver at the clock pin
# the pin's driving cell (BUFx2 in the SDC) cannot drive the 90 um trunk to the root with a sharp edge. the
# trunk is one net from this buffer to the root cells, estimated on M5 like the rest of the tree
set clock_net [$block findNet core_clk]
set trunk [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] clkbuf_trunk_core_clk]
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

# macro clock pins leave the tree and are hung on it once it is built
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

# sinks are lists of an input pin and its location. they are halved across the longer side of their box
# until a part holds at most limit sinks and spans at most span dbu in x plus y. a part with a span, a leaf,
# also has its middle, where its driver is placed, outside every macro. a driver placed on a macro is
# legalized to its edge: on run R29 a
# gate clone whose flops lay on both sides of a pool macro stood 21 um from one of them, whose clock pin had
# 68 ps of slew at TT against the limit of 60
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc on_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc split_sinks {sinks limit {span 1e12}} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $limit && $width + $height <= $span
                                && ($span >= 1e12 || ![on_macro $middle_x $middle_y]))} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

proc box_center {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc pin_sink {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list $iterm [expr {int($x)}] [expr {int($y)}]]
}

# one buffer at the middle of each cluster, whose inputs are returned as the next level's sinks
proc buffer_clusters {sinks limit master prefix {span 1e12}} {
  set block [ord::get_db_block]
  set inputs {}
  set index 0
  foreach cluster [split_sinks $sinks $limit $span] {
    lassign [box_center $cluster] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_${prefix}_$index]
    set net [odb::dbNet_create $block clknet_${prefix}_$index]
    $net setSigType CLOCK
    foreach sink $cluster {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $inputs
}

proc connect_sinks {sinks net} {
  foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
}

# leaf clusters
# every functional clock gate and every leaf buffer drives at most 16 flops within 24 um directly, so the
# gated and the ungated flops sit at the same depth. a larger gate is split into clones by location, each at
# the middle of its flops, and every gate takes the x5 SLVT cell to keep the clock pins' slew under 60 ps at TT
set leaf_limit 16
set leaf_span [expr {24 * $dbu}]
set leaf_gate [$db findMaster ICGx5_ASAP7_75t_SL]
set leaf_buffer BUFx6f_ASAP7_75t_SL
set branch_buffer BUFx12_ASAP7_75t_SL
set root_buffer BUFx16f_ASAP7_75t_SL
set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clocks.* [$inst getName]]} {
    continue
  }
  $inst swapMaster $leaf_gate
  set output [[$inst findITerm GCLK] getNet]
  set sinks [lmap iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    pin_sink $iterm
  }]
  set index 0
  foreach cluster [split_sinks $sinks $leaf_limit $leaf_span] {
    lassign [box_center $cluster] x y
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $leaf_gate [$inst getName]_clone_$index]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$output getName]_clone_$index]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      connect_sinks $cluster $net
      incr clones
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr index
  }
}
puts "cts: functional clock gates split by $clones clones of at most $leaf_limit flops"

# group trees
# below each group gate sit two buffer levels (mid and branch) over the leaf gates and buffers, so that
# every register is the same number of cells from the clock pin. the ring clock mux stays on the gate's own
# net, where the mux and the ring node's tree stand in for the mid and branch levels in capture and shift
set ring_mux [$block findInst u_clocks.u_ring_mux.u_mux]
foreach group {0 1 2 3} {
  set net [[$block findInst u_clocks.u_group_gate_$group.u_icg] findITerm GCLK]
  set net [$net getNet]
  set leaves {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $ring_mux} {
      continue
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend leaves [pin_sink $iterm]
    } else {
      lappend flops [pin_sink $iterm]
    }
  }
  lappend leaves {*}[buffer_clusters $flops $leaf_limit $leaf_buffer leaf_g$group $leaf_span]
  set branches [buffer_clusters $leaves 14 $branch_buffer branch_g$group]
  set mids [buffer_clusters $branches 4 $branch_buffer mid_g$group]
  connect_sinks $mids $net

  # The gate stands in the middle of its mid buffers and a buffer at the root drives it. Each mid buffer
  # moves halfway towards the gate, off the macros, because the gate's net spanned its quadrant: on run
  # R36's database it reached its mid buffers after 14 to 54 ps at global route, and pads on its other
  # loads moved that by up to 50 ps.
  set gate [$block findInst u_clocks.u_group_gate_$group.u_icg]
  lassign [box_center $mids] x y
  $gate setLocation $x $y
  foreach mid $mids {
    lassign $mid iterm mid_x mid_y
    foreach fraction {0.5 0.4 0.6 0.3 0.7 0.2 0.8 1.0} {
      set pull_x [expr {int($x + $fraction * ($mid_x - $x))}]
      set pull_y [expr {int($y + $fraction * ($mid_y - $y))}]
      if {![on_macro $pull_x $pull_y]} {
        break
      }
    }
    [$iterm getInst] setLocation $pull_x $pull_y
  }
  foreach iterm [$gate getITerms] {
    set tie [$iterm getNet]
    if {$tie ne "NULL" && [$tie getFirstOutput] ne "NULL" && [string match *_tie_* [[[$tie getFirstOutput] getInst] getName]]} {
      [[$tie getFirstOutput] getInst] setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    }
  }
  set driver [buffer_clusters [list [list [$gate findITerm CLK] $x $y]] 1 $root_buffer root_g$group]
  [[lindex $driver 0 0] getInst] setLocation $root_x $root_y
  connect_sinks $driver $trunk_net
  puts [format "cts: group %d tree over %d leaves, %d branches and %d mid buffers" $group [llength $leaves] \
    [llength $branches] [llength $mids]]
}

# ring node
set ring_net [[$ring_mux findITerm Y] getNet]
set ring_flops [lmap iterm [$ring_net getITerms] {
  if {![$iterm isInputSignal]} continue
  pin_sink $iterm
}]
set ring_leaves [buffer_clusters $ring_flops $leaf_limit $leaf_buffer leaf_ring $leaf_span]
connect_sinks [buffer_clusters $ring_leaves 14 $branch_buffer branch_ring] $ring_net
$ring_mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]

# ungated root flops
# the phase counter and the mode flops take a chain of buffers at the root in place of the gate, mid,
# branch and leaf levels
set root_flops [lmap iterm [$trunk_net getITerms] {
  if {![$iterm isInputSignal] || ![string match *DF* [[[$iterm getInst] getMaster] getName]]} continue
  pin_sink $iterm
}]
set chain [buffer_clusters $root_flops $leaf_limit $leaf_buffer leaf_root]
foreach level {branch mid gate driver} {
  set chain [buffer_clusters $chain 1 $branch_buffer ${level}_root]
}
connect_sinks $chain $trunk_net

global_connect
detailed_placement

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
set latest 0.0
set earliest 1e9
foreach pin [get_pins -quiet [all_registers -clock core_clk -clock_pins]] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set latency [slow_latency $pin]
  if {$latency ne ""} {
    set total [expr {$total + $latency}]
    set latest [expr {max($latest, $latency)}]
    set earliest [expr {min($earliest, $latency)}]
    incr count
  }
}
set register_mean [expr {$total / $count}]
puts [format "cts: registers at %.1f ps mean, %.1f to %.1f ps, over %d registers" $register_mean $earliest \
  $latest $count]

# root chain length
# the chain at the root has no long wires, so it takes more buffers until the phase counter is clocked
# with the mean register. the first round counts 20 ps a buffer and the second corrects it by measurement
set root_pin [get_pins [[lindex $root_flops 0 0] getName]]
set added 0
set stage_delay 20.0
foreach round {1 2} {
  set root_latency [slow_latency $root_pin]
  set count [expr {max(0, round(($register_mean - $root_latency) / $stage_delay))}]
  for {set step 0} {$step < $count} {incr step} {
    set chain [buffer_clusters $chain 1 $branch_buffer delay_root_$added]
    connect_sinks $chain $trunk_net
    incr added
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  if {$count > 0} {
    set stage_delay [expr {([slow_latency $root_pin] - $root_latency) / $count}]
  }
}
puts [format "cts: root flops at %.1f ps after %d added buffers" [slow_latency $root_pin] $added]

# macros on the register tree
# a macro clock pin loads its net like fifty flops, so each macro gets a BUFx12 of its own beside its pins.
# the buffer hangs on the clock net whose arrival, plus the buffer's own delay, clocks the macro 35 ps ahead
# of the mean register, choosing among the inputs of clock buffers within 60 um. every group gate passes
# every edge outside shift and the macros are disabled in shift, so a macro may take the tree of any group
set macro_lead 35.0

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
# the group gates' own nets take no macro buffer, to keep them short
set candidates {}
foreach inst $tree_buffers {
  set input [[$inst findITerm A] getNet]
  if {[string match ICG* [[[[$input getFirstOutput] getInst] getMaster] getName]]} {
    continue
  }
  set latency [slow_latency [get_pins [[$inst findITerm A] getName]]]
  if {$latency ne ""} {
    lassign [[$inst findITerm A] getAvgXY] ok x y
    lappend candidates [list $input $latency $x $y]
  }
}

# a net takes at most two macro buffers. on run R29 four hung on group gate 2's output net, and the inputs
# of two of them had 0.326 and 0.324 ns of slew at SS against a limit of 0.32
proc nearest_source {x y target candidates taken} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 1e12
  foreach candidate $candidates {
    lassign $candidate net latency cx cy
    set distance [expr {double(abs($cx - $x) + abs($cy - $y)) / $dbu}]
    if {$distance > 60.0 || ([dict exists $taken $net] && [dict get $taken $net] >= 2)} {
      continue
    }
    set cost [expr {abs($latency - $target) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

# the buffer's delay is taken as 40 ps at first, then measured, and each macro is hung again with its own
set macro_buffer [$db findMaster BUFx12_ASAP7_75t_SL]
set macros {}
# the macros are taken in the order of their names. sorted as object handles, which carry heap addresses,
# their order changed from one build to the next and so did the tree (run R27 against R28)
foreach macro_name [lsort -unique [lmap pair $macro_pins {[[lindex $pair 0] getInst] getName}]] {
  set inst [$block findInst $macro_name]
  set name [string map {. _ \\ {} [ {} ] {}} $macro_name]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pair $macro_pins {
    if {[[lindex $pair 0] getInst] eq $inst} {
      [lindex $pair 0] connect $net
      set pin [lindex $pair 0]
    }
  }
  lassign [$pin getAvgXY] ok x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  dict set macros $inst [list $buffer $pin [expr {int($x)}] [expr {int($y)}] 40.0]
}

foreach pass {1 2} {
  set taken {}
  dict for {inst macro} $macros {
    lassign $macro buffer pin x y delay
    set best [nearest_source $x $y [expr {$register_mean - $macro_lead - $delay}] $candidates $taken]
    if {$best eq ""} {
      error "no clock net within 60 um of [$inst getName]"
    }
    dict incr taken [lindex $best 0]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $best 0]
    dict set macros $inst [list $buffer $pin $x $y $delay [lindex $best 1]]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {inst macro} $macros {
    lassign $macro buffer pin x y delay source_latency
    set arrival [slow_latency [get_pins [$pin getName]]]
    set delay [expr {$arrival - $source_latency}]
    dict set macros $inst [list $buffer $pin $x $y $delay]
    puts [format "cts: pass %d, %s from %s at %.1f ps, clocked at %.1f ps" $pass [$inst getName] \
      [[[$buffer findITerm A] getNet] getName] $source_latency $arrival]
  }
}
puts [format "cts: root flops at %.1f ps" [slow_latency $root_pin]]

write_db $::env(STAGE_DIR)/4_cts_tree.odb

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/settings.tcl
set block [ord::get_db_block]

# the cells behind a net, through buffers
proc sinks {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend result {*}[sinks [$output getNet]]
        }
      }
    } else {
      lappend result $iterm
    }
  }
  return $result
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "gate_enable: [$inst getName] has no output"
}

# the term that opens the group gates outside shift, ~(func_seen_n & shift_seen_n | scan_en)
set seen_pins {}
foreach name {func_seen_q_reg shift_seen_q_reg} {
  set flop [$block findInst u_clocks.$name]
  if {$flop eq "NULL"} {
    error "gate_enable: no register u_clocks.$name"
  }
  lappend seen_pins [sinks [output_net $flop]]
}
set term {}
foreach func_pin [lindex $seen_pins 0] {
  foreach shift_pin [lindex $seen_pins 1] {
    if {[$func_pin getInst] eq [$shift_pin getInst]} {
      lappend term [$func_pin getInst] [[$func_pin getMTerm] getName] [[$shift_pin getMTerm] getName]
    }
  }
}
if {[llength $term] != 3} {
  error "gate_enable: the seen registers meet in [expr {[llength $term] / 3}] cells, not one"
}
lassign $term aoi func_input shift_input
if {![string match AOI21* [[$aoi getMaster] getName]] || [lsort [list $func_input $shift_input]] ne {A1 A2}} {
  error "gate_enable: [$aoi getName] is a [[$aoi getMaster] getName] driven on $func_input and $shift_input"
}
set scan_net [[$aoi findITerm B] getNet]
if {[lsearch -exact [lmap pin [sinks [[$block findBTerm scan_en] getNet]] {$pin getInst}] $aoi] < 0} {
  error "gate_enable: [$aoi getName] B is not scan_en"
}

# the core reset pin behind its input buffer
set reset_net [[$block findBTerm core_rst_n] getNet]
set reset_loads [$reset_net getITerms]
if {[llength $reset_loads] == 1} {
  set input_buffer [[lindex $reset_loads 0] getInst]
  if {[regexp {^BUF} [[$input_buffer getMaster] getName]]} {
    set reset_net [output_net $input_buffer]
  }
}

# a low core reset pin holds the shift-seen input of the term high, so the term is 1 whenever scan_en is
# low: ~(func_seen_n & shift_seen_n & core_rst_n | scan_en)
global_route -start_incremental
set shift_pin [$aoi findITerm $shift_input]
set shift_net [$shift_pin getNet]
set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set gate [odb::dbInst_create $block $master u_clocks.gate_enable_reset]
set gated_net [odb::dbNet_create $block u_clocks.gate_enable_reset_net]
$gated_net setSigType SIGNAL
lassign [$aoi getLocation] x y
$gate setLocation $x $y
$gate setOrient [$aoi getOrient]
$gate setPlacementStatus PLACED
$shift_pin disconnect
[$gate findITerm A] connect $shift_net
[$gate findITerm B] connect $reset_net
[$gate findITerm Y] connect $gated_net
$shift_pin connect $gated_net
puts "gate_enable: [$gate getName] between [$shift_net getName] and [$aoi getName]/$shift_input, reset from [$reset_net getName]"

# the new cell alone is legalized
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $gate && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
puts "gate_enable: placed at [$gate getLocation], [$aoi getName] at [$aoi getLocation]"

# new wires for the three nets that changed
foreach net [list $shift_net $reset_net $gated_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/eco_gate_enable_congestion.rpt
global_connect
write_db $::env(STAGE_DIR)/$::env(STAGE_OUT)

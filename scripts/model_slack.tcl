set corner $::env(CORNERS)
set side $::env(SIDE)
set views_dir $::env(VIEWS_DIR)
set out_dir $::env(OUT_DIR)
source $::env(FLOW_DIR)/corners.tcl

if {$side eq "flat"} {
  read_db $::env(STAGE_IN)
  read_spef $views_dir/daugava_wqs.spef
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views_dir/daugava_wqs.lef
  read_liberty $::env(MODEL_DIR)/daugava_wqs_$corner.lib

  # a top with the block's ports, each wired straight to one instance of the model
  set widths {}
  set directions {}
  set source [open $out_dir/flat_$corner.tsv]
  while {[gets $source line] >= 0} {
    lassign [split $line \t] kind name direction
    if {$kind ne "port" || $direction ni {input output}} continue
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
    dict set directions $base $direction
    if {$bit ne "" && (![dict exists $widths $base] || $bit >= [dict get $widths $base])} {
      dict set widths $base [expr {$bit + 1}]
    }
  }
  close $source
  set top [open $out_dir/model_top.v w]
  puts $top "module daugava_wqs_top ([join [dict keys $directions] {, }]);"
  dict for {base direction} $directions {
    set range [expr {[dict exists $widths $base] ? "\[[expr {[dict get $widths $base] - 1}]:0\] " : ""}]
    puts $top "  $direction $range$base;"
  }
  puts $top "  daugava_wqs u_block ([join [lmap base [dict keys $directions] {string cat .$base ( $base )}] {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $out_dir/model_top.v
  link_design daugava_wqs_top
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# the loads set by the SDC reach the reduced net models only when the parasitics are read again
if {$side eq "flat"} {
  read_spef $views_dir/daugava_wqs.spef
}

# slack at every port, and the late and early clock arrival at the register that the block's port delays count from
set result [open $out_dir/${side}_$corner.tsv.part w]
if {$side eq "flat"} {
  foreach clock {core_clk ring_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    puts $result "reference\t$clock\t[get_property $reference arrival_max_rise]\t[get_property $reference arrival_min_rise]"
  }
}
foreach object [get_ports *] {
  set name [get_full_name $object]
  set direction [get_property $object direction]
  set slacks [list [get_property $object slack_max] [get_property $object slack_min]]

  # an input that reaches no pin has no path, whatever slack the timer gives its port
  if {$direction eq "input"} {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      error "no net named after the port $name"
    }
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      set slacks {INF INF}
    }
  }
  puts $result [join [list port $name $direction {*}$slacks] \t]
}
close $result
file rename -force $out_dir/${side}_$corner.tsv.part $out_dir/${side}_$corner.tsv

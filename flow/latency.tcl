# latency of the core clock's rising edge at a sink pin, midway between early and late, in ps for each corner
proc clock_latencies {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> corner]} {
        dict lappend found $corner [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return [dict map {corner times} $found {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
  }]
}

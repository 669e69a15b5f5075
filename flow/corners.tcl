set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# once the tree is built, a session that repairs or reports timing loads one corner, the slow one for setup and
# the fast one for hold. the port budgets then count from the register nearest the clock's mean arrival, and
# with both corners loaded that is another register than sign-off finds at either corner (run R15: 28 ps on
# the input budgets). placement counts them from the ideal edge, and the tree, the balancing, routing and
# finishing read clock latencies alone, so those load both
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
      read_liberty -corner $corner $::env(LIB_DIR)/asap7sc7p5t_[format $group $vt $process].lib
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

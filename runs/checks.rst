The project's own checks
========================

These scripts cover what the sign-off command does not measure. Each prints
one PASS or FAIL line and exits non-zero on a failure or when it cannot run.
Each was run once on a bad input to see it fail.

=========================== ============================================ ============================================
Script                      Latest result                                Seen failing on
=========================== ============================================ ============================================
scripts/check_floorplan.py  9 passed, 0 failed on the stitched database  a counter macro turned R180, moved off the
                            of CI at 7bf1c9f (R6's inputs), the frozen   grid and left unfixed, and rel_ready moved
                            outline included                             to the south edge: 4 passed, 4 failed; the
                                                                         outline rule with a height of 175 um
checks/scan_balance.py      PASS on R7's final database (495 to 496      a scan input moved to another flop, a clock
                            flops, groups 1,981)                         pin moved to another group, a chain cut
                                                                         short, 40 flops moved between groups
checks/scan_shift.sh        SCAN PASS on R7's final netlist, 15,900      one scan input reconnected (293 wrong bits),
                            bits unloaded, 0 wrong                       one clock pin moved (796), scan_out tied low
checks/reset_xcheck.sh      XCHECK PASS on the RTL and on R7's final     the reset of the desc_ready register
                            netlist, 440 cycles                          removed: 440 of 440 cycles unknown
checks/power_up.sh          POWER_UP PASS on the ECO's RTL (R22),        the frozen RTL: state (0, 0) low only after
                            outputs low after edge 2 from all four       edge 3; a missing design.json, a missing
                            start states of the enable flops             RTL file, no yosys on the path
checks/clock_tree.tcl       FAIL on R7's final database: 306 ps and      fails on R1, R3, R4, R5 and R7 themselves
                            103 ps at SS, 231 ps and 95 ps at FF
checks/hold_buffers.tcl     PASS on R7's final database, 2.30%           its limit cut to 4%: FAIL, exit 1
checks/vt_share.tcl         PASS on R7's final database, 4.6% SLVT       its limit cut to 1%: FAIL, exit 1
checks/utilization.tcl      PASS on R7, 53.2% at start, 56.6% at end     the routed database given as the start
                                                                         (57.1% against 53%): FAIL, exit 1
checks/ir_drop.tcl          PASS on R7's final database: storm VSS       fails on R3's global-route database and on
                            0.86%, shift VSS 0.52% (limit 3%)            R4 itself
checks/activity.sh          PASS on R7's final netlist, storm 2,100      core_clk renamed in the netlist (compile
                            cycles with 2,100 records and 318 releases,  FAIL), cpl_credit tied low (0 records,
                            shift 240 cycles with every chain moving     FAIL), both exit 1
=========================== ============================================ ============================================

The bad inputs were scratch copies made outside the repository. The
four-state check took the RTL with ``desc_ready_q <= 1'b0`` under reset
replaced by ``desc_ready_q <= desc_ready_q``::

  XCHECK unknown at 46000: desc_ready=x cpl_credit=0 rel_valid=0 ring_out_valid=0 ...
  XCHECK FAIL: 440 of 440 cycles had an unknown control output

Icarus cannot read every construct of the RTL or its assertions, so the
four-state check simulates the RTL as Yosys elaborates and maps it to plain
gates, with the kit's cell models and the project's macro models.

The activity check simulates the final netlist with the kit's cell models
and dumps one window per workload. The storm runs the bench's sustained
workload at the core clock's period after reset and the clear, and shift
loads every chain with random bits before its window, with each group on its
own staggered clock. OpenROAD reads both files with ``read_vcd -scope
activity_tb/dut`` on run R4's final database with extracted parasitics, and
every one of the 202,048 pins, clock pins included, takes its activity from
them. ``checks/ir_drop.tcl`` does not read them yet.

========== ========== ========== ========== ========== ==========
Workload   Sequential Comb.      Clock      Macros     Total
========== ========== ========== ========== ========== ==========
storm      2.43 mW    1.92 mW    4.31 mW    38.5 mW    47.2 mW
shift      1.75 mW    1.97 mW    1.52 mW    6.11 mW    11.4 mW
========== ========== ========== ========== ========== ==========

These are ``report_power`` figures at SS for run R4. The macro column comes
from the macros' typical-only Liberty, so every total is an estimate. The
storm window took 101 s and gave a 138 MB file, and the shift window 180 s and
170 MB.

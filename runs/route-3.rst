Runs R3 and R4: the clock tree mended, then routed
==================================================

R3: the committed flow on a clean checkout
------------------------------------------

R3 ran ``make cts`` on a clean checkout of commit 24302cf at 8 threads, from
an empty build folder, so every stage from synthesis was built again. The
placed database equals P4 in cells (42,267 synthesized cells), outline (core
165.40 x 178.47 um) and placed slack (+20.9 ps, TNS 0).

``checks/clock_tree.tcl`` on its ``4_cts.odb``::

  clock_tree: slow earliest 280.8 ps at u_wakeup.gen_slot[2].u_pool.u_macro/clk, latest 493.7 ps at u_qstate.gen_bank[3].u_queue.addr_q[33]_reg/CLK
  clock_tree: FAIL, slow insertion 494 ps skew 213 ps macros 46 ps early, fast insertion 283 ps skew 126 ps macros 28 ps early over 7824 sinks, limits 350 and 80 ps

Timing after the tree at SS, placement parasitics::

  worst slack max -146.71
  tns max -4256.83

128 endpoints failed. The worst 72 were write-data pins of the pool macro of
wakeup slot 2. Its clock path and the launching register's, from
``report_checks -format full_clock_expanded``::

     2   19.1  153.6   78.9   78.9 ^ core_clk (in)
     2    7.2   23.6   54.8  133.7 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
                19.3    0.4  503.5 ^ u_wakeup.u_refill.first_avail_q[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
                31.5    0.5 1516.4 ^ u_wakeup.gen_slot[2].u_pool.u_macro/wd_in[11] (fakeram_256x64)
                27.3    2.1 1438.9 ^ u_wakeup.gen_slot[2].u_pool.u_macro/clk (fakeram_256x64)
                            -146.7   slack (VIOLATED)

Diagnosis:

* The pin net of ``core_clk`` is the whole 90 um trunk. The SDC's BUFx2
  driving cell gives it a 154 ps slew, and the pin and the first tree buffer
  take 134 ps of the 494.
* The macro of slot 2 was clocked 241 ps before the register that launches
  its write data. cts.tcl hung each macro buffer one level above the nearest
  register leaf buffer, and for that macro the level above was the root of a
  group tree.
* The rest of the failing endpoints were clock-gate enables in the counter:
  a gate is clocked at the top of the tree below it, while the flops that
  launch its enable are clocked at its leaves.

R3 was then routed globally in a scratch folder with the route.tcl of that
commit (stopped before detailed routing): no overflow, 538,668 um of wire,
224 hold buffers, and::

  worst slack max -219.36
  worst slack min 4.53
  tns max -29937.18

Fixes (commit 54d6853)
~~~~~~~~~~~~~~~~~~~~~~

* A BUFx12 beside the clock pin drives the trunk.
* Clock gates with more than 32 flops are split into clones of at most 32
  flops by halving their flops along the longer side, each clone at the
  middle of its flops: 29 gates took 99 clones.
* Each macro's buffer hangs on the group-tree net whose arrival, plus 30 ps
  for the buffer, clocks the macro 40 ps ahead of the mean register (387.4 ps),
  chosen among buffers within 60 um. Only nets reached from the group gates
  through buffers qualify, so that no macro is clocked behind a functional
  clock gate (a first scratch try that took any clock net hung five macros
  behind functional gates, and was discarded).
* One site of padding each side of every cell from the tree stage on.
* Global routing became its own stage (``make grt``) with a saved database,
  and detailed routing takes ``ROUTE_THREADS`` (14).

R4: the fixes, built by make
----------------------------

R4 is ``make route`` on the checkout of R3 after the fixes, at 8 threads up
to global routing and 14 in detailed routing. Synthesis to placement were
unchanged and were not built again. The tree stage gave the same figures as a
scratch run of the same scripts at 4 threads.

``checks/clock_tree.tcl`` on its ``4_cts.odb``::

  clock_tree: slow earliest 342.8 ps at u_release.entry_cause_q[241]_reg/CLK, latest 440.5 ps at u_wakeup.u_refill.donor_word_q[52]_reg/CLK
  clock_tree: FAIL, slow insertion 441 ps skew 98 ps macros 18 ps early, fast insertion 267 ps skew 63 ps macros 9 ps early over 7824 sinks, limits 350 and 80 ps

Timing after the tree::

  worst slack max -27.10
  worst slack min 8.11
  tns max -3701.29

All 291 failing endpoints lie in the counter, on paths from
``record_counter`` and ``record_valid`` through the record stage (E2) to the
entry table and its clock-gate enables, about 35 cells deep::

     2    1.9   36.4   68.7  491.4 v u_counter.record_counter[6]_reg/QN (SDFHx1_ASAP7_75t_L)
     ...
     1    0.6   40.0   11.3 1533.4 v u_counter.entry_flush[7]_reg/D (SDFHx1_ASAP7_75t_L)

========= ============ ============ ========== ========= =========== ==========
Run       SS insertion SS skew      FF skew    WNS (ps)  TNS (ns)    Endpoints
========= ============ ============ ========== ========= =========== ==========
R3 tree   494 ps       213 ps       126 ps     -146.7    -4.26       128
R4 tree   441 ps       98 ps        63 ps      -27.1     -3.70       291
========= ============ ============ ========== ========= =========== ==========

A setup repair inside incremental global routing (tried on a scratch copy of
R4's tree, bounded to 20 passes) had not ended its first pass after ten
minutes, and was dropped from the global-route stage (commit 5dee7d5).

Static IR drop before routing, and two grid trials
--------------------------------------------------

``checks/ir_drop.tcl`` on R3's global-route database, with placement
estimates for the wires and the stated macro powers (estimates), reported::

  ir_drop: FAIL, storm VDD 19.2 mV (3.04%) VSS 26.0 mV (4.13%), shift VDD 17.6 mV (2.80%) VSS 23.6 mV (3.75%) at 1.25 times the workload power, limit 3% of 0.63 V

The storm workload drew 50.9 mW at SS (24.0 mW of it in the macros). Its map
shows one hot spot, at cells on the row ends beside the west edge of the
first counter register file near the north edge (worst VSS node at 65.6,
169.6 um, next to a row-end cell of that macro's halo), and on VSS a higher
drop over the west quarter, which has no VSS bump column west of x = 50 um. Two scratch grids were
built on the same database (``pdngen -ripup``, then the grid script with
changes) and checked the same way:

================================================ ============ ============
Grid                                             storm VSS    shift VSS
================================================ ============ ============
committed (M8 1.6 um, M9 3.2 um, macro M5 0.12)  4.13%        3.75%
M8 2.0 um, M9 8.0 um                             3.49%        3.19%
and macro-grid M5 straps of 0.312 um             3.48%        3.19%
================================================ ============ ============

Wider top straps take about a sixth off, and the macro straps nothing; the
rest lies in the lower grid (M1 and M2 rails, the M2 to M5 via stacks at a
5.4 um pitch) under the counter and the west quarter. The grid was not
changed in R4, whose drop is measured on the routed database below.

R4: global and detailed routing
-------------------------------

Global routing ended with no overflow at 21.7% of the capacity (M2 36.9%,
M3 38.2%) and 553,674 um of wire. Before repair the worst slack was -180 ps;
repair_design mended one capacitance and seven slew violations with 15
buffers, and the hold repair inserted 86 buffers. Then::

  worst slack max -102.48
  worst slack min 5.42
  tns max -30929.47

With no overflow, no antenna violation on the global routes, and every
failing path in the counter's record stage, which routing cannot mend,
detailed routing was started. It took 3 h 26 min at 14 threads and ended
clean, with 440,517 um of wire and 634,287 vias:

========= ============ ============ ==========
Pass      Violations   Elapsed      CPU
========= ============ ============ ==========
0         18,467       43 min       8 h 22
1         2,604        1 h 03       12 h 46
2         1,980        47 min       9 h 06
3         35           34 min       5 h 24
4, 5      12, 12       7 and 2 min
6         0            9 min        1 h 31
========= ============ ============ ==========

The first three passes end with one thread busy for minutes on the last few
regions, so 14 threads took no less time than the 8 of R2 did. The 18,467
violations of the first pass lie mostly on M2 and M3 as in R2 (R2: 17,413),
among them 6,381 M2 end-of-line keep-out, 978 M2 shorts and 1,196 M3 spacing
violations, so the one-site padding did not lower them.

R4: ECO stage, fill and GDS
---------------------------

The ECO stage reads the routed database, extracts it with the kit's rules and
repairs on those parasitics. Its first version (commit d4ea677) found::

  worst slack max -121.43
  worst slack min -0.40
  tns max -30834.11

and made 11 slew and capacitance buffers on 7 nets, 435 threshold swaps, 4 pin
swaps and 2 hold buffers (22 nets to route again). Its detailed routing then
checked the whole design again and had reached 20% of its first pass after
ten minutes, too slow for this session, so it was stopped. The stage was cut
to threshold swaps, which keep every footprint and wire (commit 2384409).
That version swapped 416 cells and, on parasitics extracted afterwards,
reported -79.86 ps of setup, -4.46 ps of hold and -8.87 ns of TNS, but the
sign-off run on its GDS found 837 nets open: incremental global routing, on
during the swaps, had removed the wires of every net of a swapped cell.
Without it, a swap crashed in the global router's callback (``addDirtyNet``,
commit f890f44). The stage now chooses the swaps in OpenROAD, writes them to
a list, and ``flow/eco_swap.py`` makes them with odb in a database that no
router watches (commit f75099c)::

  eco: 59698 cells, 416 threshold swaps
  eco_swap: 416 cells swapped, 53734 routed nets kept their wires

The slew buffers, pin swaps and hold buffers that need new wires are not
made, and their misses stand in the sign-off run below. The fill and the GDS
followed.

R4: the whole sign-off run and the project's checks
---------------------------------------------------

``make signoff`` on the checkout of commit f75099c ran the command in full at
12 cores (``signoff run signoff/daugava_wqs.toml -j 12 --record``, 25 minutes)
beside the timing views and the project's checks. Its last line::

  SIGNOFF FAIL daugava_wqs (not signed off): 19 passed; failed: routing, power, ir, drc, lvs, electrical, record; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Routing, power, the command's IR drop, DRC, LVS and record failed only on
their pending rows (``nothing fails under the pending row``), which were then
removed. DRC ran on 65 of the die's 323 windows and left aside 45,394 markers
of 15 rules that stock blocks break too; LVS traced the metal to the cells'
pins, since the kit has no LVS deck. The misses, now in ``signoff/pending``:

* slack: func setup at SS -101.5 ps inside the core (417 endpoints, all in the
  counter's record stage) and -3.26 ns on 16 scan inputs at their 4 ns budget;
  func hold -0.4 ps at FF and -85 ps at SS on scan inputs; capture hold
  -473 ps at SS from ``ring_rst_n`` and 145 endpoints from the scan, reset and
  ring inputs; shift hold -408 ps at SS (``reg_rsp_rdata[28]`` to
  ``reg_req_wdata[27]/SI``).
* electrical: 19 pins over the 0.32 ns slew limit at SS and one over the
  capacitance limit (23.3 fF against 23.04 fF).
* clocks: clock slew at TT 66.1 ps against 60 ps on 5 pins, and in capture
  the ring node's port registers up to 398 ps from their mean.

Worst internal slack per mode and corner, from the command's ``sta.tsv``
(scan-input paths left out):

========= ====== ================ ================
Mode      Corner Setup (ps)       Hold (ps)
========= ====== ================ ================
func      SS     -101.5           +20.0
func      FF     +301.5           -0.4
capture   SS     +1,222.5         -472.6
capture   FF     +1,621.2         -287.3
shift     SS     +1,322.1         -408.2
shift     FF     +1,621.9         -251.2
========= ====== ================ ================

The project's checks on the final database and netlist:

=========================== ====================================================================
Check                       Result
=========================== ====================================================================
checks/clock_tree.tcl       FAIL, SS insertion 437 ps skew 110 ps, FF 270 ps and 74 ps, macros
                            18 ps early, over 7,824 sinks
checks/utilization.tcl      PASS, 53.0% at the start, 57.1% at the end
checks/vt_share.tcl         PASS, SLVT 3.3% of 53,532 cells
checks/hold_buffers.tcl     PASS, 4,503 buffers, 328.3 um2, 4.27% of cell area
checks/ir_drop.tcl          FAIL, storm VDD 3.24% VSS 4.32%, shift VDD 2.98% VSS 3.93% at 1.25
                            times the power (maps: ``ir_storm_r4.png``, ``ir_shift_r4.png``)
checks/scan_balance.py      PASS, 16 chains of 494 to 495 flops, groups 1,977 to 1,978
checks/scan_shift.sh        SCAN PASS, 15,867 bits unloaded, 0 wrong, longest chain 495
checks/reset_xcheck.sh      XCHECK PASS on the final netlist, 440 cycles (run by hand beside
                            ``make checks``, which had not reached it when this was written)
=========================== ====================================================================

The routed layout, drawn from the GDS by ``make picture-routed``, is
``route_4.png``.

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
ten minutes, too slow for this session, so it was stopped. The stage now makes
only threshold swaps, which keep every footprint and wire (commit 2384409).
That version swapped 416 cells and routed nothing again; on parasitics
extracted afterwards::

  eco: 59698 cells before, 59698 after, 0 nets to route again
  worst slack max -79.86
  worst slack min -4.46
  tns max -8868.08

Setup gained 42 ps and TNS fell from -30.8 to -8.9 ns, but the faster SLVT
cells took hold at FF from -0.40 to -4.46 ps, since the stage no longer
inserts hold buffers. The fill and the GDS followed (``stream: ... 177 cells,
0 errors``).

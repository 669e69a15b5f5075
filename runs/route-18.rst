Runs R18 and R19: one corner a session
======================================

The port budgets of the three SDCs count from the register nearest the
clock's mean arrival (``at_mean_arrival``), and that register is chosen when
the constraints are read. Sign-off reads them in one session a mode and a
corner, after the parasitics. Release 1.0's flow read them with both corners
loaded and before the parasitics, so its repairs and reports measured the
port paths against other registers. On R16 its shift report read -17.3 ps of
hold at FF where sign-off read +5.0 ps. Figures at SS are at 0.63 V and
100 C with 5% OCV. Figures that cross a macro rest on its typical-only
Liberty and are estimates.

The flow now loads one corner in every session that repairs or reports
timing after the tree (``flow/corners.tcl``):

============== ================================== =====================================
Stage          Release 1.0                         Now
============== ================================== =====================================
clock tree     setup and hold repair, both        setup repair at SS, then hold repair
               corners                            at FF (``flow/cts_repair.tcl``)
global route   slew, capacitance and hold         hold at FF, then slew and capacitance
               repair, both corners               and the setup report at SS
ECO            hold repair and reports, both      hold repair at FF, reports of setup at
               corners                            SS and hold at FF in every mode, and a
                                                  further round at SS for slew and
                                                  capacitance, or at FF under a test
                                                  mode, when a report shows a miss
============== ================================== =====================================

R18: the sessions on release 1.0's placement
--------------------------------------------

R18 ran ``make final`` from a copy of R17's build folder with the working
tree of the change, so that R17's stages up to placement were taken by hash,
and then ``make signoff`` in that folder. Its order at global route was
still slew and capacitance at SS before hold at FF.

============================== ===================== =====================
Figure                         R17                   R18
============================== ===================== =====================
hold buffers at the tree       1,954                 1,903
balancing pads                 14 registers, 10      22 registers, 8
                               macros                macros
global route WNS, TNS          -42.0 ps, -0.56 ns    -23.9 ps, -0.45 ns
routed WNS, hold at FF         -17.5 ps, -3.6 ps     -7.9 ps, -4.1 ps
ECO                            40 swaps, 84 cells    45 swaps, 101 cells
core-clock skew, SS / FF       77 ps / 69 ps         74 ps / 67 ps
macros ahead, SS / FF          12 ps / 11 ps         21 ps / 18 ps
hold buffers                   2.32%                 2.19%
============================== ===================== =====================

Sign-off failed on slew alone::

  FAIL  electrical   16 of 19 items passed, 416 s
          fail slew/func/SS: 29 pins over; worst u_counter.sum_word[72]_reg/SI 0.3859 ns (at most 0.32),
            _57032_/A1 0.3807 ns (at most 0.32)
  PASS  slack        54 of 54 items passed, 417 s
  SIGNOFF FAIL daugava_wqs (not signed off): 27 passed; failed: electrical

The 29 pins are loads of weak drivers (``SDFHx1`` outputs, ``INVx1``,
``NOR2x1``) with four to seven loads. The hold repair at FF added loads to
their nets without seeing their slew at SS, and nothing repaired slew at SS
after it: the slew at these pins is 1.7 to 2.1 times the slew at FF. The
global-route stage now repairs hold at FF first and slew and capacitance
at SS second, and the ECO runs a round at SS when its slow report counts a
slew or capacitance violation.

The ECO's reports also disagreed with sign-off in func, by 2.6 ps of setup
and 2.1 ps of hold, although both sides read the same SPEF. The flow read the
constraints before the parasitics, so ``at_mean_arrival`` ranked the
registers on the wire estimate and chose ``ins_stamp[10]_reg`` (287.5 ps)
where sign-off chose a register at 285.0 ps. Read after the parasitics, the
ECO's report gives sign-off's figures:

======= ===== ============ ============ ============= ========
Mode    Check Flow, before Flow, after  Sign-off      Corner
======= ===== ============ ============ ============= ========
func    setup +2.5 ps      +5.1 ps      +5.1 ps       SS
func    hold  +2.9 ps      +5.0 ps      +5.0 ps       FF
capture setup +1,070.9 ps               +1,070.9 ps   SS
capture hold  +4.9 ps                   +5.0 ps       FF
shift   setup +1,161.7 ps               +1,161.7 ps   SS
shift   hold  +5.1 ps                   +5.0 ps       FF
======= ===== ============ ============ ============= ========

"Before" is the ECO stage's own report on R18's final database, "after" the
report with the parasitics read first, run by hand on the same database.
Sign-off's figure is the worse of its register and output checks.

The project's checks passed on R18 (``clock_tree``, ``hold_buffers``,
``ir_drop``, ``utilization``, ``vt_share``, scan, activity, reset and
``capture_protocol`` on the RTL and the final netlist), and ``make views``
with its model check passed.

The same ECO stage, with the parasitics read first and a round at SS for
slew and capacitance, was then run by hand on R18's routed database
(``flow/eco.sh`` of commit be6fa1f, 6 threads). Its report after the first
round counted the 29 pins at SS, and the round at SS repaired them with 11
cells and one resize and routed again::

  eco: 29 slew and capacitance violations at SS, repaired at SS
  eco: repair inserted 11 cells, resized 1, swapped 0 thresholds
  eco: 5_3_eco_after_func_slow func slow setup worst 8.3 ps, total 0.0 ps
  eco: 5_3_eco_after_func_slow func slow slew and capacitance violations 0
  eco: 5_3_eco_after_func_fast func fast hold worst 1.5 ps, total 0.0 ps
  eco: 5_3_eco_after_capture_fast capture fast hold worst 1.5 ps, total 0.0 ps
  eco: 5_3_eco_after_shift_fast shift fast hold worst 5.1 ps, total 0.0 ps

The repair at SS took 3.5 ps of hold at FF, which the flow then reported
as met. Neither test mode showed a hold miss, so the round for a test mode
did not run here and is not exercised by any run yet.

R19 and R20: the constraints read on the estimates
--------------------------------------------------

Before R18's results were in, the tree's repair and the global route were
changed to read the constraints on the parasitics estimate, as the ECO
does, and global route to repair hold at FF before slew at SS. R19 was
``make signoff`` on a clean checkout of be6fa1f, and R20 the same from
R18's placement with the tree's hold repair kept off the port paths.

================================ ============== ============== ==============
Figure                           R18            R19            R20
================================ ============== ============== ==============
hold buffers at the tree         1,903          1,956          1,680
balancing pads                   22 and 8       24 and 5       32 and 12
global route WNS at SS           -23.9 ps       -101.6 ps      -79.5 ps
global route TNS                 -0.45 ns       -4.26 ns       -1.13 ns
global route hold at FF          +5.0 ps        -6.7 ps        +4.9 ps
routed WNS, hold                 -7.9, -4.1 ps  -77.3, -32.9   stopped
                                                ps
================================ ============== ============== ==============

In both, the worst path at global route was ``rel_ready`` to
``rel_free[7]_reg``, behind four hold buffers (about 120 ps) at the port.
On the estimates, the register that ``at_mean_arrival`` chose at FF asked
that much hold delay of ``rel_ready``, and the repair at FF, which cannot
see setup at SS, put it on the port's own net, which every register behind
the port shares. On R18's routed database, with sign-off's register, the
same port has 27 ps of hold to spare behind two buffers. R19 was stopped in
the ECO and R20 in detailed routing. The tree and global route went back to
R18's sessions (commit 0fb44fc), which read the constraints before the
estimate, and only the ECO, on the routed extraction, reads them as
sign-off does.

R21: the release run
--------------------

R21 is ``make signoff`` on a clean checkout of commit 0fb44fc, with an empty
build folder and an empty HOME, at the Makefile's thread counts. It ran for
71 min 40 s and ended with exit status 1, because the sign-off failed on
its simulation of the final netlist. Every stage up to detailed routing
gave R18's figures to the last digit (balancing pads, global route -23.9 ps
and -0.45 ns, detailed route 0 violations), and its ECO took the path that
was tried by hand on R18's routed database, with the same figures: 45
threshold swaps, 68 hold buffers, then 29 pins repaired at SS with 11 cells.

The ECO's own reports against sign-off's, worst of the register and output
checks, in ps:

======= =========== ========= ========= ===========
Mode    Check       Flow      Sign-off  Difference
======= =========== ========= ========= ===========
func    setup, SS   +8.3      +8.3      0.0
func    hold, FF    +1.5      +1.5      0.0
capture setup, SS   +1,070.9  +1,070.9  0.0
capture hold, FF    +1.5      +1.5      0.0
shift   setup, SS   +1,161.7  +1,161.7  0.0
shift   hold, FF    +5.1      +4.8      +0.3
======= =========== ========= ========= ===========

Sign-off (``signoff run signoff/daugava_wqs.toml -j 8 --record``)::

  PASS  electrical   19 of 19 items passed, 311 s
  PASS  slack        54 of 54 items passed, 312 s
  PASS  clocks       27 of 27 items passed, 750 s
  PASS  exceptions   3 of 3 items passed, 750 s
  FAIL  gatesim      12 of 24 items passed, 765 s
          fail final/test=basic: fails from seed3: BENCH FAIL (2 errors), after: BENCH ERROR cycle 3:
            cpl_credit high during reset or clear
  PASS  drc          3 of 3 items passed, 844 s
  PASS  ir           2 of 2 items passed, 891 s
  SIGNOFF FAIL daugava_wqs (not signed off): 26 passed; failed: gatesim

Every test fails the same way on the netlist's third random start state
(seed 3) and passes on the others. At the third edge of the first core
reset, ``cpl_credit`` and ``rel_valid`` are still high. The group clock
gates in ``u_clocks`` are enabled outside shift by the OR of
``func_seen_q`` and ``shift_seen_q``, two flops without reset. When both
start low, every gate blocks the first edge after power-up, and the core
reset reaches the output flops one edge later than the specification's
edge f+2. A directed simulation of the elaborated RTL (Icarus, both
synchronizer stages and both output flops started high) shows the outputs
fall after edge 3 with both flops low and after edge 2 with ``func_seen_q``
high. The cause lies in the RTL, which this release keeps frozen, so it
stands in ``signoff/pending``. With that row, ``signoff run`` on R21's
database at commit ebe1def (its own output folder, 12 min) reads::

  OPEN  gatesim      12 of 24 items passed, 457 s
  SIGNOFF OPEN daugava_wqs (not signed off): 27 passed; open: gatesim

The same RTL is in release 1.0, whose netlists drew start states that did
not show it. Which start state the
sign-off draws depends on the netlist, so R18's netlist passed and R21's,
with the ECO's further cells, did not.

The project's checks all passed::

  clock_tree: PASS, slow insertion 304 ps skew 74 ps macros 21 ps early, fast insertion 217 ps
    skew 67 ps macros 18 ps early over 7839 sinks, limits 350 and 80 ps
  hold_buffers: PASS, 2235 hold buffers with 162.9 um2, 2.16% of 7543.5 um2 of cells, limit 8%
  ir_drop: PASS, storm VDD 6.7 mV (1.06%) VSS 5.4 mV (0.86%) of 31.3 mW with 22.0 mW in the macros,
    shift VDD 2.8 mV (0.45%) VSS 3.2 mV (0.52%) of 27.3 mW with 22.0 mW in the macros
  utilization: PASS, 53.2% at the start (planned 53% within 2 points), 56.6% at the end
  vt_share: PASS, SLVT 4.7% of 52080 cells (2454), limit 25%
  capture_protocol: PASS rtl, protocol run passed, early variant fired A1
  capture_protocol: PASS netlist, protocol run passed, early variant fired A1, 126 ring strobe lines equal to the rtl
  SCAN BALANCE PASS, SCAN STRUCTURE PASS, SCAN PASS, ACTIVITY PASS
  XCHECK PASS: 440 cycles, no unknown control output
  model-check: PASS, every timed functional and ring port within 0.1 ps optimistic and 10 ps pessimistic

Against release 1.0:

=============================== ========================= =========================
Figure                          Release 1.0 (R16, R17)    R21
=============================== ========================= =========================
setup slack (sign-off)          +4.4 ps                   +8.3 ps
hold slack (sign-off)           +4.8 ps                   +1.5 ps
core-clock insertion, SS / FF   308 ps / 222 ps           304 ps / 217 ps
core-clock skew, SS / FF        77 ps / 69 ps             74 ps / 67 ps
macros ahead of the registers   12 ps / 11 ps             21 ps / 18 ps
storm IR drop, VDD / VSS        1.05% / 0.86%             1.06% / 0.86%
shift IR drop, VDD / VSS        0.45% / 0.52%             0.45% / 0.52%
hold buffers                    2.32% (2,406)             2.16% (2,235)
SLVT share                      4.7% (2,432)              4.7% (2,454)
power (sign-off)                69.4 mW                   69.5 mW
sign-off verdict                PASS                      FAIL, gatesim
=============================== ========================= =========================

The worst setup path at SS is now inside the counter's record stage
(``u_counter.record_lane_reg`` to ``u_counter.entry_latest[190]_reg``),
where release 1.0's ran from ``rel_ready``. The hold slack fell to +1.5 ps
in the ECO's round at SS for slew: the ECO's own report read +5.0 ps of hold
at FF after its first round and +1.5 ps after the round at SS. The tree's
hold repair at FF alone put 1,903 buffers in (R17: 1,954), and the balancing
stage then placed 22 register pads and 8 macro pads (R17: 14 and 10), so the
skew and the macros' lead come from another tree. Which of these moved the
setup slack was not traced.

What failed or went unchecked
-----------------------------

- Sign-off fails on the final netlist's simulation from one random start
  state, by a cause in the frozen RTL (above).
- The ECO's round under a test mode has not run in any run, because no
  test mode showed a hold miss.
- Hold at FF is +1.5 ps, and the ECO does not repair hold again after its
  round at SS.
- The tree's repair and global route count the port budgets from a register
  chosen on the wire estimate, not the one sign-off finds. Only the ECO's
  sessions read the constraints after the parasitics.
- R18 and R21 routed at 14 threads. Detailed routing depends on the thread
  count, and the ECO's route by hand on R18 used 6.

Runs R27 to R30: release 2.0
============================

Release 2.0 folds the gate-enable term into the RTL and signs one database
off twice, as the 850 MHz product (``signoff/daugava_wqs.toml``, core period
1.176 ns) and as the 950 MHz grade (``signoff/daugava_wqs_950.toml``,
1.052 ns). After run R26 (runs/place-5.rst) the flow closes the product's
period with release 1.1's synthesis, and the grade is read on the same
database. Every stamp now holds the hash of its stage's output, so that two
builds can be compared stage by stage.

R27 and R28: two builds of commit e3760ce
-----------------------------------------

R27 is ``make signoff`` on a clean checkout of commit e3760ce, with an empty
build folder, an empty HOME and the lock beside the checkout. R28 built the
same commit in the checkout's own build folder at the same time, to compare
the two. Placement ended at +20.7 ps with 48,562 cells and 0.8% SLVT, the
tree and its repair at +0.9 ps of setup and +7.7 ps of hold, and the
balancing round read the registers at 233.8 to 395.5 ps at SS on global
routes. Global route then read::

  worst slack max -135.20
  tns max -4219.62
  worst slack min -0.21

Before its hold repair the stage read -32.2 ps and -1.25 ns. The repair at
FF put five hold buffers on ``rel_ready``, whose budget counts from the
register nearest the mean clock arrival, chosen here on the global-route
estimate (``u_wakeup.e4_key_order[0][2]_reg`` at 300.7 ps at SS)::

  470.0  770.7 v input external delay
    4.9  775.6 v rel_ready (in)
   31.5  807.2 v hold17084/Y (BUFx2_ASAP7_75t_R)
   32.0  839.2 v hold17048/Y (BUFx2_ASAP7_75t_R)
   32.9  872.0 v hold15887/Y (BUFx2_ASAP7_75t_R)
   33.0  905.1 v hold17049/Y (BUFx2_ASAP7_75t_R)
   23.7  928.8 v input106/Y (BUFx2_ASAP7_75t_L)
   32.7  961.4 v hold17050/Y (BUFx2_ASAP7_75t_R)
  ...
 -135.2   slack (VIOLATED), rel_ready to rel_free[7]_reg/D

Runs R19 and R20 had met the same buffers at -102 and -79 ps. Run R21, with
the frozen RTL and a netlist 120 cells larger, had read -23.9 ps at this
point. The stage's hold repair at FF now leaves the functional inputs to
the ECO stage (``flow/grt.tcl``), which repairs their hold on the routed
extraction against the register that sign-off chooses. R27 was stopped in
detailed routing.

R28's stamps held the same output hashes as R27's up to placement, and
differed from the tree on::

  stage          R27            R28
  synth          a8b637be9e79   a8b637be9e79
  scan           9956ee2a1316   9956ee2a1316
  floorplan      def37a741437   def37a741437
  pdn            7dfecaf06dcc   7dfecaf06dcc
  global_place   07d6eacc69d2   07d6eacc69d2
  chains         98b2148eaf54   98b2148eaf54
  place          c7a5e8c94dd9   c7a5e8c94dd9
  cts            8f3f72bdfc72   648c22858804
  balance        7eb6dfc78aab   51bd9a433dad
  grt            2724bbb0ed97   851ffa5dc0da

Within the tree stage the first file that differs is the tree itself
(``4_cts_tree.odb``), and its log prints the same macro lines in another
order. ``flow/cts.tcl`` took the macros in the order of their object
handles, which carry heap addresses, so the macros' buffers and nets were
made in a different order in each build. The figures of the two builds
agreed to the printed digit up to that point, but the databases did not,
and every stage after them could part further. This is the first place
where R21 and R25, which took the same stamps, can have parted, but their
stage outputs were not hashed, so it is not shown. The macros are now taken
in the order of their names (commit 0aab51f).

R29 and R30: two builds of commit 0aab51f
-----------------------------------------

R29 is ``make signoff`` on a clean checkout of commit 0aab51f, with an empty
build folder, an empty HOME and the lock beside the checkout. R30 built the
same commit through detailed routing in the checkout's own build folder,
alongside R29. Every stage's output hash agreed, the routed DEF included::

  stage          R29            R30
  place          c7a5e8c94dd9   c7a5e8c94dd9
  cts            ed5b3d6c6d3a   ed5b3d6c6d3a
  balance        f316f39dac49   f316f39dac49
  grt            8a6bd40ed6e8   8a6bd40ed6e8
  route (odb)    5ffe328f4fd8   5ffe328f4fd8
  route (DEF)    7b2013070e57   7b2013070e57

R29's detailed routing took 8 min 45 s at 14 threads, R30's ran beside
R29's ECO stage and the CI run. The two builds ran on one machine, so the
machine as a cause was not tested.

Global route no longer put hold buffers on ``rel_ready`` and read -65.9 ps
and -2.07 ns, worst on the refill's path from ``first_avail_q`` to the pool
macros' write data, which carries five hold buffers for the macros' input
hold. Detailed routing left no violation and the ECO stage's first report
read -31.3 ps of setup and -32.1 ps of hold::

  eco: 5_3_eco_before_func_slow func slow setup worst -31.3 ps, total -632.9 ps
  eco: 5_3_eco_before_func_fast func fast hold worst -32.1 ps, total -100.3 ps
  eco: 58899 cells, 187 threshold swaps, 2 resized cells left out
  eco: repair inserted 93 cells, resized 0, swapped 0 thresholds
  eco: 5_3_eco_after_func_slow func slow setup worst -78.3 ps, total -201.3 ps
  eco: 18 slew and capacitance violations at SS, repaired at SS
  eco: func hold at FF is -19.1 ps, repaired under func
  eco: 5_3_eco_after_func_slow func slow setup worst -106.7 ps, total -441.4 ps
  eco: shift hold at FF is -1.5 ps, repaired under shift
  eco: func hold at FF after the last edit 5.0 ps
  eco: capture hold at FF after the last edit 5.0 ps
  eco: shift hold at FF after the last edit 5.5 ps

The swaps met every register path but the input ``rel_ready``. Its hold at
FF is repaired here, on the routed extraction, and the repair put its
buffers on the stem that the port's setup-critical paths share, in a
session that has only the fast corner loaded. After the slew round at SS
func hold fell to -19.1 ps, as it had in R25, and the stage's new last
round repaired it, at a further cost on the same paths. The worst paths
after the stage are all in the release unit's fanout of ``rel_ready``::

  rel_free[7]_reg/D          -79.8 ps   (after the first repair)
  rel_free[6]_reg/D          -38.2 ps
  release_level[7]_reg/D     -35.5 ps
  u_release.stored_q[6]_reg/D -28.3 ps

Sign-off of the grade (``signoff run signoff/daugava_wqs_950.toml``)::

  FAIL  electrical   16 of 19 items passed
          fail slew/func/SS: 2 pins over; worst clkbuf_macro_u_wakeup_gen_slot2_u_pool_u_macro/A 0.3257 ns (at most 0.32)
  FAIL  slack        52 of 54 items passed
          fail setup/func/SS: -0.23075 ns (at least 0), rel_ready to rel_free[7]_reg/D; 531 of 17533 endpoints miss
          fail setup/func/TT: -0.001734 ns (at least 0), rel_ready to rel_free[7]_reg/D
  ERROR ir           0 of 1 items passed
  FAIL  power        3 of 4 items passed
          fail period/core_clk: the workload test=workload runs core_clk at 1.176 ns, and the mode func signs it off at 1.052 ns
  FAIL  clocks       24 of 27 items passed
          fail slew/func/TT: 68.147 ps (at most 60), u_wakeup.u_refill.donor_word_q[21]_reg/CLK; 1 of 7936 pins over
  SIGNOFF FAIL daugava_wqs_950 (not signed off): 23 passed; failed: power, ir, slack, clocks, electrical

The power and IR checks of the grade ran the bench's workload at the
product's period. The grade's configuration now passes the bench the
grade's period, which R29 predates. Sign-off of the product:

``signoff run signoff/daugava_wqs.toml``, at 1.176 ns::

  FAIL  electrical   16 of 19 items passed
          fail slew/func/SS: 2 pins over; worst clkbuf_macro_u_wakeup_gen_slot2_u_pool_u_macro/A 0.3257 ns (at most 0.32)
  FAIL  slack        53 of 54 items passed
          fail setup/func/SS: -0.10675 ns (at least 0), rel_ready to rel_free[7]_reg/D; 15 of 17533 endpoints miss, by 0.4414 ns in all
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF FAIL daugava_wqs (not signed off): 25 passed; failed: slack, clocks, electrical

Its clocks check failed on the same clock pin as the grade's. Hold is
+5.0 ps at FF in every mode, and the flow's last setup report (-106.8 ps)
is within 0.1 ps of sign-off's. ``make signoff`` took 1 h 38 min and ended
with status 2. After R29, ``signoff run signoff/daugava_wqs_950.toml --only
power,ir`` with the grade's workload at 1.052 ns, on a copy of R29's build
folder, passed both::

  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  figures: power_mw=74.702

The project's checks (``make checks``)::

  clock_tree: FAIL, slow insertion 344 ps skew 104 ps macros 8 ps early, fast insertion 264 ps skew 100 ps macros 8 ps early over 7839 sinks, limits 350 and 80 ps
  hold_buffers: PASS, 3209 hold buffers with 233.9 um2, 3.09% of 7581.9 um2 of cells, limit 8%
  ir_drop: PASS, storm VDD 7.1 mV (1.13%) VSS 6.2 mV (0.98%) of 32.3 mW with 22.0 mW in the macros, shift VDD 2.8 mV (0.45%) VSS 3.2 mV (0.52%) of 27.2 mW with 22.0 mW in the macros, at 1.25 times the workload power, limit 3% of 0.63 V
  utilization: PASS, 53.2% at the start (planned 53% within 2 points), 56.7% at the end
  vt_share: PASS, SLVT 4.6% of 52853 cells (2438), limit 25%
  SCAN BALANCE PASS, SCAN PASS, SCAN STRUCTURE PASS, XCHECK PASS, POWER_UP PASS, ACTIVITY PASS
  capture_protocol: PASS rtl, PASS netlist

``make model-check`` passed, with every timed port 1.1 to 2.5 ps
pessimistic. The clock tree fails its skew limit at both corners. The
balancing round read the registers at 233.8 to 395.5 ps at SS on global
routes, against 224.5 to 332.5 ps for release 1.1's netlist (run R15), and
the group trees' long nets from the gates to their mid buffers carry most
of the difference, as in R26. The storm run now clocks the core at
1.052 ns, so its drop is the grade's.

Against release 1.1
-------------------

====================================== ======================= =======================
Figure                                 Release 1.1 (R25)       R29 (commit 0aab51f)
====================================== ======================= =======================
sign-off, 850 MHz                      SIGNOFF PASS            SIGNOFF FAIL
setup slack at 1.176 ns, func SS       +2.4 ps                 -106.8 ps
setup slack at 1.052 ns, func SS       not run                 -230.8 ps
hold slack, FF                         +2.9 ps                 +5.0 ps
insertion, SS and FF                   304 and 217 ps          344 and 264 ps
skew, SS and FF                        74 and 65 ps            104 and 100 ps
storm IR drop, VDD and VSS             1.06% and 0.86%         1.13% and 0.98%
                                       (at 1.176 ns)           (at 1.052 ns)
shift IR drop, VDD and VSS             0.45% and 0.52%         0.45% and 0.52%
hold buffers                           2.15%, 2,228            3.09%, 3,209
SLVT share                             4.7%                    4.6% (2,438 of 52,853)
cells after routing                    52,074                  52,853
power, sign-off                        69.5 mW                 69.5 mW; 74.7 mW at 1.052 ns
====================================== ======================= =======================

R31: hold repair with both corners, by hand on R29's database
--------------------------------------------------------------

R31 repeated R29's ECO stage by hand from its database after the threshold
swaps (``5_3_eco_swapped.odb``), in a copy of R29's build folder, with the
first hold repair run in a session that loads both corners, so that
``repair_timing -hold`` refuses moves that break setup at SS. Everything
else was the stage's own script: the route of the changed nets, one-corner
reports, and one further hold round at FF under func::

  first repair, SS and FF loaded   188 hold buffers, estimate SS setup +1.5 ps, FF hold +5.0 ps
  routed, one corner a session     func setup SS +1.5 ps; hold FF func -19.0, capture -19.0, shift -1.5 ps
  hold round at FF, FF alone       7 cells
  routed, one corner a session     func setup SS +1.5 ps; hold FF func +5.0, capture -1.5, shift -1.5 ps

The misses of -19.0 ps were four macro write-data inputs (``wd_in[37]`` of
the heads and pools of slots 2 and 3), which the second round mended
without cost to setup. The two macro clock buffer inputs over the slew
limit were left, as in R29. Against R29's -106.8 ps this points to the
next change of ``flow/eco.sh``: the first hold repair with both corners
loaded. With both loaded, the port budgets count from another register
than sign-off's (run R15), so the one-corner reports and rounds that
follow remain the judge. The change was not committed, because a release
run of it would not have ended in this session.

Runs R32 to R36: RTL repairs, tree and ECO fixes
================================================

The counter and wakeup units were repaired for four functional faults (an
ERROR or FLUSH claim whose base lay ahead of the value, an insert that
attached to an entry during its word read, and two faults of chains whose
targets span 2^31), capture now times ``scan_en``, and the misses of run R29
were traced to the clock tree and the ECO stage. These runs lay the design
out once more.

R32: commit 672e31a on a new machine
------------------------------------

R32 is ``make route`` of commit 672e31a, R29's commit, in an empty build
folder on a replaced machine. Every stage gave R29's output hash::

  stage          R29            R32
  place          c7a5e8c94dd9   c7a5e8c94dd9
  cts            ed5b3d6c6d3a   ed5b3d6c6d3a
  balance        f316f39dac49   f316f39dac49
  grt            8a6bd40ed6e8   8a6bd40ed6e8
  route (odb)    5ffe328f4fd8   5ffe328f4fd8
  route (DEF)    7b2013070e57   7b2013070e57

R29's database was then read for the causes of its misses:

- The two macro clock buffers over the slew limit hung, with two more, on
  group gate 2's output net, which also drives its mid buffers.
- The clock pin at 68.1 ps at TT (``u_wakeup.u_refill.donor_word_q[21]``)
  is one of four flops on a gate clone. The other three read 33 to 34 ps.
  The flop lies at x = 94.5 um and the other three at 115.2 um, on both
  sides of the slot 2 pool macro (97.0 to 113.8 um). The clone was placed
  at the middle of its flops, on the macro, and legalized to 115.1 um.

R32's ECO stage was run by hand in a copy of the build folder with the
two-corner hold repair of R31 written into ``flow/eco.sh``. The first repair
inserted 108 cells and the route read +1.5 ps of setup and -19.0 ps of hold
at FF in func. A func round at FF met hold (+5.0 ps) and kept setup. A shift
round at FF then put a buffer (``hold18082``) on ``rel_ready``'s stem, ahead
of the input buffer, and took func setup to -24.1 ps::

  eco: 5_3_eco_after_func_slow func slow setup worst 1.5 ps, total 0.0 ps
  eco: shift hold at FF is -1.5 ps, repaired under shift
  eco: repair inserted 15 cells, resized 0, swapped 0 thresholds
  eco: 5_3_eco_after_func_slow func slow setup worst -24.1 ps, total -52.8 ps

The capture reports of this run also timed ``scan_en`` for the first time,
bounded to one test clock. Its tree, built by ``repair_design`` for slew
alone, reached the SE pins at 2.80 ns, and capture setup read -353.1 ps. The
bound is now the four test clocks (10 ns) of the tester rule, which gave
+1,110 ps.

R33 and R34: the repaired RTL
-----------------------------

R33 built the working tree with the repaired RTL and, in the tree, gate
clusters cut to 16 um in place of 24, to keep gate clones near their flops.
Synthesis gave 43,475 cells and placement ended at +21.4 ps. The tree made
884 gate clones in place of 527 and the latest register came at 356.5 ps on
the placement estimate, against 293.4 ps for the same placement with the old
tree script. Its hold repair inserted 3,357 buffers, eight of them on
``rel_ready``, and global route read -280.7 ps and -13.4 ns. R33 was stopped
in detailed routing.

The tree script instead splits a leaf cluster further while its middle lies
on a macro, and hangs at most two macro buffers on a net. On R33's placement
it made 547 clones, with the registers at 164.6 to 290.3 ps. The tree's hold
repair now leaves the functional inputs to the ECO stage, as global route
does. R34 is R33's placement with these::

  stage                     R33                R34
  clones                    884                547
  tree repair, hold buffers 3,357              1,638
  balance, registers (SS)   232.0 to 396.8 ps  223.5 to 307.8 ps
  global route before hold  -283.3 ps          -45.8 ps
  global route              -280.7 ps          -51.2 ps, -0.73 ns

R34 routed with no violation and its ECO stage read::

  eco: 5_3_eco_before_func_slow func slow setup worst -23.8 ps, total -52.5 ps
  eco: 5_3_eco_before_func_fast func fast hold worst -25.9 ps, total -3930.9 ps
  eco: 59111 cells, 87 threshold swaps, 0 resized cells left out
  eco: repair inserted 254 cells, resized 0, swapped 0 thresholds
  eco: 5_3_eco_after_func_slow func slow setup worst 6.6 ps, total 0.0 ps
  eco: 5_3_eco_after_func_fast func fast hold worst -11.5 ps, total -62.1 ps
  eco: 2 slew and capacitance violations at SS, repaired at SS
  eco: repair inserted 0 cells, resized 0, swapped 0 thresholds
  eco: func hold at FF is -11.5 ps, repaired under func
  eco: func hold at FF after the last edit 4.6 ps
  eco: capture hold at FF after the last edit 3.9 ps
  eco: shift hold at FF after the last edit 3.9 ps

The macro clock buffers were within their limit. The two slew misses left
are data pins at the end of 35 um wires from AO21x1 cells (0.331 ns at
``_53596_/B`` and 0.324 ns at ``u_wakeup.u_refill.base_target_q[29]_reg/D``),
which ``repair_design`` did not see, because it judges nets by the global
router's estimate. The ECO stage now sizes the driver of such a pin up one
drive from the routed extraction, which on a copy of R34's database sized
both to AO21x2 and kept setup at +6.6 ps.

R35 to R37: the release run
---------------------------

R35 was ``make signoff`` on a clean checkout of commit 887f6ea. It was
stopped at global route, where its stage hashes equalled R34's, once the
ECO's sizing round was written. R36 is ``make signoff`` on a clean checkout
of commit 05588ce, with an empty build folder, an empty HOME and the lock
beside the checkout. Its stages up to global route gave R34's hashes again,
and it reached the final database in 1 h 3 min, detailed routing included.
Its ECO stage sized three drivers in the first repair and ended with no slew
or capacitance miss::

  eco: slew at wire17236/A, _58187_ sized from NOR2x1_ASAP7_75t_L to NOR2x2_ASAP7_75t_L
  eco: slew at _53596_/B, _53595_ sized from AO21x1_ASAP7_75t_L to AO21x2_ASAP7_75t_L
  eco: slew at u_wakeup.u_refill.base_target_q[29]_reg/D, _54907_ sized from AO21x1_ASAP7_75t_L to AO21x2_ASAP7_75t_L
  eco: repair inserted 254 cells, resized 3, swapped 0 thresholds
  eco: 5_3_eco_after_func_slow func slow setup worst 6.6 ps, total 0.0 ps
  eco: 5_3_eco_after_func_slow func slow slew and capacitance violations 0
  eco: func hold at FF is -11.0 ps, repaired under func
  eco: repair inserted 10 cells, resized 0, swapped 0 thresholds
  eco: func hold at FF after the last edit 4.6 ps
  eco: capture hold at FF after the last edit 3.9 ps
  eco: shift hold at FF after the last edit 3.9 ps

R36's sign-off and checks were stopped after the finish stage, because its
``signoff/pending`` still held the product's rows of R29, which fail once
their items pass. R37 is ``make signoff`` on a clean checkout of commit
b4b84d0, which changes only ``signoff/pending`` and the specification, with
R36's build folder linked in. ``make -q final`` read every stage up to date
by hash, so R37 ran the two sign-offs, the checks and the views on R36's
final database.

R37 took 28 min. The product's sign-off::

  PASS  electrical   19 of 19 items passed
  PASS  slack        54 of 54 items passed
  PASS  clocks       27 of 27 items passed
  PASS  gatesim      24 of 24 items passed
  SIGNOFF PASS daugava_wqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: power_mw=69.614 period_ns=1.176 setup_slack_ns=0.006622 hold_slack_ns=0.003891

The grade's sign-off stopped at once inside ``make signoff``, because the
stopped run R36 had left its output folder marked as in use. It was run
again in the same checkout after that folder was removed, with
``signoff run signoff/daugava_wqs_950.toml -j 8 --record``::

  OPEN  slack        53 of 54 items passed
          fail setup/func/SS: -0.11738 ns (at least 0), u_wakeup.e4_release[1]_reg/QN to u_regs.queues_released_q[31]_reg/D; 862 of 17684 endpoints miss, by 27.66 ns in all
  SIGNOFF OPEN daugava_wqs_950 (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: power_mw=74.861 period_ns=1.052 setup_slack_ns=-0.11738 hold_slack_ns=0.003891

The project's checks (``make checks``)::

  clock_tree: FAIL, slow insertion 331 ps skew 121 ps macros 34 ps early, fast insertion 250 ps skew 103 ps macros 26 ps early over 7881 sinks, limits 350 and 80 ps
  hold_buffers: PASS, 2486 hold buffers with 181.2 um2, 2.37% of 7653.8 um2 of cells, limit 8%
  ir_drop: PASS, storm VDD 5.8 mV (0.92%) VSS 5.9 mV (0.93%) of 32.4 mW with 22.0 mW in the macros, shift VDD 2.8 mV (0.45%) VSS 3.3 mV (0.52%) of 27.3 mW with 22.0 mW in the macros, at 1.25 times the workload power, limit 3% of 0.63 V
  utilization: PASS, 53.5% at the start (planned 53% within 2 points), 57.0% at the end
  vt_share: PASS, SLVT 4.7% of 53209 cells (2485), limit 25%
  SCAN BALANCE PASS, SCAN PASS, SCAN STRUCTURE PASS, XCHECK PASS, POWER_UP PASS, ACTIVITY PASS
  capture_protocol: PASS rtl, PASS netlist, both early variants fired A1

``make model-check`` passed, with every timed port 1.2 to 2.6 ps
pessimistic. ``make signoff`` ended with status 2, for the grade's stopped
sign-off and the clock tree check.

The skew is measured over every sink, and the earliest is a macro clock pin
(``u_wakeup.gen_slot[3].u_pool.u_macro/clk`` at 209.5 ps at SS), which the
tree clocks ahead of the registers. On R34's final database the registers
themselves spread over 229 to 331 ps at SS. The 5% latest, above about
316 ps, are behind functional gate clones of the wakeup unit, most in its refill,
and the earliest behind leaf buffers. The balancing round gives a subtree at
most one pad of about 20 ps, so it cannot close a spread of this size.

Against R29
-----------

====================================== ======================= =======================
Figure                                 R29 (commit 0aab51f)    R37 (R36's database)
====================================== ======================= =======================
sign-off, 850 MHz                      SIGNOFF FAIL            SIGNOFF PASS
sign-off, 950 MHz                      SIGNOFF FAIL            SIGNOFF OPEN (slack)
setup slack at 1.176 ns, func SS       -106.8 ps               +6.6 ps
setup slack at 1.052 ns, func SS       -230.8 ps               -117.4 ps
hold slack, FF                         +5.0 ps                 +3.9 ps
slew misses at SS                      2 (macro clock buffers) 0
clock pins over 60 ps at TT            1                       0
insertion, SS and FF                   344 and 264 ps          331 and 250 ps
skew, SS and FF                        104 and 100 ps          121 and 103 ps
hold buffers                           3.09%, 3,209            2.37%, 2,486
SLVT share                             4.6% (2,438 of 52,853)  4.7% (2,485 of 53,209)
power, 850 and 950 MHz                 69.5 and 74.7 mW        69.6 and 74.9 mW
====================================== ======================= =======================

Runs R38 to R43: stamp order, a shorter group-gate net, sized ECO cells
========================================================================

The wakeup unit now orders stamps by their age from the request's stamp
(commit da587cb), the clock tree's mid buffers stand halfway to their group
gate and the group gates' own nets take no macro buffer (54682c8), and the
ECO sizes the cells that its setup session sizes up (3911efc). The RTL change
needed a new layout, and the tree was changed in the same layout. Figures at
SS are at 0.63 V and 100 C with 5% OCV. Figures that cross a macro rest on
its typical-only Liberty and are estimates.

The stamp order
---------------

Three waiters with one target whose stamps lay s, s+0x4000 and s+0x8001
ordered in a cycle under pairwise serial comparison, so that no head slot
was the lowest and an insert returned 0 as the chain's lowest target. The
review run now ends with this case after a core reset, on counters at
0x90000000, 0x10 and 0x40000000. It fails with 10 errors at 1.176 ns and at
1.052 ns on the RTL of commit 2fe623c, and on that of release 1.1 (d397b3f)
with main's testbench (2fe623c at 1.176 ns)::

  BENCH ERROR cycle 135791: only waiter of counter 60 beside armed counters with stamps 2^15
    apart: first release 12 cycles after the record, expected 6
  BENCH ERROR cycle 135805: queue 1, stamp 0002, target reached by the add on counter 50 at
    90000000: expected presented with cause reached by edge t+8, still waiting

It passes on main at both periods, in 0.6 to 0.8 s, and every other run
still passes. The mutants of the sign-off draw are the five survivors of
before.

Why the tree missed its skew
----------------------------

Run R36's tree (commit 05588ce) read 121 ps of skew at SS on the final
database. Its sinks were read again at SS on a fresh global route of the
balancing stage's input and output (``estimate_parasitics -global_routing``,
every register and macro clock pin):

=============================== ================= ================ ==========
Database                        Registers (ps)    Macros (ps)      All sinks
=============================== ================= ================ ==========
R36, before the balancing round 223.5 to 307.8    198.1 to 279.1   109.7 ps
R36, after the round (23 pads)  242.0 to 334.9    215.7 to 293.0   119.2 ps
R38, several pads in series     244.8 to 365.4    235.6 to 308.8   129.8 ps
=============================== ================= ================ ==========

The round moved the latest registers 27 ps later, although no pad stood
above them. They hang below group gate 2, whose output net drove eight mid
buffers and two macro buffers across its quadrant, about 95 by 90 um, with
55.6 fF of wire. Its delay to those loads ran from 14 to 54 ps before the
round. The round padded two of its loads, and the delays to four of the
others rose by 33 to 54 ps on the new global route, although no load had
moved. R38 ran the round on R36's tree with as many 20 ps pads in series at
an input as the window allowed (28 pads over registers, 3 over macros); the
latest register then came at 365 ps. A probe with every clock net on M6 and
M7 made the spread wider (170 ps before the round) and was dropped.

R39 and R40: the group gates' nets
----------------------------------

R39 and R40 built the tree and one balancing round in scratch folders on the
placement of commit da587cb, and read the sinks on a fresh global route as
above. Both changes aim at the gates' nets: R39 keeps the macro buffers off
them, and R40 also places each mid buffer halfway from its gate to the
middle of its branch buffers.

============================ ========================== ================= ================ ==========
Tree                         Round's own reading        Registers after   Macros after     All sinks
============================ ========================== ================= ================ ==========
05588ce's                    236.0 to 412.1 ps          254.6 to 350.1    221.1 to 307.2   129.0 ps
R39, no macro buffer on the  224.1 to 407.1 ps          259.8 to 423.2    274.8 to 377.0   163.4 ps
gates' nets
R40, R39 and the mid buffers 212.4 to 345.0 ps          236.1 to 311.6    235.3 to 287.2   76.3 ps
halfway
============================ ========================== ================= ================ ==========

The tree's repairs on R40 read setup +0.6 ps and hold +10.0 ps. R40's tree
is commit 54682c8.

R41: clean checkout of 54682c8
------------------------------

R41 is ``make signoff`` on a clean checkout of commit 54682c8 with an empty
build folder and an empty HOME. It reached the final database in 45 minutes.
Synthesis gave 43,375 cells and placement ended at +22.8 ps. Global route
read -80.5 ps before its repairs and -83.7 ps and -21.3 ns after its hold
repair, detailed routing ended at 0 violations, and the ECO stage began at
-40.8 ps and ended at -38.6 ps on one endpoint, ``rel_ready`` to
``u_release.stored_q[6]_reg``::

  eco: _61688_ sized to NOR2x2_ASAP7_75t_SL, left out
  eco: 5_3_eco_after_func_slow func slow setup worst -38.6 ps, total -38.6 ps

The ECO's setup session had sized that path's ``NOR2x1`` (101 ps, with
175 ps of output slew into 17.9 fF) to ``NOR2x2``, which its threshold swaps
cannot carry, so the cell stayed as it was. The ECO now hands such cells to
its first repair session, which legalizes them (commit 3911efc). On a copy of
R41's routed database that ECO read +10.4 ps of setup after its first route,
and hold at FF of +3.1 ps in func and capture and +4.4 ps in shift after its
shift round.

Both of R41's sign-offs read SIGNOFF FAIL in ``design``, since the new test
had its own bench run, the thirteenth, where the command allows twelve. The
test now ends the review run (commit de6e9e8). The product's slack check
failed on the one endpoint above and the grade's read -162.6 ps. Every other
check passed. ``checks/clock_tree.tcl`` read::

  clock_tree: FAIL, slow insertion 326 ps skew 97 ps macros 6 ps early, fast insertion 241 ps
    skew 83 ps macros 8 ps early over 7881 sinks, limits 350 and 80 ps

The registers lie between 237.3 and 292.3 ps from the first to the 99th
percentile at SS. The 44 registers over 300 ps hang on one branch of group
0, which the round padded and whose mid buffer now stands 50 um from it, and
the earliest register (229.2 ps) is alone on its leaf buffer.

R42 and R43: the release run
----------------------------

R42 is ``make signoff`` on a clean checkout of commit de6e9e8. Every stage
up to detailed routing gave R41's hashes::

  stage          R41            R42
  synth          8a29c0f1f4ab   8a29c0f1f4ab
  place          717809b32885   717809b32885
  cts            51b75d89a6a8   51b75d89a6a8
  balance        40a8db38b665   40a8db38b665
  grt            41e635898410   41e635898410
  route (odb)    44bfe0bfaa65   44bfe0bfaa65
  route (DEF)    2e1d82aaca0c   2e1d82aaca0c

R42 was stopped as its ECO stage began. R43 is ``make signoff`` of commit
f9219bd in R42's checkout and build folder, which found every stage up to
detailed routing up to date and ran the ECO stage, the finish stage, both
sign-offs, the views and the checks.

R43 took 55 minutes. Its ECO stage gave the figures of the ECO trial on
R41's copy: func setup +10.4 ps after the first route, a shift round at FF
for -9.3 ps of hold, and then::

  eco: func hold at FF after the last edit 3.1 ps
  eco: capture hold at FF after the last edit 3.1 ps
  eco: shift hold at FF after the last edit 4.4 ps

==================================== ==================== ====================
Figure                               R36 and R37          R41 to R43
==================================== ==================== ====================
synthesized cells                    43,461               43,361
setup at 1.176 ns (``signoff``)      +6.6 ps              +10.4 ps
hold at FF (``signoff``)             +3.9 ps              +3.1 ps
setup at 1.052 ns (``signoff``)      -117.4 ps, 862       -113.6 ps, 742
                                     endpoints            endpoints
core-clock insertion, SS and FF      331 and 250 ps       326 and 241 ps
core-clock skew, SS and FF           121 and 103 ps       97 and 83 ps
macros ahead of the registers' mean  34 ps at SS          6 ps at SS
cell area                            7,653.8 um2          7,581.9 um2
hold buffers                         2,486, 2.37%         2,322, 2.23%
SLVT share                           4.7%                 4.8%
power at 1.176 ns                    69.6 mW              69.8 mW
IR drop, storm, VDD and VSS          0.92% and 0.93%      1.10% and 1.35%
==================================== ==================== ====================

The product read SIGNOFF PASS with 28 checks, and the grade SIGNOFF OPEN on
its slack alone, listed in ``signoff/pending``. The grade's worst path is now
the refill's key, from ``u_wakeup.u_refill.base_target_q[1]_reg`` to
``u_wakeup.u_refill.row_key_q[95]_reg``. The project's checks passed but
``checks/clock_tree.tcl``, whose miss is listed in ``signoff/pending``. The
boundary models read 1.3 to 2.6 ps pessimistic against the flat block.
``make ci`` passed on a clean clone of commit f9219bd in 683 s, beside R43.

What is still open
------------------

- The core-clock skew misses its limit, at 97 ps at SS and 83 ps at FF
  against 80 ps, within the 104 ps and 100 ps of run R29. Three attempts were
  made (R38, R39 and R40 with R41). The rest comes from a padded branch
  whose mid buffer stands far from it and from single-flop leaves.
- The 950 MHz grade, at -113.6 ps on R43.
- The stamps test covers the lowest target of a row whose stamps cycle,
  not an insert into a full head row with such stamps.

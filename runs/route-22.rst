Runs R22 to R25: the ECO gate_enable
====================================

Run R21's final netlist failed sign-off's simulation from one random start
state. Outside shift the group clock gates are enabled by the OR of
``func_seen_q`` and ``shift_seen_q``, two flops without reset, and when both
start low every gate blocks the first edge after power-up. The core reset
then reaches the outputs after edge 3, where the specification asks for edge
f+2. The RTL is frozen, so the correction is an ECO on the frozen design's
routed database, with the RTL and bench changes as patches:

========================================== ====================================================
File                                       Change
========================================== ====================================================
``eco/gate_enable.patch``                  the gates' enable outside shift becomes
                                           ``func_seen_q | shift_seen_q | ~core_rst_n``
``eco/capture_edge_test.patch``            the bench's reset run clocks its first capture
                                           edge after shift with the ring reset alone
``eco/gate_enable.tcl``                    one ``AND2x2_ASAP7_75t_L`` between the
                                           shift-seen input of the enable's AOI21 and the
                                           core reset after its input buffer
``signoff/daugava_wqs_gate_enable.toml``   the ECO's sign-off: the same limits, a
                                           ``[frozen]`` table against ``build/final``, its own
                                           goals and a crossing entry for the reset pin
``checks/power_up.sh``                     power-up from all four start states of the two
                                           enable flops, on the RTL
========================================== ====================================================

``make eco-rtl`` applies both patches to copies of ``rtl/`` and ``tb/``
under ``build/eco`` and writes the ECO's ``design.json``. ``make eco-layout``
starts from the frozen design's ``5_3_eco.odb``, routes the changed nets with
``flow/eco_route.tcl`` and fills and streams the result with
``flow/finish.tcl`` into ``build/eco/final``. After the first edge the
enable flops hold the OR high, so the reset pin never changes an enable
again, which ``checks/power_up.sh`` asserts.

R22: the ECO on R21's routed database
-------------------------------------

R22 ran the ECO's scripts on a copy of R21's build folder, first by hand and
then through ``make eco-layout``, which gave the same DEF and netlist. The
edit found the term where the two enable flops meet::

  gate_enable: u_clocks.gate_enable_reset between net14762 and _70205_/A2, reset from net1
  gate_enable: placed at 51570 11880, _70205_ at 51678 12150
  eco: pin access cleared on 136 masters, 3 nets to route
  eco: detailed route left 0 violations
  stream: .../eco/final/daugava_wqs.gds with 164 cells, 2242697 V1 shapes, 0 errors

The new cell went into free sites beside the AOI21, and the legalizer moved
nothing else (HPWL change 0%). The layout stage took 5 min 25 s, four of them
in detailed routing at 14 threads.

``signoff run`` of the ECO's configuration by groups, each in its own output
folder, passed every check it ran. The first crossings run failed::

  fail reset/core_rst_n: core_rst_n reaches u_clocks.u_group_gate_0.u_icg.ENA, which is no flip-flop, ...

The reset entry admits only synchronizer chains, so the ECO's configuration
lists the pin's path to the four gates as a crossing of its own, ahead of
the block's entries, with its reason. Sign-off prints it as not verified,
and ``checks/power_up.sh`` covers it. The figures against R21:

=============================== ===================== =====================
Figure                          R21 (frozen)          R22 (ECO)
=============================== ===================== =====================
gatesim                         12 of 24 items        24 of 24 items
equiv, rtl                      pass                  pass, against the
                                                      patched RTL
frozen                          not run               6 of 6, 1 cell added,
                                                      none moved, 3 nets
                                                      rerouted
setup slack                     +8.267 ps             +8.267 ps
hold slack                      +1.54 ps              +1.54 ps
cells after routing             52,080                52,081
``checks/power_up.sh``          FAIL, state (0, 0):   PASS, all four states
                                outputs low after
                                edge 3
=============================== ===================== =====================

The patch moved the mutant draw in ``wqs_clocks.sv``, and the first mutants
run of the ECO kept two survivors there: ``shift_seen_q`` inverted, which
blocks the first capture edge after shift unless the core reset is low, and
a phase counter that loads 1 outside shift, which clocks group s+1 at shift
edge s. The bench's one capture edge after shift had the core reset low,
which the new term turns into an open gate. ``eco/capture_edge_test.patch``
keeps a passing ring frame on the ring inputs through the shift burst,
checks that the ring outputs change only on shift edges 0 mod 4, and clocks
the first capture edge with the ring reset low and the core reset high. The
patched bench fails both mutants and a phase counter stuck at 0, and passes
on the ECO's RTL and on its two netlists from every start state (gatesim
24 of 24). With it no survivor is left in ``wqs_clocks.sv``.

A whole run of the ECO's configuration on R22's database, with both patches
applied (27 min at 4 threads), then read::

  PASS  frozen       6 of 6 items passed, 165 s
  PASS  crossings    9 of 9 items passed, 274 s
  PASS  gatesim      24 of 24 items passed, 1276 s
  PASS  mutants      2 of 2 items passed, 1624 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS daugava_wqs-gate_enable: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its mutants leave the five survivors of the frozen design's draw, which the
README discusses.

R23 to R25: the release run
---------------------------

R23 ran ``make signoff`` on a clean checkout of commit 159b9da, with an empty
build folder and an empty HOME. Every stage up to the frozen design's final
database took the same stamps as R21, and detailed routing again left no
violation. The ``signoff`` rule named the ECO's stamps above the lines that
define them, so make read them empty and started the ECO's sign-off before
the ECO was built::

  ERROR design       0 of 1 items passed, 0 s
          error run: design: there is no file build/eco/design.json

R23 was stopped there. Commit d397b3f moves the rule below the ECO's
definitions, and R24 ran ``make signoff`` on a clean checkout of it.

R24 gave SIGNOFF PASS for the ECO's configuration (29 passed). Its machine
was replaced before its figures and its frozen run's report were copied, so
no figure of R24 is used here, and R25 ran ``make signoff`` on a clean
checkout of d397b3f again, with an empty build folder, an empty HOME and the
lock beside the checkout. It took 2 h 46 min (``/usr/bin/time``), and make
ended with status 0::

  SIGNOFF PASS daugava_wqs-gate_enable: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN daugava_wqs (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The frozen design's gatesim passed 12 of 24 items: every test failed on the
final netlist from the first random start (seed1), ``rel_valid high during
reset or clear`` at cycle 3, the miss of its pending row. The ECO's gatesim
passed 24 of 24, and its frozen check 6 of 6 (one cell added, none removed,
resized or moved).

The stages up to global route took R21's stamps, and global route read
-23.9 ps of setup as in R21. Detailed routing of the same input at 14
threads did not give R21's result, and the ECO stage then repaired a
different database (29 slew and capacitance misses at SS, 11 cells inserted,
1 resized). The figures against R21, the frozen design's release run:

================================== ======================= =======================
Figure                             R21 (frozen, 0fb44fc)   R25 (ECO, d397b3f)
================================== ======================= =======================
sign-off verdict                   SIGNOFF FAIL, gatesim   SIGNOFF PASS
setup slack, sign-off              +8.3 ps                 +2.4 ps (func, SS)
hold slack, sign-off               +1.5 ps                 +2.9 ps (func, FF)
insertion, SS and FF               304 and 217 ps          304 and 217 ps
skew, SS and FF                    74 and 67 ps            74 and 65 ps
macros early, SS and FF            21 and 18 ps            21 and 18 ps
storm IR drop, VDD and VSS         1.06% and 0.86%         1.06% and 0.86%
shift IR drop, VDD and VSS         0.45% and 0.52%         0.45% and 0.52%
hold buffers                       2.16%, 2,235            2.15%, 2,228
SLVT share                         4.7%                    4.7% (2,453 of 52,074)
cells after routing                52,080                  52,074
================================== ======================= =======================

The flow's last reports of the ECO stage against sign-off on the frozen
database of R25: func setup at SS +2.4 and +2.4 ps, func and capture hold at
FF +2.9 and +2.9 ps, shift hold at FF +5.7 and +3.8 ps (1.9 ps apart),
capture and shift setup 1,073.3 and 1,162.3 ps in both.

``make eco-checks`` passed every check (clock_tree, hold_buffers,
utilization 53.2% and 56.6%, vt_share, ir_drop, scan balance, structure and
shift, capture protocol on RTL and netlist, four-state reset on RTL and
netlist, activity, POWER_UP four start states). ``make eco-views`` ended with
``model-check: PASS``: every timed functional and ring port is 1.3 to 2.6 ps
pessimistic, with the largest derate shift 42.1 ps at ``rel_ready`` (SS).

What failed or went unchecked
-----------------------------

- The frozen design's database still fails gatesim, and its row stays in
  ``signoff/pending``. The release is the ECO's database.
- ``checks/power_up.sh`` runs on the RTL only. The netlists' start states are
  left to sign-off's gatesim, from three random starts and all ones.
- Its assertion that the enable flops are high after the first edge is an
  observation of one power-up with ``scan_en`` low, not a proof over shift
  and capture.
- Detailed routing did not repeat between R21 and R25 from the same stamps
  at 14 threads, so a rebuild need not give R25's slack; only R25's figures
  stand for release 1.1.
- The SDC's comment on the reset bound in func still names only the
  synchronizers. It is part of the frozen design and was left as it is.

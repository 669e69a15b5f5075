Runs
====

Every run that decided something is listed here, with its record. Times are
at SS (0.63 V, 100 C) in func mode with 5% OCV, 10% on the macros and 35 ps of
setup uncertainty. Area is standard-cell area without taps and macros. Runs
P1 and P2 were made in scratch build folders from the working tree of the
time, runs R10 to R14 from R9's build folder with uncommitted variants of
the clock tree (`route-10 <route-10.rst>`_), and R15 from R9's build folder
with the clock-balancing stage before its commit. R18 and R20 were built in
copies of R17's build folder, which gave them R17's stages up to placement
by hash, from the working tree of the time (`route-18 <route-18.rst>`_). R22 ran the ECO in a copy of R21's build folder (`route-22 <route-22.rst>`_). R32's ECO stage ran by hand in a copy of its build folder, R33 and R34 were built from the working tree of the time, and R37 ran in R36's build folder (`route-32 <route-32.rst>`_). R38 to R40 built the tree and its balancing round in scratch folders from the working tree of the time, and R43 ran in R42's checkout and build folder (`route-38 <route-38.rst>`_). Figures that rest on the macros' typical-only Liberty are estimates.

===== ========================= ======================= ========= ========= ====== ======== ===== ========= =======================
Run   Source                    Stage reached           WNS (ps)  TNS (ns)  Hold   Overflow DRC   Area um2  Record
===== ========================= ======================= ========= ========= ====== ======== ===== ========= =======================
P1    working tree, depth 96    detailed placement      -1,730    -622      n/a    n/a      n/a   8,458     `place-1 <place-1.rst>`_
P2    working tree, depth 96    detailed placement      -98       -85       n/a    n/a      n/a   6,297     `place-1 <place-1.rst>`_
P3    a0b04f8 (+ counter edits  detailed placement      -56       -27       n/a    n/a      n/a   6,492     `place-3 <place-3.rst>`_
      in progress), depth 128
P4    2ba15ca, depth 128        detailed placement      +21       0         n/a    n/a      n/a   6,492     `place-4 <place-4.rst>`_
P5    working tree, 1.052 ns,   detailed placement      -60.3     -9.93     n/a    n/a      n/a   n/a       `place-5 <place-5.rst>`_
      release 1.1 synthesis
P6    scratch, counter apart    detailed placement      -104.4    -11.94    n/a    n/a      n/a   n/a       `place-5 <place-5.rst>`_
P7    scratch, abc map          detailed placement      +4.8 to   0 to      n/a    n/a      n/a   n/a       `place-5 <place-5.rst>`_
                                                        -52.5     -5.92
P8    abd0e5c, 1.052 ns         detailed placement      -24.8     -1.13     n/a    n/a      n/a   n/a       `place-5 <place-5.rst>`_
R1    2ba15ca, depth 128        global route (detailed  -206      -57.6     +4.7   0        n/a   7,677     `route-1 <route-1.rst>`_
      route stopped)
R2    R1's tree, route.tcl of   global route (detailed  -263      -35.0     +3.8   0        n/a   n/a       `route-1 <route-1.rst>`_
      ef736f3                   route not finished)
R3    24302cf, clean checkout   clock tree; global      -147;     -4.3;     +7.8;  0        n/a   n/a       `route-3 <route-3.rst>`_
                                route in scratch        -219      -29.9     +4.5
R4    54d6853 to f75099c        GDS and whole sign-off  -102;     -30.9;    +5.4;  0        0     7,679     `route-3 <route-3.rst>`_
                                (global route; signoff) -101.5    n/a       -0.4
R5    f9631b5, clean checkout   GDS and whole sign-off  -74.7;    -2.08;    -21.0; 0        0     n/a       `route-5 <route-5.rst>`_
      (ECO of 789106b)          (global route; signoff) +0.26     n/a       -56.5
R6    7bf1c9f, clean checkout   global route (stopped   -17.0     -0.14     n/a    n/a      n/a   n/a       `route-6 <route-6.rst>`_
                                in hold repair)
R7    R6 to the tree, then      GDS and whole sign-off  -107.9;   -0.50;    +3.7;  0        0     7,539     `route-6 <route-6.rst>`_
      feb88b3                   (global route; signoff) +9.2      n/a       +4.8
R8    R6 to the tree, clock     detailed route (stopped -33.9     -0.33     +8.1   0        295   n/a       `route-6 <route-6.rst>`_
      nets on a wide rule       at 295 violations)
R9    4d39e86, clean checkout   GDS and whole sign-off  -107.9;   -0.50;    +3.7;  0        0     7,539     `route-9 <route-9.rst>`_
      (flow of feb88b3)         (global route; signoff) +9.2      n/a       +4.8
R10   R9 to placement, upper    clock tree (scratch)    +2.2      0         +5.8   n/a      n/a   n/a       `route-10 <route-10.rst>`_
      clock levels
R11   R10 with bounded clock    clock tree (scratch)    -3.7      -0.004    +7.1   n/a      n/a   n/a       `route-10 <route-10.rst>`_
      nets
R12   R9 to placement, clock    clock tree (scratch)    -3.7      -0.006    +10.0  n/a      n/a   n/a       `route-10 <route-10.rst>`_
      pads in the tree stage
R13   R11's bounds, one upper   detailed route (stopped -37.7     -2.38     +5.0   0        0     n/a       `route-10 <route-10.rst>`_
      level, pads               in the ECO stage)
R14   R9 to the tree, pads in   clock balancing         n/a       n/a       n/a    n/a      n/a   n/a       `route-10 <route-10.rst>`_
      rounds                    (stopped, diverged)
R15   R9 to the tree, one pad   GDS; slack, clocks and  -42.0;    -0.56;    +5.0;  0        0     n/a       `route-15 <route-15.rst>`_
      a subtree a round         electrical of signoff   -21.4     n/a       +4.3
R16   b6db23c, clean checkout,  GDS and whole sign-off  -42.0;    -0.56;    +5.0;  0        0     7,547     `route-15 <route-15.rst>`_
      to detailed route; then   (global route; signoff) +4.4      n/a       +4.8
      2791cd8
R17   2791cd8, clean checkout   GDS and whole sign-off  -42.0;    -0.56;    +5.0;  0        0     7,547     `route-15 <route-15.rst>`_
                                (global route; signoff) +4.4      n/a       +4.8
R18   R17 to placement, then    GDS and whole sign-off  -23.9;    -0.45;    +5.0;  0        0     7,545     `route-18 <route-18.rst>`_
      working tree of ef5aed2   (global route; signoff) +5.1      n/a       +5.0
R19   be6fa1f, clean checkout   ECO (stopped)           -101.6    -4.26     -6.7   0        0     n/a       `route-18 <route-18.rst>`_
R20   R18 to placement, tree    detailed route          -79.5     -1.13     +4.9   0        n/a   n/a       `route-18 <route-18.rst>`_
      hold off the ports        (stopped)
R21   0fb44fc, clean checkout   GDS and whole sign-off  -23.9;    -0.45;    +5.0;  0        0     7,544     `route-18 <route-18.rst>`_
                                (global route; signoff) +8.3      n/a       +1.5
R22   R21's build folder, ECO   ECO and its whole       +8.3      n/a       +1.5   n/a      0     7,544     `route-22 <route-22.rst>`_
      of 159b9da                sign-off (signoff)
R23   159b9da, clean checkout   GDS; ECO sign-off       -23.9     -0.45     +5.0   0        0     n/a       `route-22 <route-22.rst>`_
                                (stopped, no design)
R24   d397b3f, clean checkout   GDS, ECO and both       -23.9;    -0.45;    +5.0;  0        0     n/a       `route-22 <route-22.rst>`_
                                sign-offs (figures      n/a       n/a       n/a
                                lost with the machine)
R25   d397b3f, clean checkout   GDS, ECO and both       -23.9;    -0.45;    +5.0;  0        0     7,543     `route-22 <route-22.rst>`_
                                sign-offs (global       +2.4      n/a       +2.9
                                route; signoff)
R26   abd0e5c, P8's build       global route            -366.2    -227.9    -41.6  0        n/a   n/a       `place-5 <place-5.rst>`_
      folder, 1.052 ns
R27   e3760ce, clean checkout   global route (stopped   -135.2    -4.22     -0.2   0        n/a   n/a       `route-27 <route-27.rst>`_
                                in detailed route)
R28   e3760ce, second build     detailed route          n/a       n/a       n/a    n/a      n/a   n/a       `route-27 <route-27.rst>`_
                                (stopped)
R29   0aab51f, clean checkout   GDS and both sign-offs  -65.9;    -2.07;    +5.0   0        0     7,582     `route-27 <route-27.rst>`_
                                (global route; signoff  -106.8    n/a
                                at 1.176 ns)
R30   0aab51f, second build     detailed route          -65.9     -2.07     n/a    0        0     n/a       `route-27 <route-27.rst>`_
R31   R29's database, ECO by    ECO (reports only)      +1.5      0         +5.0   n/a      0     n/a       `route-27 <route-27.rst>`_
      hand, two-corner hold
R32   672e31a, replaced         detailed route (R29's   +1.5;     0;        +5.0   0        0     n/a       `route-32 <route-32.rst>`_
      machine; ECO by hand      hashes); ECO            -24.1     -0.05
R33   working tree, repaired    global route (stopped   -280.7    -13.37    n/a    n/a      n/a   n/a       `route-32 <route-32.rst>`_
      RTL, 16 um gate clusters  in detailed route)
R34   working tree (887f6ea's   ECO, sign-off preview   -51.2;    -0.73;    +3.9   0        0     n/a       `route-32 <route-32.rst>`_
      content)                                          +6.6      0
R35   887f6ea, clean checkout   global route (stopped)  -51.2     -0.73     n/a    0        n/a   n/a       `route-32 <route-32.rst>`_
R36   05588ce, clean checkout   final database          -51.2;    -0.73;    +3.9   0        0     7,654     `route-32 <route-32.rst>`_
                                (global route; ECO)     +6.6      0
R37   b4b84d0 on R36's build    both sign-offs, checks  +6.6;     0;        +3.9   0        0     7,654     `route-32 <route-32.rst>`_
      folder                    and views (1.176 ns;    -117.4    -27.66
                                1.052 ns)
R38   R36's tree, several pads  clock balancing         n/a       n/a       n/a    n/a      n/a   n/a       `route-38 <route-38.rst>`_
      in series (scratch)       (global route reading)
R39   da587cb's placement, no   clock balancing         n/a       n/a       n/a    n/a      n/a   n/a       `route-38 <route-38.rst>`_
      macro buffer on the gate  (global route reading)
      nets (scratch)
R40   R39 and mid buffers       clock balancing         +0.6      0         +10.0  n/a      n/a   n/a       `route-38 <route-38.rst>`_
      halfway (scratch)         (global route reading)
R41   54682c8, clean checkout   final database and      -83.7;    -21.3;    +3.1   0        0     7,582     `route-38 <route-38.rst>`_
                                both sign-offs (global  -38.6;    -0.04;
                                route; ECO; 1.052 ns)   -162.6    -42.66
R42   de6e9e8, clean checkout   detailed route (R41's   -83.7     -21.3     n/a    0        0     n/a       `route-38 <route-38.rst>`_
                                hashes), stopped
R43   f9219bd on R42's          ECO, both sign-offs,    +10.4;    0;        +3.1   0        0     7,582     `route-38 <route-38.rst>`_
      checkout and build        checks and views        -113.6    -41.46
      folder                    (1.176 ns; 1.052 ns)
===== ========================= ======================= ========= ========= ====== ======== ===== ========= =======================

RTL freeze
----------

The RTL was frozen at commit 2ba15ca, and runs R3 and R4 were built from it.
Its outline at the 53% starting utilization is a core of 165.40 x 178.47 um
(aspect 1.079) in a die of 169.72 x 182.79 um, held from then on by
``scripts/check_floorplan.py``. The RTL has changed since in the counter's
record stage (commit 3fc03c7), because in R4 every failing setup path lay
in that stage, and in its assertions, which now start at the first reset
(commit 88a5a14) (see `route-3 <route-3.rst>`_ and
`route-5 <route-5.rst>`_). Runs R5 to R17 were built from the changed RTL.

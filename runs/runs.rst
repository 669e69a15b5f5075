Runs
====

Every run that decided something is listed here, with its record. Times are
at SS (0.63 V, 100 C) in func mode with 5% OCV, 10% on the macros and 35 ps of
setup uncertainty. Area is standard-cell area without taps and macros. Runs
P1 and P2 were made in scratch build folders from the working tree of the
time. Figures that rest on the macros' typical-only Liberty are estimates.

===== ========================= ======================= ========= ========= ====== ======== ===== ========= =======================
Run   Source                    Stage reached           WNS (ps)  TNS (ns)  Hold   Overflow DRC   Area um2  Record
===== ========================= ======================= ========= ========= ====== ======== ===== ========= =======================
P1    working tree, depth 96    detailed placement      -1,730    -622      n/a    n/a      n/a   8,458     `place-1 <place-1.rst>`_
P2    working tree, depth 96    detailed placement      -98       -85       n/a    n/a      n/a   6,297     `place-1 <place-1.rst>`_
P3    a0b04f8 (+ counter edits  detailed placement      -56       -27       n/a    n/a      n/a   6,492     `place-3 <place-3.rst>`_
      in progress), depth 128
P4    2ba15ca, depth 128        detailed placement      +21       0         n/a    n/a      n/a   6,492     `place-4 <place-4.rst>`_
R1    2ba15ca, depth 128        global route (detailed  -206      -57.6     +4.7   0        n/a   7,677     `route-1 <route-1.rst>`_
      route stopped)
R2    R1's tree, route.tcl of   global route (detailed  -263      -35.0     +3.8   0        n/a   n/a       `route-1 <route-1.rst>`_
      ef736f3                   route not finished)
R3    24302cf, clean checkout   clock tree; global      -147;     -4.3;     +7.8;  0        n/a   n/a       `route-3 <route-3.rst>`_
                                route in scratch        -219      -29.9     +4.5
R4    54d6853 to f75099c        GDS and whole sign-off  -102;     -30.9;    +5.4;  0        0     7,679     `route-3 <route-3.rst>`_
                                (global route; signoff) -101.5    n/a       -0.4
===== ========================= ======================= ========= ========= ====== ======== ===== ========= =======================

RTL freeze
----------

The RTL is frozen at commit 2ba15ca: ``rtl/``, ``views/`` and
``design.json`` have not changed since, and runs R3 and R4 were built from
it. Its outline at the 53% starting utilization is a core of 165.40 x 178.47
um (aspect 1.079) in a die of 169.72 x 182.79 um, held from now on by
``scripts/check_floorplan.py``. A later change to the RTL needs a reason from a
report, a review finding or a failing test, written in its commit and in the
record of the run that follows it. The first such reason is already known: in
R4 every failing setup path lies in the counter's record stage (see
`route-3 <route-3.rst>`_).

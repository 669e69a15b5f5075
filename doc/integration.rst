Daugava-WQS integration notes
=============================

The NIC places two copies of Daugava-WQS, one per network port. Both copies
are the same hard block, built from one routed database, and share one set of
views. The block has no per-copy straps.

The block for integration is release 1.1, signed off at 850 MHz. Its views
are built by ``make eco-views`` at commit d397b3f from the database of the
ECO ``gate_enable`` in run R25, ``make signoff`` on a clean checkout of that
commit (runs/route-22.rst). The ECO adds one AND gate to the frozen design's
routed database, so that the group clock gates pass the first edge after
power-up (Resets), and moves no cell. Each table below names the run it
comes from. The clock, model and supply tables were written from run R21,
the frozen design's release run; R25 gave the same insertion, skew at SS
and drop, 65 ps of skew at FF where R21 gave 67 ps, and a model table with
every timed port 1.3 to 2.6 ps pessimistic, which runs/route-22.rst lists.
The pins, the straps and the scan chains are the same in R25 as in run R7,
whose stages up to placement R25 shares by hash, and their tables still
name R7. Figures that cross a macro rest on the macros' typical-only
Liberty and are estimates.

Every boundary model of release 1.1 was made at the product's core period
of 1.176 ns and serves the 850 MHz product. There is no 950 MHz grade. The
current checkout's database (run R43, runs/route-38.rst) passes sign-off at
850 MHz but misses the core-clock skew limit (97 ps at SS against 80 ps) and
the grade's setup, so its views are not for integration. On that database
the gate enable term is part of the RTL rather than an ECO, and the reset
section below holds for both.

Release 1.1 carries five functional faults that main has repaired, each
with a test in main's testbench that fails on the earlier RTL:

- An ERROR or FLUSH claim can set its entry's base ahead of the counter's
  value, so that the lowest target lies ahead of the value and every later
  record on the counter is held.
- An insert can attach to a counter's entry while that entry's word read is
  in progress.
- A chain whose targets span 2^31 can lose a waiter.
- A wait at or behind the value, beside a waiter 2^31 ahead, is not
  released at once.
- Three waiters with one target whose stamps lie more than 2^15 apart leave
  the counter without a lowest target. Its round is then never raised, or
  rounds that release nothing repeat and delay other counters' first
  releases to edge t+8.

Views
-----

Every view is made from ``build/final/daugava_wqs.odb``, the database after
fill that sign-off reads. ``make views`` builds them after the finish stage,
and ``make views-database VIEWS_DATABASE=FILE`` builds them from a given
database without the stages before it. The files go to ``build/views``, and
``views.sha256`` there lists each view with the GDS. Paths in the table are
under ``build/``.

=============== =============================== ============================================================
View            File                            Made by
=============== =============================== ============================================================
layout          ``final/daugava_wqs.gds``       finish stage (``make final``), KLayout stream-out of the DEF
abstract        ``views/daugava_wqs.lef``       ``write_abstract_lef -bloat_occupied_layers``
netlist         ``views/daugava_wqs.v``         ``write_verilog`` without taps and fillers, for simulation
                                                and timing
netlist for LVS ``views/daugava_wqs_lvs.v``     ``write_verilog -include_pwr_gnd`` with every cell, taps and
                                                fillers included
parasitics      ``views/daugava_wqs.spef``      OpenRCX with the kit's ``rcx_patterns.rules``
constraints     ``views/func.sdc``,             copies of ``constraints/``
                ``capture.sdc``, ``shift.sdc``
timing model    ``views/daugava_wqs_slow.lib``, ``write_timing_model`` in func mode, one OpenROAD session
                ``_typical.lib``, ``_fast.lib`` for each corner, with each port's OCV share added by
                                                ``scripts/model_derate.py``
=============== =============================== ============================================================

The kit has one set of extraction rules, so one SPEF serves SS, TT and FF. It
is the extraction that sign-off makes, and in run R7 the two files were
identical. The simulation netlist is the same file that the finish stage
writes beside the database.

Each Liberty model is written in a session that has only its own corner
loaded, because with several corners the fast model takes the slow
clock-to-output and hides hold misses at the top. The model is timed from the
func SDC without ``set_driving_cell``, so that the clock port's driving cell
cannot be counted into every arc. The stage fails when a loaded net has no
extracted parasitics.

``write_timing_model`` ignores ``set_timing_derate``: a model written with
the late derate at 2.0 and the early derate at 0.5 was identical to the
stock one. Its raw output therefore carries nominal delays, and the views
stage adds to each port the share of the block's OCV that the flat block
shows there, as the section on the timing model below describes.

The models cover func only. The top's capture and shift modes are timed with
the flat netlist, the SPEF and ``capture.sdc`` or ``shift.sdc``, because the
shift clocks are generated on the group gates inside the block, and a top
cannot name those pins on a model of one cell.

The SDCs source ``/opt/signoff/sdc.tcl`` for the mean clock arrival at the
block's registers, from which every port budget counts. A top that reads them
needs that file or its own equivalent.

Placement
---------

Each copy is placed unmirrored, in R0, with its origin on the NIC's 50 um bump
grid, because its supply straps are laid out for bumps at fixed block
coordinates (see Supply). The die is 169.72 by 182.79 um, not a multiple of
50 um, so the second copy goes to the next grid point, at least 200 um from
the first, and is not abutted to it.

The abstract obstructs M1 to M9 over the whole die, and the top routes nothing
over the block. Signals inside the block use M1 to M7, and M8 and M9 carry the
block's supply straps, whose M9 straps are its supply pins. Every signal pin
sits on the die edge, so the top reaches each pin from outside the block on
the pin's own layer.

Pins
----

Every signal pin is 24 nm wide at the die edge, on the layer that runs across
that edge. Positions run along the edge from the die's lower left corner and
are read from the abstract of run R7.

===== ===================================================== ===== ===============
Edge  Ports                                                 Layer Position (um)
===== ===================================================== ===== ===============
west  ``desc_valid``, ``desc_header``, ``desc_ready``       M4    y 88.7 to 181.9
north ``cpl_valid``, ``cpl_record``, ``cpl_credit``         M5    x 82.5 to 87.2
east  ``rel_valid``, ``rel_data``, ``rel_ready``            M4    y 90.5 to 92.2
south ``scan_in``                                           M5    x 2.2 to 3.7
south ring ports, ``scan_out``, ``test_mode``, ``scan_en``, M5    x 16.6 to 21.8
      ``core_rst_n``, ``ring_rst_n``, ``ring_clk``
south ``core_clk``                                          M5    x 84.9
===== ===================================================== ===== ===============

``core_clk`` enters at the middle of the south edge, below the clock root, and
its pin is 240 nm deep where the others are 84 nm.

Clocks
------

The core clock tree inside the block must stay within 350 ps of insertion
delay and 80 ps of skew, the neighbors' budget in the specification. The
figures below are the output of ``checks/clock_tree.tcl`` in run R21's
``make checks``, over 7,839 register and macro clock pins of the final
database, with extracted parasitics. The macros are hung on the tree ahead of
the registers on purpose, to give their input hold paths room, and the last
column gives the mean register arrival less the mean macro arrival.

============ ====== ============= =========== ========= =================
Clock        Corner Earliest (ps) Latest (ps) Skew (ps) Macros early (ps)
============ ====== ============= =========== ========= =================
``core_clk`` SS     229.7         304.1       74        21
``core_clk`` FF     150.7         217.5       67        18
============ ====== ============= =========== ========= =================

The insertion delay and the skew are within their limits at both corners, and
the check passes; the skew has 6 ps to spare at SS. At both corners the
earliest sink is a macro, the counter's lane 1 register file
(``u_counter.u_lane1_sram.u_macro``), and the latest a register of the
counter or of the wakeup unit's refill. The macros lead the registers' mean
by 18 to 21 ps, less than the plan's 35 ps, and their input hold is met.

Port budgets count from the mean arrival at the block's registers, so the
neighbors' registers must be clocked at that mean for the budgets to hold.
The mean arrivals below were computed on run R21's final database with its
SPEF and the func SDC, one corner a session with the SPEF read first, by the
same ``mean_clock_arrival`` that the SDCs use.

============ ====== =================
Clock        Corner Mean arrival (ps)
============ ====== =================
``core_clk`` SS     263.1
``core_clk`` FF     184.0
``ring_clk`` SS     82.6
``ring_clk`` FF     50.1
============ ====== =================

Port budgets
------------

A budget is the part of the cycle used outside the block, counted from the
mean clock arrival at the block's registers. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output is loaded with 10 fF, in every mode.
No port takes credit for outside delay at hold (a minimum of 0 ns).

=============================== === ================ ================ =================
Ports                           Dir func             capture          shift
=============================== === ================ ================ =================
``desc_valid``, ``desc_header`` in  420 ps, core_clk 420 ps, test_clk 420 ps, test_clk
``desc_ready``                  out 420 ps, core_clk 420 ps, test_clk 420 ps, test_clk
``cpl_valid``, ``cpl_record``   in  600 ps, core_clk 600 ps, test_clk 600 ps, test_clk
``cpl_credit``                  out 600 ps, core_clk 600 ps, test_clk 600 ps, test_clk
``rel_valid``, ``rel_data``     out 470 ps, core_clk 470 ps, test_clk 470 ps, test_clk
``rel_ready``                   in  470 ps, core_clk 470 ps, test_clk 470 ps, test_clk
``ring_in_*``                   in  4 ns, ring_clk   4 ns, test_clk,  4 ns, shift_clk0
                                                     four cycles
``ring_out_*``                  out 4 ns, ring_clk   4 ns, test_clk,  4 ns, shift_clk0
                                                     four cycles
``scan_in[i]``                  in  1,176 ps bound,  2,500 ps bound,  4 ns, shift clock
                                    no hold check    no hold check    of group i/4
``scan_out[i]``                 out held low         4 ns, test_clk,  4 ns, shift clock
                                                     four cycles      of group i/4
``core_rst_n``, ``ring_rst_n``  in  asynchronous,    2,500 ps bound,  held high
                                    1,176 ps bound   no hold check
``test_mode``                   in  static           static           static
``scan_en``                     in  static           10 ns bound, no  static
                                                     hold check
=============================== === ================ ================ =================

The budgets of ``desc_ready``, ``cpl_credit`` and ``rel_ready`` are set in
the plan to those of their interfaces, since the requirements give none.
``rel_ready`` is the one input with logic behind it, because it drives the
output register's load enable. The resets in func reach only two-flop
synchronizers, so they are bounded to one core period with no hold check. A
scan input reaches only the SI pin of its chain's first flop, through three
buffers that delay it for shift hold, and ``scan_en`` at 0 leaves that pin
unselected. In func and capture the scan inputs are therefore bounded the
same way and must be held still. In capture the resets bypass their
synchronizers and are bounded to one test clock, because the tester changes
them only with the test clock stopped. ``scan_en`` is left free in capture, so
that its change between shift and capture is timed, and is bounded to the four
test clocks (10 ns) that the tester gives it.

Timing model against the block
------------------------------

``write_timing_model`` leaves out the OCV derates of the func SDC (5% on
cells and nets, 10% on the macros), and its model is written with an ideal
edge at each clock port, while the block's clock ports are driven by the
neighbor's BUFx2. Against the flat block, the raw model is therefore
optimistic at every timed port, by up to 41 ps of setup at SS (``rel_ready``,
whose path runs to the output register's load enable) and 15 ps of hold at FF.
``make views`` corrects this port by port. For each corner it writes the raw
model into ``build/raw_model``, times the flat routed block and the raw model
there with ``scripts/model_slack.tcl``, and ``scripts/model_derate.py`` moves
each functional and ring port of the raw model by the model's slack minus the
block's, plus 2 ps of margin. An input's constraint tables grow by that amount,
and an output's delay tables (``cell_rise`` and ``cell_fall`` of every
``rising_edge`` arc) grow by it for setup or shrink by it for hold. The moved
models go to ``build/views`` with a comment that names the generator, and the
raw ones stay in ``build/raw_model``.

One delay table at an output cannot be pessimistic for both setup and hold,
so each model serves one check. The slow and typical models serve setup, with
their ``setup_rising`` tables and output delays moved. The fast model serves
hold, with its ``hold_rising`` tables and output delays moved. The other
check of each model is left as written and is optimistic, so a top that
times hold at SS or TT, or setup at FF, must use the flat netlist and SPEF
for it.

``make model-check`` (on ``build/views`` and the database that
``VIEWS_DATABASE`` names) times each Liberty model as the one cell of a small
top, read with the func SDC, so that clocks, port delays, drivers, loads and
derates are those of the block. It compares the slack at each port with that
of the flat routed block, timed from the final database with its SPEF and the
same SDC. Setup is compared at SS and TT and hold at FF. The block's port
delays count from its reference register, while the small top's count from
the clock edge at its port, so the model's slack is moved by that register's
late arrival for setup and early arrival for hold. The check fails, and names
the worst port of each group, when the model's slack at a functional or ring
port exceeds the block's by more than 0.1 ps (rounding) or falls below it by
more than 10 ps. A port timed on one side only, or a group with no timed port,
also fails. ``make views`` ends with this check, so ``make signoff`` fails on
an optimistic model.

The table gives the worst slack of each group of ports, flat and model, and
the range of the model's slack minus the block's over the group's ports, in
ps. A negative difference is pessimistic. It was made by ``make views`` in
run R21, on its final database, whose closing ``make model-check`` printed
it. Paths that cross a macro rest on the macros' typical-only Liberty with a
10% derate, so their figures are estimates.

============ === ======== ====== ============= ======== ====== ============= ======= ====== ============ ============
Interface    Dir Setup SS Model  Model - flat  Setup TT Model  Model - flat  Hold FF Model  Model - flat Verdict
============ === ======== ====== ============= ======== ====== ============= ======= ====== ============ ============
intake       in  459.3    457.3  -2.0 to -2.0  527.6    525.6  -2.0 to -2.0  18.5    16.5   -2.0 to -2.0 pass
intake       out 579.9    577.4  -2.5 to -2.5  631.8    629.4  -2.4 to -2.4  43.3    41.8   -1.4 to -1.4 pass
completions  in  198.7    196.7  -2.0 to -2.0  295.3    293.3  -2.0 to -2.0  12.8    10.8   -2.0 to -2.0 pass
completions  out 381.3    378.8  -2.6 to -2.6  433.4    431.0  -2.4 to -2.4  59.7    58.2   -1.5 to -1.5 pass
re-injection in  33.5     31.5   -2.0 to -2.0  213.7    211.7  -2.0 to -2.0  16.1    14.1   -2.0 to -2.0 pass
re-injection out 456.0    453.6  -2.5 to -2.4  524.7    522.4  -2.4 to -2.3  43.8    42.4   -1.4 to -1.2 pass
ring         in  5284.2   5282.2 -2.0 to -2.0  5493.1   5491.1 -2.0 to -2.0  12.2    10.2   -2.0 to -2.0 pass
ring         out 5795.7   5793.4 -2.3 to -2.2  5848.8   5846.6 -2.2 to -2.2  53.1    51.4   -1.7 to -1.7 pass
scan         in  741.6    942.8  92.4 to 284.3 860.8    1030.8 68.3 to 234.9 none    none   untimed      not modelled
scan         out none     none   untimed       none     none   untimed       none    none   untimed      not modelled
resets       in  1123.5   1206.2 81.0 to 82.7  1141.3   1202.4 59.7 to 61.1  none    none   untimed      not modelled
test         in  static   static static        static   static static        static  static static       static
============ === ======== ====== ============= ======== ====== ============= ======= ====== ============ ============

Every input is 2.0 ps pessimistic. The outputs are 1.2 to 2.6 ps pessimistic,
because the top's own 5% derate also scales the correction of an output's
delay. Before the correction, the same check on the raw models of release
1.0's database (run R17) failed at every functional and ring group, with the
model optimistic by up to 41.2 ps of setup at SS (``rel_ready``) and 14.9 ps
of hold at FF (``rel_ready``).

The resets and the scan inputs are not modelled and are left as written. They
are bounded by ``set_max_delay -ignore_clock_latency``, and the model's setup
arc has the capture register's clock latency already taken off, so under the
same bound it is optimistic by about that latency. That is 83 ps for the
resets, close to the ring clock's mean arrival at SS, and up to 285 ps for the
scan inputs. The bounds on the resets must be taken from the block's own
sign-off, not from the model. The scan inputs are held still in func and
``scan_out`` is held low, so their rows show only how the func SDC times them.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each
is synchronized by two flops into both clock domains. Each must be held low
for at least three ``ring_clk`` cycles with both clocks running. The
transport block's credit counter must be reset by the same ``core_rst_n``, so
that it holds no credit while the block is in reset or clearing.

At power-up ``core_rst_n`` must be low before the first ``core_clk`` edge.
Outside shift it also opens the group clock gates, whose enable flops have no
reset, so that the first edge after power-up reaches the reset synchronizers.
After that edge the enable flops hold the gates open and the pin no longer
changes their enable. The path from the pin to the gates is bounded by the
same maximum delay as the pin's other paths.

Edges of the core reset are counted from edge 0, the first ``core_clk`` edge
at which the first synchronizer stage samples ``core_rst_n`` high. Ring edges
are counted the same way from ``ring_rst_n``.

====================== ================================================================================
Event                  Core reset
====================== ================================================================================
reset acts             from edge f+2, where edge f first samples ``core_rst_n`` low. ``desc_ready``,
                       ``cpl_credit`` and ``rel_valid`` are low after edge f+2, and every wait, record
                       and queued release is dropped
internal reset ends    after edge 1
macro clear            one address of all fourteen macros at each of edges 2 to 257
``desc_ready``         first high after edge 257, first header accepted at edge 258
``cpl_credit``         one pulse after each of edges 257 to 264, first record accepted at edge 258
``rel_valid``          low until a queue is released
ring accesses          answered with status not ready during the reset and the clear. Status ok for a
                       request whose header is sampled at the fifth ring edge after core edge 257 or later
====================== ================================================================================

A ring reset alone leaves the core running and every register unchanged. From
the third ring edge that samples ``ring_rst_n`` low the node drives
``ring_out_valid`` low and takes nothing from the ring. Its reset ends after
ring edge 1, and a frame whose first word is presented for ring edge 2 is
accepted. A frame that runs across the end of a ring reset is dropped, and a
request in progress when the ring reset begins gets no response, or only the
words of its response that leave before that third edge. A core reset
alone leaves the ring node forwarding frames.

Test
----

The tester drives the 400 MHz test clock on ``core_clk``, so the core clock
path has no mux. ``test_mode`` and ``scan_en`` are set from the NIC's test
control and are static within each mode.

======= ============= =========== ====================================================================
Mode    ``test_mode`` ``scan_en`` Operation
======= ============= =========== ====================================================================
func    0             0           ``scan_out`` is held low and the scan inputs must be held still
capture 1             0           every flop on the test clock, reset synchronizers bypassed
shift   1             1           chains shift, group k on ``shift_clk<k>``, macros disabled
======= ============= =========== ====================================================================

The flops form sixteen chains in four groups. Chain i uses ``scan_in[i]`` and
``scan_out[i]`` and belongs to group i/4. Shift edges are the test clock
edges at which ``scan_en`` is sampled high, counted from 0, and shift edge s
clocks group s mod 4 only. Each group therefore shifts at 100 MHz, a quarter
period (2.5 ns) after the group before it. The first edge at which
``scan_en`` is sampled low again clocks all four groups, as does every
capture edge. Every scan flop inverts, so in a chain of L flops
``scan_out[i]`` in shift cycle t gives the ``scan_in[i]`` bit of cycle
t - L + 1, inverted when L is odd.

The figures below are the output of ``checks/scan_balance.py`` on run R7's
final database.

========================= ============================================ ======
Item                      Value                                        Run
========================= ============================================ ======
Scan flops                7,924                                        R7
Flops per group           1,981 in each of the four groups             R7
Chain lengths             495 or 496 (chains 0, 4, 8, 12 hold 496)     R7
Shift clock               100 MHz per group, groups 2.5 ns apart       plan
========================= ============================================ ======

The tester must hold both resets released in shift. After power-up, at least
one test clock edge with ``scan_en`` low comes before the first shift edge.
``scan_en`` changes only while the tester holds the test clock low, at least
four test clocks (10 ns) before the next rising edge. Capture is applied in
tester cycles of one test clock (2.5 ns), and the test clock may be held low
for any number of cycles. The tester must follow these rules in capture:

* The ring inputs, the reset pins and the scan inputs change only while the
  test clock is stopped, after its last rising edge and at least four test
  clocks (10 ns) before the next one.
* One or more rising edges then follow at the 2.5 ns period, with those pins
  held still through every edge.
* The ring outputs and ``scan_out`` are strobed only while the test clock is
  stopped, at least four test clocks after its last rising edge and before the
  next one.

The multicycle paths of four test clocks on the ring and scan ports and the
bounds on the resets and scan inputs in ``capture.sdc`` rest on these rules.
``checks/capture_protocol.sh`` simulates the block in capture with a tester
model that follows them, on the RTL in CI and on the final netlist in ``make
checks``. A monitor at the ports flags every rising edge that comes less than
10 ns after a change of those inputs (assertion A1) and every strobe less than
10 ns after an edge (A2). The run resets the block from the pins, then writes
and reads registers over the ring with one edge per ring word, and checks every
response. A second run moves ``ring_in_valid`` one edge early, and the check
passes only if A1 flags it. On the netlist the strobed ring outputs must equal
those of the RTL run. ``scan_out`` is logged but not compared, because the
chain ends are flops without reset that this stimulus never loads. The
simulations have no path delays, so they check the protocol and the captured
function, not the timing of the paths.

Timing exceptions
-----------------

Every exception of the three SDCs is listed below with its reason and what
covers it. The crossings between ``core_clk`` and ``ring_clk`` and the
asynchronous resets in func lie between clocks, and ``signoff`` checks their
synchronizers (crossings). The exceptions inside one clock are covered by a
structural check or a testbench assertion.

======= ====================================== ================================ ==================================
Mode    Exception                              Reason                           Covered by
======= ====================================== ================================ ==================================
func    ``test_mode`` at 0, ``scan_en`` at 0   functional operation             capture and shift timed as modes
                                                                                of their own by ``signoff``
func    ``scan_in*``: 1,176 ps bound, no       reaches only the SI pin of its   ``checks/scan_balance.py`` (no
        hold check                             chain's first flop, unselected   other load, every SE pin from
                                               while ``scan_en`` is 0           ``scan_en``)
func    ``ring_clk`` to ``core_clk`` and back: toggle handshakes through two-   ``signoff`` crossings, testbench
        1,176 ps bound, no hold check          flop synchronizers               ring runs
func    resets: 1,176 ps bound, no hold check  asynchronous, reach only two-    ``signoff`` crossings, testbench
                                               flop synchronizers and the       reset runs, ``checks/power_up.sh``
                                               group gates' enable              (enable flops high after the
                                                                                first edge)
capture ``test_mode`` at 1                     capture                          func and shift timed as modes of
                                                                                their own by ``signoff``
capture ``scan_en``: 10 ns bound, no hold      changed with the clock stopped,  ``checks/capture_protocol.sh`` A1
        check                                  10 ns before the next edge       and its early scan variant
capture ``scan_in*``: 2,500 ps bound, no       reaches only the SI pin of its   ``checks/scan_balance.py``,
        hold check                             chain's first flop, changed      ``checks/capture_protocol.sh`` A1
                                               with the clock stopped
capture resets: 2,500 ps bound, no hold or     synchronizers bypassed, changed  ``checks/capture_protocol.sh`` A1
        removal check                          with the clock stopped
capture ring inputs: multicycle of 4 for       changed with the clock stopped,  ``checks/capture_protocol.sh`` A1
        setup, 3 for hold                      10 ns before the next edge       and its early variant
capture ring outputs, ``scan_out``:            strobed with the clock stopped,  ``checks/capture_protocol.sh`` A2
        multicycle of 4 for setup, 3 for hold  10 ns after the last edge
shift   ``shift_clk0`` to ``shift_clk3`` on    group gate k passes every fourth ``checks/scan_shift.sh`` (every
        the group gates                        test clock edge from edge k      chain on the final netlist)
shift   ``test_mode`` at 1, ``scan_en`` at 1   shift                            func and capture timed as modes
                                                                                of their own by ``signoff``
shift   resets at 1                            held released by the tester      ``checks/scan_shift.sh`` shifts
                                                                                with both released
======= ====================================== ================================ ==================================

The flow's own constraints (``flow/timing.tcl``) add two more for repair
only. They leave ``scan_en`` free in func, so that the chain paths get hold
repair, and cut the scan inputs, which then reach the chains under the core
clock that no mode times. Sign-off never reads them.

Supply
------

The block has one supply, VDD at 0.63 V at SS, and VSS. Both pins are the
block's M9 straps, which run the height of the core. M8 straps cross them in
VDD and VSS pairs, and M7, M6 and M5 straps step down to the cell rails on M1
and M2, with M5 straps across every macro's M4 supply pins. The grid is built
by ``flow/pdn.tcl``. The M9 positions below are read from run R7's abstract
and the M8 positions from its final database, each strap by its center line.

===== ======== ================================ ================================================
Layer Width    Pitch                            Position in run R7 (um)
===== ======== ================================ ================================================
M9    2.0 um   three straps 6.5 um apart under  VDD x 18.5, 25.0, 31.5, 68.5, 75.0, 81.5, 118.5,
               each bump column, 50 um for      125.0, 131.5; VSS x 43.5, 50.0, 56.5, 93.5,
               each net                         100.0, 106.5, 143.5, 150.0, 156.5; all
                                                y 2.15 to 180.64
M8    2.0 um   a VDD and VSS pair every 6.25 um VDD y 6.25, then every 6.25 um up to 175.0;
                                                VSS y 9.375, then every 6.25 um up to 178.125
M7    0.544 um 10.8 um                          core
M6    0.288 um 5.4 um                           core
M5    0.12 um  4.05 um                          core
M5    0.12 um  2.16 um                          across every macro's M4 supply pins
===== ======== ================================ ================================================

The supply straps are laid out for bumps on a 50 um pitch for each rail, VDD
bumps at (25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 25 + 50j) um in
block coordinates. On this die that is twelve bumps of each rail:

===== ======================== ==================================
Net   x (um)                   y (um)
===== ======================== ==================================
VDD   25, 75, 125              25, 75, 125, 175
VSS   50, 100, 150             25, 75, 125, 175
===== ======================== ==================================

The middle M9 strap of each column lies under its bump's center. The bump
rows lie on M8 VDD straps, so a VSS bump sits between two M8 VSS straps
6.25 um apart. Each bump is taken as a 16 um square landing pad (an
assumption), which covers the three M9 straps of its column. The IR
analysis of ``checks/ir_drop.tcl`` and of sign-off
(``signoff/daugava_wqs.toml``, ``[power]``) feeds each rail where its M8 and
M9 straps cross under a pad. A top that places its bumps elsewhere must
repeat the analysis.

The specification limits the static drop to 3% per rail (18.9 mV) at 1.25
times the power of either workload, and shares that limit between the levels,
since the top's own drop from its bumps to the block's pads adds to the
block's. The drops below are estimates, because the macros are counted at
their stated powers.

======================== ========== ================ ================ ======
Workload                 Power (mW) VDD drop         VSS drop         Run
======================== ========== ================ ================ ======
completion storm         31.3       6.7 mV (1.06%)   5.4 mV (0.86%)   R21
shift, random patterns   27.3       2.8 mV (0.45%)   3.2 mV (0.52%)   R21
======================== ========== ================ ================ ======

The drops are from ``checks/ir_drop.tcl`` in run R21's ``make checks``, at 1.25
times each workload's power, which comes from a simulation of the final
netlist with the fourteen macros at 22 mW. The power column is at 1.0 times.
Both workloads count the macros at their estimates, although the macros are
disabled in shift. The block takes at most 6.7 mV (1.06%, VDD in the storm),
which leaves the top at least 12.2 mV (1.94%) of the limit on each rail.
``make checks`` writes the maps of both rails to ``build/checks/ir/``.
Run R21's maps are kept as ``runs/ir_storm_r21.png`` and
``runs/ir_shift_r21.png`` (R16's and R7's beside them), VDD on the left and VSS on the right, on a scale
from no drop (blue) to the 3% limit (red). They are
estimates, since they rest on the stated macro powers.

Estimates
---------

The macros have typical-only Liberty views. Every timing figure whose path
crosses a macro, the Liberty models included, uses that view with a 10%
derate, and is an estimate. For IR analysis each ``fakeram_256x64`` is taken
at 1.5 mW and each ``fakeregfile_128x64`` at 2.0 mW (22 mW for the fourteen),
the specification's estimates.

# Daugava-WQS

Daugava-WQS is the deferred work-request scheduler of the NIC. It holds send
queues that have posted a wait descriptor until a completion counter reaches
the wait's 32-bit target, and then hands each released queue back to the queue
scheduler. It keeps 1,024 queues, 256 counters and up to 1,024 waiters in
fourteen SRAM macros, and is one hardened block in ASAP7 at 850 MHz (SS,
0.63 V, 100 C), built from SystemVerilog to GDS by the project's own Yosys and
OpenROAD flow.

![Routed layout of run R25 (the ECO's database), cells coloured by unit, macros outlined](runs/route_25.png)

Release 1.1 is commit d397b3f, the frozen design of commit 0fb44fc with the
ECO `gate_enable` on its routed database, and it is **signed off**: on run
R25 (`make signoff` on a clean checkout with an empty build folder and an
empty HOME, 2 h 46 min), `signoff run` of the ECO's configuration
gives SIGNOFF PASS with 29 checks, and every project check passes.
Setup slack is +2.4 ps and hold slack +2.9 ps over all modes and corners,
and the core-clock skew is 74 ps against 80 ps. The ECO corrects a defect of
the frozen RTL: the group clock gates could block the first edge after
power-up, so that the core reset reached the outputs one edge late. The
frozen design's own database keeps that miss in `signoff/pending` and reads
SIGNOFF OPEN. Release 1.1 also corrects the hand-off of release 1.0: the
tester's capture protocol is written down and asserted, the flow times each
check at the corner that sign-off times it at, and the boundary timing
models are no longer optimistic (runs/route-18.rst, runs/route-22.rst).
Release 1.0 is commit 2791cd8.

| Target | Limit | Measured on run R25 (commit d397b3f, the ECO's database) | Source |
|---|---|---|---|
| Setup at SS, all modes | WNS >= 0 | +2.4 ps, met in func, capture and shift | `signoff` slack |
| Hold at SS and FF, all modes | no violation | +2.9 ps, met in func, capture and shift | `signoff` slack |
| Slew, capacitance, port buffers | kit limits | met | `signoff` electrical |
| Clock slew and port-register skew | 60 ps at TT, 125 ps | met | `signoff` clocks |
| Core clock insertion delay | 350 ps | 304 ps at SS, 217 ps at FF, over all 7,839 sinks | checks/clock_tree.tcl |
| Core clock skew | 80 ps | 74 ps at SS, 65 ps at FF, macros 21 and 18 ps early | checks/clock_tree.tcl |
| Uncontended completion to release | 8 cycles or fewer | 6 cycles | `signoff` bench, bench_wake_latency_cycles |
| Completions applied per 1,000 cycles, sustained | 1,000 | 1,000 | `signoff` bench |
| Instances | about 48,000 | 42,727 synthesized cells; 52,074 cells after routing and the ECO, without fill, taps and macros | `signoff` size, checks/vt_share.tcl |
| Outline | 53% starting utilization, aspect at most 1.3, die at most 31,024 um2 | core 165.40 x 178.47 um (aspect 1.079), die 169.72 x 182.79 um (31,023 um2) | scripts/check_floorplan.py, `signoff` goals |
| Utilization, start and end | 53% at the start | 53.2% at the start, 56.6% at the end | checks/utilization.tcl |
| SLVT share | at most 25% of cells | 4.7% (2,453 of 52,074 cells) | checks/vt_share.tcl |
| Hold buffers, func and shift | under 8% of cell area | 2.15% (2,228 buffers, 162.4 um2) | checks/hold_buffers.tcl |
| Static IR drop at 1.25 times either workload | 3% per rail | drop at 1.25 times the workload's power: storm VDD 1.06%, VSS 0.86%; shift VDD 0.45%, VSS 0.52%. The workloads' power at 1.0 times is 31.3 mW (storm) and 27.3 mW (shift). Estimates, macros at their stated powers; maps [storm](runs/ir_storm_r25.png), [shift](runs/ir_shift_r25.png) | checks/ir_drop.tcl, `signoff` ir |
| Scan chains | sixteen, equal within 5% | 16 chains of 495 or 496 flops | checks/scan_balance.py |
| Scan shift through every chain, final netlist | every bit | SCAN PASS | checks/scan_shift.sh |
| Four-state reset check, RTL and final netlist | no unknown control output | none in 440 cycles | checks/reset_xcheck.sh |
| Reset from power-up, RTL | outputs low after edge f+2 from every start state of the gate enable flops | all four states (the frozen RTL fails from one) | checks/power_up.sh |
| Coverage and mutants | the command's thresholds | passed | `signoff` coverage, mutants |
| Simulation of the final netlist | every test from every start state | 24 of 24 items | `signoff` gatesim |
| ECO against the frozen design | one cell added, none moved, removed or resized | met, 3 nets rerouted | `signoff` frozen, goals |
| Capture protocol, RTL and final netlist | protocol asserted, early tester flagged | passed | checks/capture_protocol.sh |
| Boundary timing models against the flat block | never optimistic, within 10 ps | 1.3 to 2.6 ps pessimistic | `make model-check` |
| DRC and LVS | no class beyond a stock block's | passed | `signoff` drc, lvs |

The run's figures are recorded in [runs/signoff.csv](runs/signoff.csv), the
runs in [runs/runs.rst](runs/runs.rst), R5 to R8 in
[runs/route-5.rst](runs/route-5.rst) and [runs/route-6.rst](runs/route-6.rst),
the run R9 in [runs/route-9.rst](runs/route-9.rst), the clock-tree attempts
R10 to R14 in [runs/route-10.rst](runs/route-10.rst), and the balanced tree
and release runs, R15 to R17, in [runs/route-15.rst](runs/route-15.rst), and
the corner sessions, R18 to R21, in
[runs/route-18.rst](runs/route-18.rst), and the ECO and release 1.1's run,
R22 to R25, in [runs/route-22.rst](runs/route-22.rst).

## Release 1.1

Release 1.1 is commit d397b3f, built by run R25 in one go. The previous
release, 1.0, is commit 2791cd8 (runs R16 and R17). Against it, release 1.1
changes the flow and the checks, and adds one ECO:

- The capture protocol of the tester is written in the plan, the interface
  and the integration notes, and `checks/capture_protocol.sh` asserts it at
  the ports in a capture simulation of the RTL (CI) and of the final netlist
  (`make checks`). The integration notes list every exception of the three
  SDCs with its reason and what covers it.
- After the tree, every flow session that repairs or reports timing loads one
  corner, SS for setup and FF for hold, and the ECO stage reads the
  constraints after the routed parasitics, as sign-off does. Its reports of
  every mode then agree with sign-off's (runs/route-18.rst).
- The boundary timing models carry each port's share of the block's OCV and
  are never optimistic against the flat block. The views end with
  `make model-check`, which fails on an optimistic port.
- The RTL stays frozen. The ECO `gate_enable` adds a low `core_rst_n` to the
  enable of the group clock gates, whose two enable flops have no reset and
  could both start low, so the gates pass the first edge after power-up. Its
  RTL and bench changes are patches in `eco/`, its netlist edit is
  `eco/gate_enable.tcl` (one AND gate, three nets routed again, no other cell
  moved), and `signoff/daugava_wqs_gate_enable.toml` signs it off with the
  same limits and a `[frozen]` table against the frozen design's database
  (runs/route-22.rst).

| Figure | Release 1.0 (R16, R17) | Frozen design (R21) | Release 1.1 (R25) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL, final-netlist simulation | SIGNOFF PASS |
| Setup slack, sign-off | +4.4 ps | +8.3 ps | +2.4 ps |
| Hold slack, sign-off | +4.8 ps | +1.5 ps | +2.9 ps |
| Core-clock insertion, SS and FF | 308 and 222 ps | 304 and 217 ps | 304 and 217 ps |
| Core-clock skew, SS and FF | 77 and 69 ps | 74 and 67 ps | 74 and 65 ps |
| Storm IR drop, VDD and VSS | 1.05% and 0.86% | 1.06% and 0.86% | 1.06% and 0.86% |
| Hold buffers | 2.32% | 2.16% | 2.15% |
| SLVT share | 4.7% | 4.7% | 4.7% |

The hand-off views are made from the ECO's database:

| View | File under `build/eco/` | Made by |
|---|---|---|
| GDS | `final/daugava_wqs.gds` | `make eco-layout` |
| abstract LEF | `views/daugava_wqs.lef` | `make eco-views` |
| netlist for simulation and timing | `views/daugava_wqs.v` | `make eco-views` |
| netlist for LVS at the top, with physical cells | `views/daugava_wqs_lvs.v` | `make eco-views` |
| SPEF, the extraction that sign-off uses | `views/daugava_wqs.spef` | `make eco-views` |
| SDC of each mode | `views/func.sdc`, `views/capture.sdc`, `views/shift.sdc` | `make eco-views` |
| boundary timing model, setup at SS and TT, hold at FF | `views/daugava_wqs_{slow,typical,fast}.lib` | `make eco-views` |
| IR maps of both workloads | `checks/ir/ir_storm.png`, `checks/ir/ir_shift.png` | `make eco-checks` |

`make views` and `make checks` make the same from the frozen design's
database, under `build/views` and `build/checks`.

`make model-check` times each model in a top of its own against the flat
routed block; the table is in doc/integration.rst, which also covers pins,
clocks, port budgets, resets, the test protocol and the supply.

## What is open

- The frozen design's own database is not signed off. Its final netlist
  fails sign-off's simulation from one random start state, because both
  enable flops of the group clock gates can start low (`func_seen_q`,
  `shift_seen_q` in `rtl/wqs_clocks.sv`), and the miss stands in
  `signoff/pending`, with which `signoff run` reads SIGNOFF OPEN. Release
  1.0 has the same RTL, and its netlists drew start states that did not show
  it. The ECO corrects it in release 1.1.
- `checks/power_up.sh` simulates the four start states of the enable flops
  on the RTL alone, and its assertion that the flops hold the gates open
  after the first edge is observed in one power-up with `scan_en` low, not
  proved over shift and capture.
- The comment on the reset bound in `constraints/func.sdc` still names only
  the synchronizers, where after the ECO the reset pin also reaches the
  group gates' enable. The SDC belongs to the frozen design and was kept.
- Setup slack is +2.4 ps and hold slack +2.9 ps (R25). Detailed routing of
  the same stamps did not repeat between R21 and R25 at 14 threads, and the
  ECO stage's slack moved with it (R21: +8.3 and +1.5 ps). The stage's round
  at SS for slew takes hold at FF after the hold repair, and the stage does
  not repair hold again.
- The ECO stage's round under a test mode has not run in any run, because no
  test mode showed a hold miss.
- The tree's repair and global route count the port budgets from a register
  chosen on the wire estimate. Read on the estimates, the hold repair at FF
  cost 80 to 100 ps of setup on `rel_ready` (runs R19 and R20), so only the
  ECO stage's sessions, on the routed extraction, read the constraints as
  sign-off does.
- Each boundary timing model serves one check: the SS and TT models setup,
  the FF model hold. A top that times hold at SS or TT, or setup at FF, must
  use the flat netlist and SPEF.
- The capture simulation compares the ring outputs of the netlist with the
  RTL, not `scan_out`, whose chain ends start unknown in that stimulus.
- Core-clock skew meets its limit by 6 ps (74 ps at SS). The macros lead the
  registers' mean by 21 ps, where the plan asks for 35 ps; their input hold
  is met.

Five mutants of the sign-off draw survive on the restructured counter, two of
the 30 over all modules and three of the 20 in control logic. Four of them
change nothing at the ports by reasoning about the RTL. They are a release
port's OR of unselected slots (rtl/wqs_wakeup.sv:331), whose slot select is
one-hot, the clear guards of the release buffer's load and of the queue-state
marks (rtl/wqs_release.sv:106, rtl/wqs_qstate.sv:98), since no record or
header is taken during the clear, and a stale refill address on invalid
candidates (rtl/wqs_wakeup_refill.sv:398). The fifth (rtl/wqs_counter.sv:921) retries a
held record more often, which moves only the cycle of a credit, and the
specification leaves that free.

Two mutants of the counter do show at the ports and are caught. In the first,
a record dropped by error correction still takes its lane slot
(rtl/wqs_counter.sv:403). When a pending counter is fetched on the same lane,
the dropped record's counter loses its pending bit instead of the fetched
one, and the ecc run sees its waiters lost. In the second, counter 241 leaves
reset armed (rtl/wqs_counter.sv:601), so its first record starts a round with
no waiters and a second record that carries it 2^31 further is held behind
that round. With the release buffer full the round cannot start, and the
backpressure run sees the credits stop.

The queue-state table's clear assertion and the counter unit's assertions
are checked only after the first reset, so a start from all ones fires
none of them. Netlists carry no assertions.

The macros have typical-only Liberty views, so every timing figure that
crosses a macro is an estimate with a 10% derate, and the IR figures rest on
the stated macro power estimates. The Murphi models pass with a flush rule
that is stricter than the counter unit's, where the specification leaves the
outcome free (model/README.rst).

## Tools

The project needs the installed sign-off command `signoff`, which judges the
design: only its verdict SIGNOFF PASS is signed off. It also needs Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, and the Debian
package `rumur` for the protocol models.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the ECO's bench, the capture protocol check and the power-up check on the RTL, then synthesis to global placement, the floorplan check and `signoff run --early` (about 10 minutes on 8 threads) |
| `make place` | synthesis, scan swap, floorplan, power grid, placement and scan stitching |
| `make grt` | clock tree, one round of clock balancing on a full global route (`make balance`), and global routing, with the database saved for judging before detailed routing |
| `make final` | detailed routing (`ROUTE_THREADS`, 14), the ECO stage on the routed database (threshold swaps at SS, hold buffers at FF, the changed nets routed again, and a further round at SS for slew or at FF under a test mode when its reports show a miss), fill, netlist and GDS |
| `make views` | the views from the frozen design's final database, ending with `make model-check` |
| `make checks` | the project's own checks on the frozen design's final database, one PASS or FAIL line each |
| `make eco-rtl`, `make eco-synth` | the ECO's patched copies of the RTL and the bench under `build/eco`, and their synthesis, the reference for equivalence |
| `make eco-layout` | the ECO's edit of the frozen design's routed database, the changed nets routed, fill, netlist and GDS under `build/eco/final` |
| `make eco-views`, `make eco-checks` | the hand-off views and the project's checks from the ECO's database |
| `make model-check` | the boundary models' port slack against the flat routed block, failing on an optimistic port |
| `make signoff` | every stage from a clean checkout and the ECO, the full `signoff` runs of the ECO's and then the frozen design's configuration (both recorded in `runs/signoff.csv`), and the hand-off views and the project's checks from the ECO's database |
| `make picture-routed` | the routed layout picture from the final DEF, cells coloured by unit (`FINAL_DIR=build/eco/final` for the ECO's) |
| `make model` | the Murphi models of the arming protocol (outside CI) |

Results go to `build/`, which can be a link to a larger disk.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `views/` | behavioral models of the two macros |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the arming protocol |
| `constraints/` | SDC for the func, capture and shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `eco/` | the ECO `gate_enable`: patches to the frozen RTL and bench, and the netlist edit |
| `checks/`, `scripts/` | the project's own checks: scan, reset, power-up, capture protocol, clock tree, utilization, Vt share, hold buffers, IR drop, floorplan |
| `signoff/` | sign-off configurations of the frozen design and of the ECO, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and layout pictures |

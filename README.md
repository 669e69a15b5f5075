# Daugava-WQS

Daugava-WQS is the deferred work-request scheduler of the NIC. It holds send
queues that have posted a wait descriptor until a completion counter reaches
the wait's 32-bit target, and then hands each released queue back to the queue
scheduler. It keeps 1,024 queues, 256 counters and up to 1,024 waiters in
fourteen SRAM macros, and is one hardened block in ASAP7 at 850 MHz (SS,
0.63 V, 100 C), built from SystemVerilog to GDS by the project's own Yosys and
OpenROAD flow.

![Routed layout of run R29 (commit 0aab51f), cells coloured by unit, macros outlined](runs/route_29.png)

The product is **release 1.1**, commit d397b3f, signed off at 850 MHz by run
R25 (SIGNOFF PASS, setup +2.4 ps, hold +2.9 ps). It is the frozen design of
commit 0fb44fc with the ECO `gate_enable` on its routed database, and it is
rebuilt from its own commit (`make signoff` there builds the frozen design,
the ECO and both sign-offs); the ECO's scripts and patches have left main.

Release 2.0, a 950 MHz speed grade signed off on the same database as the
850 MHz product, is **not signed off**. Main folds the gate-enable term into
the RTL and signs one final database off twice, with
`signoff/daugava_wqs.toml` (core period 1.176 ns) and
`signoff/daugava_wqs_950.toml` (1.052 ns). Its release run R29 (`make
signoff` on a clean checkout of commit 0aab51f, empty build folder, empty
HOME) misses setup in func at both periods, on paths from `rel_ready`, and
has two slew misses, as the table and `signoff/pending` give. Release 1.1
stays the product until a release 2.0 run gives SIGNOFF PASS.

| Target | Limit | Measured on run R29 (commit 0aab51f) | Source |
|---|---|---|---|
| Setup at SS, all modes | WNS >= 0 | 850 MHz: -106.8 ps in func (15 endpoints, 0.44 ns), from `rel_ready`; 950 MHz: -230.8 ps in func (531 endpoints, 32.6 ns), from `rel_ready`; capture and shift met | `signoff` slack |
| Hold at SS and FF, all modes | no violation | +5.0 ps at FF in func, capture and shift (+21.9 ps at SS); the same at both periods | `signoff` slack |
| Slew, capacitance, port buffers | kit limits | 2 macro clock buffer inputs at 0.326 and 0.324 ns against 0.32 ns | `signoff` electrical |
| Clock slew and port-register skew | 60 ps at TT, 125 ps | one clock pin at 68.1 ps at TT (`u_wakeup.u_refill.donor_word_q[21]_reg`) | `signoff` clocks |
| Core clock insertion delay | 350 ps | 344 ps at SS, 264 ps at FF, over all 7,839 sinks | checks/clock_tree.tcl |
| Core clock skew | 80 ps | 104 ps at SS, 100 ps at FF (missed), macros 8 ps early | checks/clock_tree.tcl |
| Uncontended completion to release | 8 cycles or fewer | 6 cycles | `signoff` bench, bench_wake_latency_cycles |
| Completions applied per 1,000 cycles, sustained | 1,000 | 1,000 | `signoff` bench |
| Instances | about 48,000 | 42,607 synthesized cells; 52,853 cells after routing, without fill, taps and macros | `signoff` size, checks/vt_share.tcl |
| Outline | 53% starting utilization, aspect at most 1.3, die at most 31,024 um2 | core 165.40 x 178.47 um (aspect 1.079), die 169.72 x 182.79 um (31,023 um2) | scripts/check_floorplan.py, `signoff` goals |
| Utilization, start and end | 53% at the start | 53.2% at the start, 56.7% at the end | checks/utilization.tcl |
| SLVT share | at most 25% of cells | 4.6% (2,438 of 52,853 cells) | checks/vt_share.tcl |
| Hold buffers, func and shift | under 8% of cell area | 3.09% (3,209 buffers, 233.9 um2) | checks/hold_buffers.tcl |
| Static IR drop at 1.25 times either workload | 3% per rail | drop at 1.25 times the workload's power: storm, run at 1.052 ns, VDD 1.13%, VSS 0.98%; shift VDD 0.45%, VSS 0.52%. The workloads' power at 1.0 times is 32.3 mW (storm) and 27.2 mW (shift). Estimates, macros at their stated powers; maps [storm](runs/ir_storm_r29.png), [shift](runs/ir_shift_r29.png) | checks/ir_drop.tcl, `signoff` ir |
| Scan chains | sixteen, equal within 5% | 16 chains of 495 or 496 flops | checks/scan_balance.py |
| Scan shift through every chain, final netlist | every bit | SCAN PASS | checks/scan_shift.sh |
| Four-state reset check, RTL and final netlist | no unknown control output | none in 440 cycles | checks/reset_xcheck.sh |
| Reset from power-up, RTL | outputs low after edge f+2 from every start state of the gate enable flops | all four states | checks/power_up.sh |
| Coverage and mutants | the command's thresholds | passed | `signoff` coverage, mutants |
| Simulation of the final netlist | every test from every start state | 24 of 24 items | `signoff` gatesim |
| Capture protocol, RTL and final netlist | protocol asserted, early tester flagged | passed | checks/capture_protocol.sh |
| Boundary timing models against the flat block | never optimistic, within 10 ps | 1.1 to 2.5 ps pessimistic (models made at 1.176 ns) | `make model-check` |
| DRC and LVS | no class beyond a stock block's | passed | `signoff` drc, lvs |

R29's figures are recorded in [runs/signoff.csv](runs/signoff.csv), the
runs in [runs/runs.rst](runs/runs.rst), the 950 MHz trials P5 to P8 and R26
in [runs/place-5.rst](runs/place-5.rst), and R27 to R30 in
[runs/route-27.rst](runs/route-27.rst), which compares R29 with release 1.1.
Earlier records are listed in the run table.

## Release 2.0, not signed off

Main differs from release 1.1 in these ways:

- The gate-enable term is part of `rtl/wqs_clocks.sv`, because the group
  clock gates blocked the first edge after power-up in run R21's
  final-netlist simulation. The reset pin's crossing entry is in
  `signoff/daugava_wqs_block.toml`, and the reset bound's comment in
  `constraints/func.sdc` names the group gates' enable. `checks/power_up.sh`
  passes on the RTL, and the frozen design's gatesim row has left
  `signoff/pending`.
- The testbench is the locked one, release 1.1's bench with the capture-edge
  change.
- `constraints/func.sdc` takes the core period from `CORE_PERIOD`, 1176 ps
  in the flow and the product's sign-off and 1052 ps in the grade's.
- Each stamp holds its stage's output hash. Two builds of commit 0aab51f
  (R29 and R30) gave the same database at every stage through global route
  and the same routed DEF (SHA-256 7b201307...), after the tree's macro
  order was taken by name instead of by object handle.
- Global route leaves hold from the functional inputs to the ECO stage, and
  the ECO stage ends by reading hold at FF in every mode after its last
  edit and repairing any mode below zero. In R29 the slew round took func
  hold to -19.1 ps, as in R25, and the new round repaired func and then
  shift (-1.5 ps), ending at +5.0, +5.0 and +5.5 ps in func, capture and
  shift. The func hold repair at FF cost setup at SS on `rel_ready`'s
  paths (-79.8 to -106.7 ps), which the stage does not see in that session.

## What is open

- Release 2.0 is not signed off. On R29's database the product misses
  setup in func at SS by 106.8 ps, and the grade by 230.8 ps, both worst
  from `rel_ready` to `rel_free[7]_reg`. Before the ECO stage the routed
  database read -31.3 ps at 1.176 ns. The stage's hold repair at FF, in a
  session with the fast corner alone, put buffers on the shared stem of
  `rel_ready`'s fanout, where the hold-critical and setup-critical
  endpoints part later, and the session cannot see setup at SS. Run R31
  repeated the stage by hand on R29's database with the first hold repair
  in a session that loads both corners, and after routing and one more
  hold round at FF read setup +1.5 ps at SS and func hold +5.0 ps
  (runs/route-27.rst); that change to `flow/eco.sh` is the next step, and
  has not had a release run. Two macro clock buffers' inputs
  (0.326 ns against 0.32 ns) and one register's clock pin at TT (68.1 ps
  against 60 ps) also fail.
- The 950 MHz grade was not reached. Three syntheses were tried at
  placement (runs P5 to P8): the release's own, the counter apart at a
  tighter target, and abc's `map` against a required time, which met
  placement at -24.8 ps but needed 54.0% starting utilization and then came
  apart at global route (R26: -366 ps, hold -41.6 ps), with the group trees
  at up to 454 ps on global routes. The cause of that spread was not found.
  The grade's database is then the product's (R29), at -230.8 ps. Its
  misses stand in `signoff/pending` under `daugava_wqs_950`.
- No parallel-prefix adder is held in the netlist. abc's default mapper
  ignores its delay target here and returns ripple carry chains (P5);
  `map` with a required time shortened the counter's record-stage carry to
  about eight cells, but it keeps ripple chains wherever they meet its
  target (six MAJ cells in series in the refill), and it was left with the
  rest of P8. The prefix adder for the counter's record stage is still to
  be built.
- The grade's power and IR checks in R29 ran the bench's workload at
  1.176 ns and so did not judge the grade. `signoff/daugava_wqs_950.toml`
  now passes the bench `+period_ns=1.052`, and `signoff run --only
  power,ir` of it on R29's database passes both (74.7 mW).
- `checks/power_up.sh` simulates the four start states of the enable flops
  on the RTL alone, and its assertion that the flops hold the gates open
  after the first edge is observed in one power-up with `scan_en` low, not
  proved over shift and capture.
- Repeatability was shown on one machine: two builds of commit 0aab51f gave
  the same database at every stage through detailed routing. R21 and R25
  parted somewhere after global route, where their outputs were not
  hashed, and a different machine was not tried.
- The tree's repair and global route count the port budgets from a register
  chosen on the wire estimate, so only the ECO stage's sessions read the
  constraints as sign-off does.
- Each boundary timing model serves one check: the SS and TT models setup,
  the FF model hold. A top that times hold at SS or TT, or setup at FF, must
  use the flat netlist and SPEF.
- The capture simulation compares the ring outputs of the netlist with the
  RTL, not `scan_out`, whose chain ends start unknown in that stimulus.
- Core-clock skew misses its limit on R29 (104 ps at SS, 100 ps at FF, against 80 ps), and the macros lead the registers' mean by 8 ps where the plan asks for 35 ps; their input hold is met.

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
| `make ci` | the test command: lock, bench, coverage and mutants through `signoff`, the capture protocol and power-up checks on the RTL, then synthesis to global placement, the floorplan check and `signoff run --early` (about 12 minutes: 694 s on a clean clone of commit 7bc6ba8 with an empty HOME, and 863 s for commit 0aab51f beside run R29's ECO stage) |
| `make place` | synthesis, scan swap, floorplan, power grid, placement and scan stitching |
| `make units` | failing setup endpoints at SS on the placed database, by unit, with each unit's worst path |
| `make grt` | clock tree, one round of clock balancing on a full global route (`make balance`), and global routing, with the database saved for judging before detailed routing |
| `make final` | detailed routing (`ROUTE_THREADS`, 14), the ECO stage on the routed database (threshold swaps at SS, hold buffers at FF, the changed nets routed again, a further round at SS for slew, and a hold round under any mode whose hold at FF is below zero after the last edit), fill, netlist and GDS |
| `make views` | the hand-off views from the final database, ending with `make model-check` |
| `make checks` | the project's own checks on the final database, one PASS or FAIL line each |
| `make model-check` | the boundary models' port slack against the flat routed block, failing on an optimistic port |
| `make signoff` | every stage from a clean checkout, the full `signoff` runs of the 950 MHz grade and the 850 MHz product on the one final database (both recorded in `runs/signoff.csv`), the hand-off views and the project's checks |
| `make picture-routed` | the routed layout picture from the final DEF, cells coloured by unit |
| `make model` | the Murphi models of the arming protocol (outside CI) |

Results go to `build/`, which can be a link to a larger disk. Each stage's
stamp in `build/stamps` holds the SHA-256 of the stage's output, so that two
builds can be compared stage by stage.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `views/` | behavioral models of the two macros |
| `tb/` | testbench and reference model, as locked |
| `model/` | Murphi models of the arming protocol |
| `constraints/` | SDC for the func, capture and shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `checks/`, `scripts/` | the project's own checks: scan, reset, power-up, capture protocol, clock tree, utilization, Vt share, hold buffers, IR drop, floorplan, and the placement report by unit |
| `signoff/` | sign-off configurations of the 850 MHz product and the 950 MHz grade, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and layout pictures |

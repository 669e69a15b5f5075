# Daugava-WQS

Daugava-WQS is the deferred work-request scheduler of the NIC. It holds send
queues that have posted a wait descriptor until a completion counter reaches
the wait's 32-bit target, and then hands each released queue back to the queue
scheduler. It keeps 1,024 queues, 256 counters and up to 1,024 waiters in
fourteen SRAM macros, and is one hardened block in ASAP7 at 850 MHz (SS,
0.63 V, 100 C), built from SystemVerilog to GDS by the project's own Yosys and
OpenROAD flow.

![Routed layout of run R43 (commit f9219bd), cells coloured by unit, macros outlined](runs/route_43.png)

Main is **release 2.0**. Its 850 MHz product is signed off by run R43
(`make signoff` of commit f9219bd in the checkout and build folder of run
R42, a clean build of commit de6e9e8): SIGNOFF PASS, setup +10.4 ps and
hold +3.1 ps. Release 2.0 still misses two targets. The core-clock skew is
97 ps at SS against 80 ps (checks/clock_tree.tcl), and the 950 MHz grade,
signed off on the same database with `signoff/daugava_wqs_950.toml` (core
period 1.052 ns), misses setup by 113.6 ps (SIGNOFF OPEN). Until the skew is
met, release 1.1 (commit d397b3f, run R25, SIGNOFF PASS at 850 MHz) stays
the block for integration, and the integration notes describe it. Release
1.1 carries the five functional faults that main has repaired (Release
2.0), and the integration notes list them. Release 1.1 is rebuilt from its
own commit, where `make signoff` builds the frozen design, its ECO
`gate_enable` and both sign-offs. The ECO's script, patches and
configurations are kept in `eco/` and run at that commit.

| Target | Limit | Measured on run R43 (R42's database) | Source |
|---|---|---|---|
| Setup at SS, all modes | WNS >= 0 | 850 MHz: +10.4 ps in func; 950 MHz: -113.6 ps in func (742 endpoints, 41.5 ns), `u_wakeup.u_refill.base_target_q[1]_reg` to `u_wakeup.u_refill.row_key_q[95]_reg`; capture and shift met | `signoff` slack |
| Hold at SS and FF, all modes | no violation | +3.1 ps at FF, the worst over the three modes | `signoff` slack |
| Slew, capacitance, port buffers | kit limits | met | `signoff` electrical |
| Clock slew and port-register skew | 60 ps at TT, 125 ps | met | `signoff` clocks |
| Core clock insertion delay | 350 ps | 326 ps at SS, 241 ps at FF, over all 7,881 sinks | checks/clock_tree.tcl |
| Core clock skew | 80 ps | 97 ps at SS, 83 ps at FF (missed), macros 6 ps early at SS | checks/clock_tree.tcl |
| Uncontended completion to release | 8 cycles or fewer | 6 cycles | `signoff` bench, bench_wake_latency_cycles |
| Completions applied per 1,000 cycles, sustained | 1,000 | 1,000 | `signoff` bench |
| Instances | about 48,000 | 43,361 synthesized cells; 52,360 cells after routing, without fill, taps and macros | `signoff` size, checks/vt_share.tcl |
| Outline | 53% starting utilization, aspect at most 1.3, die at most 31,024 um2 | core 165.40 x 178.47 um (aspect 1.079), die 169.72 x 182.79 um (31,023 um2) | scripts/check_floorplan.py, `signoff` goals |
| Utilization, start and end | 53% at the start | 53.4% at the start, 56.7% at the end | checks/utilization.tcl |
| SLVT share | at most 25% of cells | 4.8% (2,497 of 52,360 cells) | checks/vt_share.tcl |
| Hold buffers, func and shift | under 8% of cell area | 2.23% (2,322 buffers, 169.3 um2) | checks/hold_buffers.tcl |
| Static IR drop at 1.25 times either workload | 3% per rail | storm, run at 1.052 ns, VDD 1.10%, VSS 1.35%; shift VDD 0.45%, VSS 0.52%. The workloads' power at 1.0 times is 32.6 mW (storm) and 27.3 mW (shift). Estimates, macros at their stated powers; maps [storm](runs/ir_storm_r43.png), [shift](runs/ir_shift_r43.png) | checks/ir_drop.tcl, `signoff` ir |
| Scan chains | sixteen, equal within 5% | 16 chains of 497 or 498 flops | checks/scan_balance.py |
| Scan shift through every chain, final netlist | every bit | SCAN PASS | checks/scan_shift.sh |
| Four-state reset check, RTL and final netlist | no unknown control output | none in 440 cycles | checks/reset_xcheck.sh |
| Reset from power-up, RTL | outputs low after edge f+2 from every start state of the gate enable flops | all four states | checks/power_up.sh |
| Coverage and mutants | the command's thresholds | passed | `signoff` coverage, mutants |
| Simulation of the final netlist | every test from every start state | 24 of 24 items | `signoff` gatesim |
| Capture protocol, RTL and final netlist | protocol asserted, early tester and early `scan_en` flagged | passed | checks/capture_protocol.sh |
| Boundary timing models against the flat block | never optimistic, within 10 ps | 1.3 to 2.6 ps pessimistic (models made at 1.176 ns) | `make model-check` |
| DRC and LVS | no class beyond a stock block's | passed | `signoff` drc, lvs |

R43's figures are recorded in [runs/signoff.csv](runs/signoff.csv), the
runs in [runs/runs.rst](runs/runs.rst), R38 to R43 in
[runs/route-38.rst](runs/route-38.rst), and R32 to R37 in
[runs/route-32.rst](runs/route-32.rst). Earlier records are listed in the
run table, among them the 950 MHz trials P5 to P8 and R26
([runs/place-5.rst](runs/place-5.rst)) and release 2.0's first release run
R29 ([runs/route-27.rst](runs/route-27.rst)).

## Release 2.0

Main differs from release 1.1 in these ways:

- The gate-enable term is part of `rtl/wqs_clocks.sv`, because the group
  clock gates blocked the first edge after power-up in run R21's
  final-netlist simulation. The reset pin's crossing entry is in
  `signoff/daugava_wqs_block.toml`.
- The counter and wakeup units are repaired for five faults, each with a
  test in the testbench that fails on the earlier RTL (commit 672e31a, or
  2fe623c for the fifth) and passes on main. An ERROR or FLUSH claim takes
  the value as its entry's base, where the lowest target could lie ahead of
  the value and hold every later record on the counter. An insert waits for
  its entry's word read. A chain whose targets span 2^31 keeps every waiter,
  and a wait at or behind the value is released at once. The wakeup unit
  orders stamps by their age from the request's stamp, so that three
  waiters on one target with stamps more than 2^15 apart no longer leave the
  counter without a lowest target (the review run's last test).
- Capture times `scan_en`, bounded to the four test clocks that the tester
  rule gives it, and `checks/capture_protocol.sh` asserts the rule.
- `constraints/func.sdc` takes the core period from `CORE_PERIOD`, 1176 ps
  in the flow and the product's sign-off and 1052 ps in the grade's.
- The tree hangs at most two macro buffers on a net, none on a group gate's
  own net, places each mid buffer halfway to its group gate, and splits a
  leaf whose middle lies on a macro. The tree's hold repair and global
  route leave the functional inputs' hold to the ECO stage.
- The ECO stage repairs hold under func with both corners loaded, keeps a
  test mode's hold round off func's near-critical setup nets, sizes the
  cells that its setup session sized up and the driver of any pin over its
  slew limit on the routed extraction, and ends by reading hold at FF in
  every mode after its last edit.
- Each stamp holds its stage's output hash. R32 rebuilt R29's commit on a
  replaced machine and gave R29's hash at every stage, the routed DEF
  included. R35, R36 and the preview R34 gave one another's hashes up to
  global route, and R41 and R42 up to detailed routing.

## What is open

- The core-clock skew misses its limit: 97 ps at SS and 83 ps at FF
  against 80 ps, within the 104 ps and 100 ps of run R29. On R41's final
  database, whose tree R43 shares up to detailed routing, the registers lie
  between 237 and 292 ps from the first to the 99th percentile at SS, and
  the macros between 236 and 272 ps. The extremes are 44 registers up to
  326 ps on one branch of group 0, which the balancing round padded and
  whose mid buffer stands 50 um from it, and a register alone on its leaf
  buffer at 229 ps. The macros come 6 ps ahead of the registers' mean at
  SS, against the plan's 35 ps, and their input hold is met. Three attempts
  on the tree are recorded in [runs/route-38.rst](runs/route-38.rst).
- The 950 MHz grade was not reached. Three syntheses were tried at
  placement (runs P5 to P8), and the one that met placement came apart at
  global route (R26). The grade's database is the product's, at -113.6 ps
  on R43, and its miss stands in `signoff/pending` under `daugava_wqs_950`.
- No parallel-prefix adder is held in the netlist. abc's default mapper
  ignores its delay target here and returns ripple carry chains (P5), and
  the prefix adder for the counter's record stage is still to be built.
- `checks/power_up.sh` simulates the four start states of the enable flops
  on the RTL alone, and its assertion that the flops hold the gates open
  after the first edge is observed in one power-up with `scan_en` low, not
  proved over shift and capture.
- After a record of 2^31 or more, waiters passed over by more than about
  2^31 less the kept waiters' distance behind the value sort last in the
  refill and can wait for a later record or a flush, as the interface
  allows. This has no test.
- The stamps test covers the lowest target of a row whose stamps span more
  than 2^15, not an insert into a full head row with such stamps, where the
  same order picks the waiter that is displaced. The reference model orders
  stamps without the interface's limit, so a test with waiters outside it
  marks them unordered by hand, as the stamps test does.
- The fault 2 test sweeps the wait over eleven edges around the word read,
  and a timing change in the counter could move the window outside them.
- The tree's repair and global route count the port budgets from a register
  chosen on the wire estimate, so only the ECO stage's sessions read the
  constraints as sign-off does.
- Each boundary timing model serves one check: the SS and TT models setup,
  the FF model hold. A top that times hold at SS or TT, or setup at FF, must
  use the flat netlist and SPEF.
- The capture simulation compares the ring outputs of the netlist with the
  RTL, not `scan_out`, whose chain ends start unknown in that stimulus.

Five mutants of the sign-off draw survive on the restructured counter, two of
the 30 over all modules and three of the 20 in control logic. Four of them
change nothing at the ports by reasoning about the RTL. They are a release
port's OR of unselected slots (rtl/wqs_wakeup.sv:318), whose slot select is
one-hot, the clear guards of the release buffer's load and of the queue-state
marks (rtl/wqs_release.sv:106, rtl/wqs_qstate.sv:98), since no record or
header is taken during the clear, and a stale refill address on invalid
candidates (rtl/wqs_wakeup_refill.sv:424). The fifth (rtl/wqs_counter.sv:933) retries a
held record more often, which moves only the cycle of a credit, and the
specification leaves that free.

Two mutants of the counter do show at the ports and are caught. In the first,
a record dropped by error correction still takes its lane slot
(rtl/wqs_counter.sv:414). When a pending counter is fetched on the same lane,
the dropped record's counter loses its pending bit instead of the fetched
one, and the ecc run sees its waiters lost. In the second, counter 241 leaves
reset armed (rtl/wqs_counter.sv:613), so its first record starts a round with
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
outcome free (model/README.rst). Their message model takes the value before
the record as the base of every claim, where the counter unit takes the
lowest target for a claim by an ADD. The models order stamps pairwise in
serial arithmetic, where the wakeup unit orders them by their age from the
request's stamp. The two orders agree in the models, which register a wait
only while every live waiter lies within half the stamp range of it.

## Tools

The project needs the installed sign-off command `signoff`, which judges the
design: only its verdict SIGNOFF PASS is signed off. It also needs Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, and the Debian
package `rumur` for the protocol models.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, bench, coverage and mutants through `signoff`, the capture protocol and power-up checks on the RTL, then synthesis to global placement, the floorplan check and `signoff run --early` (about 11 minutes: 683 s on a clean clone of commit f9219bd with an empty HOME, beside run R43) |
| `make place` | synthesis, scan swap, floorplan, power grid, placement and scan stitching |
| `make units` | failing setup endpoints at SS on the placed database, by unit, with each unit's worst path |
| `make grt` | clock tree, one round of clock balancing on a full global route (`make balance`), and global routing, with the database saved for judging before detailed routing |
| `make final` | detailed routing (`ROUTE_THREADS`, 14), the ECO stage on the routed database (threshold swaps at SS, hold buffers with both corners loaded, the changed nets routed again, a further round at SS for slew, and a hold round under any mode whose hold at FF is below zero after the last edit), fill, netlist and GDS |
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
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the arming protocol |
| `constraints/` | SDC for the func, capture and shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `checks/`, `scripts/` | the project's own checks: scan, reset, power-up, capture protocol, clock tree, utilization, Vt share, hold buffers, IR drop, floorplan, and the placement report by unit |
| `signoff/` | sign-off configurations of the 850 MHz product and the 950 MHz grade, locked limits and the pending list |
| `eco/` | release 1.1's ECO `gate_enable` (script, RTL patches, design script and sign-off configurations), which runs at commit d397b3f and is outside main's build and CI |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and layout pictures |

Runs P5 to P8 and R26: the 950 MHz grade
========================================

The 950 MHz grade closes the block at a core period of 1.052 ns at SS,
124 ps less than the 850 MHz product. Runs P5 to P8 synthesize and place the
release's RTL, with the gate-enable term in ``rtl/wqs_clocks.sv``, on the
release's floorplan, and read timing at SS on the placement estimate with
scan flops, clock gates, 5% OCV and 35 ps of uncertainty, and ideal clocks.
``make units`` (``scripts/unit_slack.tcl``) counts the failing endpoints by
the unit of the endpoint's register and reports each unit's worst path. P5
and P8 were built in the checkout's build folder, P6 and P7 in scratch build
folders from the working tree of the time.

P5: the release's synthesis at 1.052 ns
---------------------------------------

P5 is ``make place`` with the synthesis of release 1.1, whose ``abc -D``
took the period. Placement ended at -60.3 ps and -9.93 ns over 395
endpoints, at 53.2% starting utilization::

  unit         endpoints   tns (ps)  wns (ps)  worst path
  ports               11     -201.4     -32.4  u_wakeup.e4_release[1]_reg/QN -> qs_free[7]_reg/D
  u_counter          366    -9185.6     -60.3  u_counter.u_lane1_sram.u_macro/rdata_out[5] -> u_counter.entry_flush[5]_reg/D
  u_qstate             8     -200.6     -32.9  u_wakeup.e4_release[1]_reg/QN -> u_qstate.gen_bank[0].u_queue.over_half_reg/D
  u_release            1      -14.5     -14.5  rel_ready -> u_release.stored_q[6]_reg/D
  u_wakeup             9     -326.0     -48.5  u_wakeup.u_refill.base_target_q[0]_reg/QN -> u_wakeup.u_refill.row_key_q[193]_reg/D
  failing endpoints: 395

The first row counts the top level's own registers (``qs_free``), which the
script has named ``top`` since. By start and end register, 323 of the 366
counter endpoints start at a lane macro's read data and end in the table
entries (``entry_latest`` 200, ``entry_cause`` 16, ``entry_flush``,
``entry_flight``, ``entry_valid``, ``entry_empty`` and ``entry_round_due``
about 8 each), and 61 run from ``entry_valid`` to ``sum_word`` (-34.4 ps).

The worst paths of each unit, with the cells on them:

=========================================== ======= ====== =============================================
Path                                        Slack   Cells  Cells after the launch
=========================================== ======= ====== =============================================
lane 1 macro to ``entry_flush[5]``          -60.3   28     240 ps macro read, the bypass mux, the add
                                                           and compare of ``word_value``, the claim
                                                           decision, the entry's next state
lane 1 macro to ``entry_latest[253]``       -48.0   30     as above, with an add of 16 carry cells
                                                           (OA211, OA21, AO32, AO21, MAJ) in series
``base_target_q[0]`` to ``row_key_q[193]``  -48.5   30     seven MAJ cells in series, then 19
                                                           alternating AO221, OA21 and AO21 cells
``e4_release[1]`` to ``qs_free[7]``         -32.4   33     two XNOR and MAJ ripple sections
=========================================== ======= ====== =============================================

Every unit's worst path holds a carry chain in series. The synthesis
mapped with abc's default script, whose ``&nf`` ignored the delay target on
this design: the counter's cells synthesized apart at -D 600 and at -D 750
gave the same netlist, and the whole design at -D 1000, 1500, 2500 and 5000
gave one netlist of the same area (14,874.6 um2). Without a bound it
recovers area on every path up to its slowest, and the adders and compares
come out as ripple chains.

P6 to P8: three syntheses
-------------------------

=================================================== ========= ========= ============ ================
Synthesis                                           WNS (ps)  TNS (ns)  Starting     Result
                                                                        utilization
=================================================== ========= ========= ============ ================
P5, ``&nf``, the release's script                   -60.3     -9.93     53.2%        the base
P6, the counter's cells mapped apart at -D 600      -104.4    -11.94    53.9%        3,610 more cells
P7, ``map -D 800``                                  +4.8      0.00      54.2%        over the outline
P7, ``map -D 850``                                  -23.7     -0.45     54.2%        over the outline
P7, ``map -D 900``                                  -11.7     -0.03     54.2%        over the outline
P7, ``map -D 800``, then ``dnsize``                 -52.5     -5.92     54.0%        sized on unbuffered loads
P7, ``map -D 850``, buffering and sizing in abc     -28.6     -2.03     54.9%        over the outline
P8, ``map -D 800``, buffering and sizing, the       -36.7     -1.83     54.1%        over the outline
buffers removed before placement
P8, as above after ``&fraig``, ``scorr`` and        -28.9     -0.90     54.0%        over by under 0.05
``dc2``, ``-D 800``
P8, as above with a gain of 200                     -46.2     -8.67     54.0%        passes
P8, as above at ``-D 850``, gain 250 (to R26)       -24.8     -1.13     54.0%        passes
=================================================== ========= ========= ============ ================

``map`` takes the target as the required time of every output, with delays
that do not depend on load, so its target binds where ``&nf``'s did not. It
costs area. Its netlists are about 290 um2 larger than ``&nf``'s at any
target from 800 to 900 ps, mostly inverters (6,757 ``INVx1`` for 2,834),
and the outline leaves no more than 54.0% at the start (``scripts/
check_floorplan.py``, 53% within one point). Buffering and sizing in abc on
the real loads, with the buffers removed again before placement
(``flow/scan.tcl``), take about 60 um2 off. The target of 850 ps leaves
the 1,052 ps period's room for uncertainty (35 ps), clock to output and
setup of the scan flops (about 90 ps), 5% OCV and wire, and at 850 ps the
netlist is 17 um2 smaller than at 800 ps. Placement of the same netlist
moved by up to 20 ps between these builds with the sizing, so the table
ranks the syntheses coarsely.

P8: the synthesis taken to global route
---------------------------------------

P8 is ``make place`` at commit abd0e5c. Placement ends at -24.8 ps and
-1.13 ns over 127 endpoints, with 55,647 cells and 4.4% SLVT::

  unit         endpoints   tns (ps)  wns (ps)  worst path
  top                  7      -48.6     -11.4  u_counter.u_lane1_sram.u_macro/rdata_out[9] -> _92263_/D
  u_counter          115    -1038.9     -24.8  u_counter.u_lane1_sram.u_macro/rdata_out[21] -> u_counter.entry_cause[9]_reg/D
  u_qstate             3      -24.7     -12.1  u_wakeup.e4_stamp_order[0][2]_reg/QN -> u_qstate.gen_bank[2].u_queue.head_valid_reg/D
  u_wakeup             2      -16.6     -10.1  u_wakeup.u_refill.base_target_q[0]_reg/QN -> u_wakeup.u_refill.row_key_q[145]_reg/D
  failing endpoints: 127

This is within the gate to the clock tree (-53 ps). The counter's record
stage on the path that release 1.0 met by threshold swaps, from
``record_lane_reg`` to ``entry_latest``, now passes at placement: five
buffers of the lane select's fanout, four cells of the entry select, and
eight carry cells (OR2, OAI21, AO21, AO221, AND3, OA211, OA21, NOR2) ahead of
the sum's XOR2. The structure is not held everywhere, since ``map`` recovers
area up to its required time: the refill path from ``base_target_q`` to
``row_key_q`` still has six MAJ cells in series and passes ``map``'s 850 ps,
but misses by 10.1 ps after placement. A prefix adder held in the netlist
was not built (see the README's open items).

The counter's worst paths still start at a lane macro. Their 240 ps read
(the typical-only view with its 10% derate, an estimate) is outside
synthesis's view, so ``map`` gives the logic behind it the same 850 ps as
any other, where it has about 600.

R26: the clock tree and global route
------------------------------------

R26 continued P8's build folder through the tree, one round of balancing and
global route (``make grt`` at commit abd0e5c). After the tree and its repair
setup read -43.5 ps and -3.30 ns on the placement estimate. Global route
then read::

  worst slack max -366.17
  tns max -227896.11
  worst slack min -41.58

The group trees had come apart on the global routes. The balancing round
read the registers at 233.5 to 453.9 ps at SS, where the tree's own report
on the placement estimate gave 163.6 to 301.8 ps, and the latest registers
(``u_wakeup.refill_head_wdata`` and ``u_wakeup.u_refill.row_slot``) sat
180 ps behind the group 2 gate, on the far end of its net to the mid buffer
``clkbuf_mid_g2_0``::

  10   86.8  100.3   76.3 1207.7 ^ u_clocks.u_group_gate_2.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
   4   20.0   47.6  179.8 1387.6 ^ clkbuf_mid_g2_0/Y (BUFx12_ASAP7_75t_SL)

Release 1.1's tree on the same floorplan spread over 224.5 to 332.5 ps at
this point (run R15). The hold repair at FF, in its own session, then put
3,137 buffers into the database, eight of them in series on the refill's
path from ``first_avail_q`` to the pool macros' write data, and left -41.6 ps
at a head macro's input. That path is the worst for setup at -366.2 ps.
The tree's own spread on these global routes was not found in the time of
the release, and R26 was stopped there. Release 2.0 goes back to release
1.1's synthesis and closes the 850 MHz product (runs/route-27.rst).

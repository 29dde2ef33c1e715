Top clock routing of release 1.4 (run 70)
=========================================

On the partition of release 1.4 (layout run 69) the top's global route overflowed on 601 gcell edges in the middle
of the north strip, and repair at global route found 488 hold endpoints and added 902 hold buffers. The top's
placement was not the cause: routed globally without its clock nets, the placed top overflows on 10 edges before the
tree and on 10 after it, against 23 and 11 for the top of run 68 on the previous partition. The cause was the clock
tree's routing, and the top's flow now gives its clock nets other layers and a narrower spacing rule. The RTL, the
constraints and the partition are unchanged.

Cause
-----

Global routes of the same clock tree stage database, varied one at a time:

.. list-table::
   :header-rows: 1

   * - Global route of the clock tree stage
     - Overflow (gcell edges)
   * - as the flow runs it
     - 601
   * - clock nets left out
     - 10
   * - clock nets without their spacing rule
     - 43
   * - without timing weights
     - 156
   * - with the views of run 67 in place of those of run 69
     - 600

The tree builder gives a double-spacing rule to every clock net above the leaves where blocks with clock tree paths
in their views cover the core, and the partitions cover 85% of it. Those nets take two to three tracks each in a
strip whose signals all run east and west. The tree built on the new views put its trunks through the crowded
middle rows, so the same rule that cost about 20 edges on the top of run 68 cost 560 here.

On those routes the global route's estimate put the top's registers 0.27 to 0.51 ns later (fast corner) than the
placement estimate, while the partitions' clock pins moved by 0.01 to 0.17 ns. The extraction after routing agreed
with the placement estimate (1.318 against 1.323 ns on average). In a trial without the spacing rule the trunks
still ran partly on Metal1, Metal2 and Metal3 in the global route, and on Metal4 and Metal5 after the detailed
route::

   clknet_0_clk_core      global route  Metal1 216.0  Metal2 64.8  Metal3 468.0  Metal4 309.6  Metal5 943.2 um
                          final         Metal2 1.1    Metal3 2.7   Metal4 272.7  Metal5 1525.7 um
   clknet_7_0_0_clk_core  global route  Metal2 14.4   Metal3 864.0  Metal4 36.0  Metal5 583.2 um
                          final         Metal2 1.0    Metal3 1.1   Metal4 352.9  Metal5 1389.5 um

Repair at global route therefore saw the top's registers well after the partition registers and after each other,
and buffered the partition outputs into part_port, the tracking inputs and the scan links between units::

   96 u_port#/rpt_stage_data[]/D      worst -0.22 ns
   57 u_trk_intake/update[]/D         worst -0.07 ns
   54 u_scu/.../frequency[]/SCD       worst +0.02 ns
   34 u_port#/rdata_q[]/D             worst -0.10 ns

After routing these buffers were not needed. In the same trial the capture clock of u_port1/rpt_stage_data[5] read
1.372 ns on the placement estimate, 1.492 ns on the global route and 1.400 ns extracted, and the path met hold by
0.409 ns with its hold buffer and would have met it by 0.17 ns without.

Fix
---

The top's settings (clock tree) give the double spacing to the clock root alone (``cts_spacing_rule root_only``), and
clock nets that reach no register route on Metal3 to Metal5 (``clock_layers``, set with the signal layers in the
clock tree, global route and detailed route stages). The partition gives neither and builds as before, byte for
byte.

Each step was tried on the placement of the first run and then built with ``make LAYOUT_THREADS=4 layout-partition
layout-top``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Root spacing only
     - And clock layers (run 70)
   * - global-route overflow (gcell edges)
     - 601
     - 51
     - 6
   * - worst hold before repair at global route (ns)
     - -0.215
     - +0.002
     - +0.003
   * - hold endpoints and buffers of that repair
     - 488, 902
     - 254, 454
     - 262, 463
   * - hold cells in the final layout
     - 1,317
     -
     - 696
   * - setup and hold after the ECO stage (ns)
     - 0.125, 0.104
     - 0.224, 0.103
     - 0.399, 0.104
   * - top registers, slow (ns)
     - 2.951 to 3.116 (0.165)
     -
     - 2.806 to 3.000 (0.195)
   * - top registers, fast (ns)
     - 1.261 to 1.395 (0.135)
     -
     - 1.198 to 1.288 (0.090)
   * - flat setup, func, monoff, shift (ns)
     - 0.125, 0.125, 0.744
     -
     - 0.126, 0.395, 0.879
   * - flat hold, func, monoff, shift (ns)
     - 0.065, 0.104, 0.095
     -
     - 0.065, 0.103, 0.042
   * - router violations
     - 0
     - 0
     - 0

Other choices were tried on the same placement. With every level spaced, Metal3 to Metal5 gave 46 edges and 730 hold
endpoints, and Metal4 to Metal5 gave 53. Metal4 to Metal5 with the root spaced gave 14 edges and 0.354 ns of setup,
but the top's registers spread over 0.284 ns at the slow corner: from the placement estimate to the extraction the
units in the middle moved 0.40 ns later and the port blocks at the ends 0.26 ns. Metal2 to Metal5 built the same tree as before and overflowed on 48 edges. With no spacing rule at all
Metal3 to Metal5 gave 9 edges and 0.214 ns of setup.

The ECO stage of run 70 ran once more on sign-off's parasitics of the first build
(``ECO_PARASITICS_jamuna_vsm``), since sign-off read the scan link from u_smp_cdc/strobe_toggle to
u_scu/residual_q[2] at 0.098 ns of hold. Sign-off's slack, clocks and electrical items (``signoff run
signoff/jamuna_vsm.toml --only slack,clocks,electrical -j 4``) then pass::

   PASS  electrical   28 of 28 items passed, 91 s
   PASS  slack        63 of 63 items passed, 91 s
   PASS  clocks       33 of 33 items passed, 202 s
   figures: period_ns=6.451 setup_slack_ns=0.44784 hold_slack_ns=0.10134

Clock skew is 0.184 ns and port skew 0.083 ns there. ``make check-clock-tree`` passes at both levels, the top's
register skew 0.195 ns (slow) and 0.090 ns (fast) against its bound of 0.25 ns.

Not met or not checked
----------------------

* Six gcell edges stay one track over capacity, between x = 1,375 and 1,990 um and on one edge at 461 um. Without the
  clock nets one is left. They carry the read and report buses of u_port0 and u_port1 to u_reg_decode and u_alarm,
  the clk_adc tree, which runs from the west pins to u_smp_cdc at x = 2,450 to 2,690 um, and the root of u_res_pipe's
  tree, whose registers span 1,500 um. A placement region for u_smp_cdc by the west pins was not tried.
* Flat setup in func is 0.126 ns on u_part2's u_power_calc/u_square (magnitude_b[15] to partial[99]), the
  partition's own figure after its ECO stage, which repairs to its 0.05 ns margin. Flat hold in func is 0.065 ns on
  u_part1's u_capture/wr_nibble[2] into u_epoch1's A_BM[59], as before.
* Flat hold in shift fell from 0.095 to 0.042 ns on scan_out[20] from u_trk_intake/shadow_g1[65]. The top's registers
  now come 0.035 ns before the partitions' mean at the fast corner after extraction (0.026 ns after it before), and
  flat timing counts the port from a partition register. The top's own repair never sees this path: in func, the only
  mode it repairs, test_mode closes the gates on scan_out[3:0] and scan_out[22:20], so the flow's hold allowance on
  these ports has no path to act on. Sign-off's shift hold at the top is 0.101 ns.
* Repair at global route still adds 463 hold buffers, for endpoints between 0 and 0.1 ns that the global route's
  estimate moves by up to 0.14 ns, mostly scan links into u_res_pipe and u_scu.
* The whole sign-off, the partition's sign-off, the top's views and the hand-off were not run on run 70, and the
  pending row of the top's overflow was not changed.

Run 70 of release 1.4
---------------------

The figures above come from the build in which the clock routing was found, on the partition of that time and
with the ECO stage on sign-off's parasitics. Layout run 70 of the runs table is the same flow built again from the
release's sources: the RTL with the flat-timing and pwr_ctrl changes, the views of partition run 69, and the ECO
stage on the flow's own extraction. It overflows on 15 gcell edges, each one track over, with setup +0.217 ns and
hold +0.100 ns after the ECO stage, and flat timing reads setup +0.213 ns (func) and hold +0.058 ns (shift, on
scan_out[20]). Its whole sign-off is in the run record of the sign-off of release 1.4.

Flat timing across the hierarchy
================================

The top reads each partition through its Liberty view, so its own timing leaves out every path inside a
partition and takes the boundary from the view. The flat timing check times the whole block in one session
instead: the top's netlist with the partition's netlist linked into u_part0 to u_part3, each level's parasitics
read onto its own nets (the partition's once for each instance, with ``read_spef -path``), and the top's
constraints of each mode. It reports the worst setup and hold slack of each mode (func, monoff, shift) at the
slow (slow_1p08V_125C) and fast (fast_1p32V_m40C, SRAMs fast_1p32V_m55C) corners, the worst path, and the worst
path across the boundary each way, from a top register to a partition register (into) and back (out).

The driver ``scripts/flat_timing/run`` takes the two levels with ``--top`` and ``--partition``, a Verilog netlist
or a database, from which the router writes the netlist. A routed level's extracted parasitics are given with
``--top-spef`` or ``--partition-spef``, where ``{corner}`` in the name stands for one file a corner. A level
without them gets an estimate from its placement. The clocks are propagated only when both levels have their
SPEF, and ideal otherwise. The timing itself runs in the router, three threads, one session for each mode, about
5 s each.

The check fails if a netlist, DEF or SPEF is missing, if any session stops, if reading, linking or the constraints
give a warning or an error, if more drivers with loads lack parasitics in the flat design than in the levels'
estimates (none where a level has its SPEF), if a corner times no path, or if any worst slack is negative (judged
from the final databases of runs 31 and 32 on; the earlier runs below only reported slack). With propagated clocks
the constraints are read with the trees counted as built, so that the port budgets count from the mean clock
arrival at the port registers, as in the layout flow.

Placement estimate
------------------

The router's own estimate (``estimate_parasitics -placement``) leaves 1,645 of the partition's nets and 1,535 of
the top's with no wire at all. Among them are long nets, such as the partition's net10, whose driver and loads lie
up to 290 um apart: it gets 0 pF of wire in the router, and 0.06 pF in OpenROAD from the DEF of the same
database. The placement estimate is therefore made in OpenROAD from each level's DEF and written as a SPEF,
which leaves 13 drivers of the top without wires (clock and test ports) and none in the partition. The netlists
still come from the router's databases, whose net names the SPEF files share.

Results
-------

Placed databases of both levels in ``build/`` at the time of this run, estimated parasitics, ideal clocks, 5%
derates and the specified uncertainties. The partitions' clock trees are not built yet, so hold is as placed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Into partitions, setup / hold (ns)
     - Out of partitions, setup / hold (ns)
   * - func
     - slow
     - 0.024
     - -0.588
     - 1.019 / 0.634
     - 1.804 / 0.725
   * - func
     - fast
     - 1.965
     - -0.241
     - 4.061 / 0.233
     - 4.225 / 0.267
   * - monoff
     - slow
     - 0.916
     - 0.195
     - no path
     - no path
   * - monoff
     - fast
     - 2.204
     - 0.049
     - no path
     - no path
   * - shift
     - slow
     - 1.181
     - -0.588
     - 35.717 / 0.634
     - 35.385 / 0.726
   * - shift
     - fast
     - 3.822
     - -0.240
     - 38.016 / 0.233
     - 37.783 / 0.267

The worst setup path at the slow corner in func runs inside partition 0, from u_epoch1's read data to its pin
register (0.024 ns). The worst hold paths of func and shift end on u_map1's bit mask in partition 0 (-0.588 ns
slow, -0.241 ns fast), as in the partition alone before hold repair. The worst path into the partitions in func
runs from pwr_ctrl's clamp_open through the scan input gate of part_port to a partition's scan data pin, and the
worst path out from the partition's idle register to part_port's first stage. In monoff the clamps and the
partition clock gates are held shut, so no path crosses the boundary.

::

   $ scripts/flat_timing/run
   flat: top parasitics estimated from build/jamuna_vsm/place/jamuna_vsm.def, 13 drivers without wires
   flat: partition parasitics estimated from build/vsm_partition/place/vsm_partition.def, 0 drivers without wires
   flat: func, 4 nets with no driver: first u_part0/net_scan_out_0_.
   TIMING func slow setup worst 0.024 total 0.000
   WORST func slow setup 0.024 u_part0/u_epoch1/u_macro/A_DOUT[24] u_part0/epoch_data[88]$_DFF_P_/D
   BOUNDARY func slow setup into 1.019 u_pwr_ctrl/clamp_open$_DFFE_PN0P_/Q u_part2/u_code/tap_b[1]$_DFFE_PP_/SCD
   TIMING func slow hold worst -0.588 total -333.507
   WORST func slow hold -0.588 u_part0/u_power/bm[0]$_DFFE_PP_/Q u_part0/u_map1/u_macro/A_BM[0]
   FLAT PASS: both levels read flat, 3 modes at 2 corners timed with ideal clocks, estimated parasitics

Routed partition
----------------

Once the partition was routed and its constant low-byte flops of res_freq removed, the check was run on its
final database with the extracted SPEF of each corner, and on the top's placed database with the estimate.
The clocks stay ideal, because the top has no tree yet.

::

   $ scripts/flat_timing/run --partition build/vsm_partition/final.odb \
       --partition-spef 'build/vsm_partition/eco/vsm_partition_{corner}.spef' --work build/checks/flat_timing/final
   FLAT PASS: both levels read flat, 3 modes at 2 corners timed with ideal clocks

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Into partitions, setup / hold (ns)
     - Out of partitions, setup / hold (ns)
   * - func
     - slow
     - 0.207
     - 0.196
     - 1.608 / 1.030
     - 2.118 / 0.968
   * - func
     - fast
     - 2.092
     - 0.049
     - 4.276 / 0.397
     - 4.438 / 0.355
   * - monoff
     - slow
     - 1.103
     - 0.196
     - no path
     - no path
   * - monoff
     - fast
     - 2.294
     - 0.049
     - no path
     - no path
   * - shift
     - slow
     - 1.446
     - 0.196
     - 35.420 / 1.030
     - 35.667 / 0.968
   * - shift
     - fast
     - 3.903
     - 0.049
     - 37.965 / 0.397
     - 37.987 / 0.355

The worst setup path now runs inside partition 0's power_calc squarer (0.207 ns), and the worst hold paths are
the top's trk_data inputs (0.196 ns slow, 0.049 ns fast). The reader gives no warning but one: 3,036 of the
partition's nets carry the name of a cell (LPN-0158, such as u_part0/tie_1_0), which the check lets pass.

Final databases
---------------

Both levels' final databases, with the extracted SPEF of each corner and propagated clocks::

   $ scripts/flat_timing/run --top build/jamuna_vsm/final.odb --partition build/vsm_partition/final.odb \
       --top-spef 'build/jamuna_vsm/eco/jamuna_vsm_{corner}.spef' \
       --partition-spef 'build/vsm_partition/eco/vsm_partition_{corner}.spef' --work build/checks/flat_timing/final_both
   WORST func slow setup 0.210 u_part3/u_rst_sync/held$_DFF_PN0_/Q u_part3/u_mbist/u_group_a/fail[0]$_DFFE_PN0P_/RESET_B
   BOUNDARY func slow setup into 0.289 u_pwr_ctrl/clamp_open$_DFFE_PN0P_/Q u_part0/u_ctrl/addr_q[2]$_DFFE_PP_/D
   WORST shift fast hold 0.123 u_part2/g_tap[0].u_tap/acc_q[16]$_DFFE_PP_/Q scan_out[15]
   FLAT PASS: both levels read flat, 3 modes at 2 corners timed with propagated clocks

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Into partitions, setup / hold (ns)
     - Out of partitions, setup / hold (ns)
   * - func
     - slow
     - 0.210
     - 0.293
     - 0.289 / 1.104
     - 0.925 / 0.980
   * - func
     - fast
     - 1.989
     - 0.134
     - 4.152 / 0.421
     - 4.254 / 0.361
   * - monoff
     - slow
     - 0.427
     - 0.293
     - no path
     - no path
   * - monoff
     - fast
     - 1.989
     - 0.134
     - no path
     - no path
   * - shift
     - slow
     - 1.485
     - 0.293
     - 34.566 / 1.104
     - 34.474 / 0.980
   * - shift
     - fast
     - 4.255
     - 0.123
     - 37.895 / 0.421
     - 37.803 / 0.361

Every mode meets setup and hold at both corners, with no negative slack anywhere. The closest path across the
boundary runs from pwr_ctrl's clamp_open through part_port's input gating into partition 0's register address
stage, 0.289 ns at the slow corner. The worst setup path of the block is the release of partition 3's reset into
a memory test register (0.210 ns), and the worst hold path a partition scan_out in shift mode (0.123 ns).

The first run on the final databases failed twice over, and both were faults of the check. It read the
constraints before the trees counted as built, so the port budgets counted from an ideal clock while the clocks
propagated (rpt_valid -0.731 ns setup, rpt_ready -2.038 ns hold at the slow corner). It also counted 12 drivers
without parasitics: the clamps of rpt_data[31:29] in each part_port, whose outputs have no load and so no wire.
The check now sets the tree as built before it reads the constraints, and counts only drivers with loads.

On a later placement of the partition, chains 0 and 2 end on the pin registers of reg_rdata[8] and rpt_data[1],
so that each of those nets carries two ports. In the flat design the top's nets from both ports become one net,
and the reader sums their two SPEF entries with a warning (STA-3280, 16 in each mode). The sum is the load that
the register drives, so the check reports these and lets them pass.

Monoff reference pin
--------------------

On the final databases of layout runs 31 and 32 the first flat run gave monoff a setup slack of -0.575 ns on
rpt_valid and a hold slack of -1.990 ns from rpt_ready at the slow corner, while func and shift met timing with the
same paths. The monoff constraints read the func constraints first, whose port budgets take as reference the
clk_core register nearest the mean clock arrival, and only then shut the partition clock gates. In the flat session
the partitions' registers are clk_core registers too, and this time the reference was one of them, so in monoff it
had no clock arrival and the budgets counted from an ideal clock. This is a fault of the check: the top's own
timing sees no partition register. The check now shuts the partition clock gates ahead of the monoff constraints,
so that the reference is a top register.

.. list-table::
   :header-rows: 1

   * - Monoff, slow corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - before
     - -0.575 (rpt_valid)
     - -1.990 (rpt_ready)
   * - after
     - 0.258
     - 0.391

Results on the final databases of runs 31 and 32, propagated clocks, each level's extracted SPEF::

   $ scripts/flat_timing/run --top build/jamuna_vsm/final.odb --partition build/vsm_partition/final.odb \
       --top-spef 'build/jamuna_vsm/eco/jamuna_vsm_{corner}.spef' \
       --partition-spef 'build/vsm_partition/eco/vsm_partition_{corner}.spef' --work build/checks/flat_timing/final2
   FLAT PASS: both levels read flat, 3 modes at 2 corners timed with propagated clocks

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow
     - 0.258
     - 0.268
   * - func
     - fast
     - 2.136
     - 0.117
   * - monoff
     - slow
     - 0.258
     - 0.391
   * - monoff
     - fast
     - 2.081
     - 0.137
   * - shift
     - slow
     - 1.257
     - 0.268
   * - shift
     - fast
     - 4.124
     - 0.117

Until then the check reported slack without judging it, so that first run also printed FLAT PASS. It now fails on
any negative worst slack. A copy of the partition's slow SPEF with every resistance 1,000 times larger shows it::

   $ scripts/flat_timing/run --top build/jamuna_vsm/final.odb --partition build/vsm_partition/final.odb \
       --top-spef 'build/jamuna_vsm/eco/jamuna_vsm_{corner}.spef' \
       --partition-spef 'build/checks/flat_timing/broken_slack/vsm_partition_{corner}.spef' \
       --work build/checks/flat_timing/broken_slack/run
   FLAT FAIL: negative slack: func slow setup -382.762; func slow hold -90.723;
   FLAT FAIL: negative slack: shift slow setup -349.213; shift slow hold -90.724;

It exits 1. Monoff shows no path through the partitions, so that copy leaves it unchanged.

Final layouts of runs 31 and 33
-------------------------------

After the pwr_ctrl change the top was laid out again (run 33). The same command on both final databases::

   FLAT PASS: both levels read flat, 3 modes at 2 corners timed with propagated clocks

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Into partitions, setup / hold (ns)
     - Out of partitions, setup / hold (ns)
   * - func
     - slow
     - 0.276
     - 0.166
     - 0.726 / 1.096
     - 0.857 / 0.929
   * - func
     - fast
     - 2.188
     - 0.051
     - 4.131 / 0.411
     - 4.369 / 0.338
   * - monoff
     - slow
     - 0.485
     - 0.382
     - no path
     - no path
   * - monoff
     - fast
     - 2.059
     - 0.132
     - no path
     - no path
   * - shift
     - slow
     - 0.764
     - 0.166
     - 34.962 / 1.096
     - 34.406 / 0.929
   * - shift
     - fast
     - 4.011
     - 0.051
     - 38.002 / 0.411
     - 37.918 / 0.338

The worst setup path runs inside partition 1's squarer (0.276 ns), and the worst hold path from scan_in[1] into
the scan data pin of smp_cdc's overflow synchronizer (0.051 ns at the fast corner), which the top's own sign-off
times too.

Final layouts of runs 34 and 35
-------------------------------

Run 34 is the partition of run 31 with one row cut for the well spacing beside u_map0, and run 35 the top on its
views. The same command on both final databases::

   $ scripts/flat_timing/run --top build/jamuna_vsm/final.odb --partition build/vsm_partition/final.odb \
       --top-spef 'build/jamuna_vsm/eco/jamuna_vsm_{corner}.spef' \
       --partition-spef 'build/vsm_partition/eco/vsm_partition_{corner}.spef' --work build/checks/flat_timing/final
   FLAT PASS: both levels read flat, 3 modes at 2 corners timed with propagated clocks

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Into partitions, setup / hold (ns)
     - Out of partitions, setup / hold (ns)
   * - func
     - slow
     - 0.087
     - 0.229
     - 0.849 / 1.218
     - 1.702 / 0.797
   * - func
     - fast
     - 2.229
     - 0.044
     - 4.236 / 0.452
     - 4.659 / 0.299
   * - monoff
     - slow
     - 0.390
     - 0.369
     - no path
     - no path
   * - monoff
     - fast
     - 2.122
     - 0.138
     - no path
     - no path
   * - shift
     - slow
     - 0.726
     - 0.229
     - 34.640 / 1.218
     - 35.251 / 0.798
   * - shift
     - fast
     - 4.054
     - 0.044
     - 37.938 / 0.452
     - 38.208 / 0.299

The worst setup path is now the recovery of a memory test address register in partition 1 from its reset
synchronizer (u_part1/u_rst_sync/held to u_part1/u_mbist/u_group_a/bist_addr[5], 0.087 ns), and the worst hold
path runs from the port trk_data[34] to u_trk_intake/update[34] (0.044 ns at the fast corner), which the top's own
sign-off times too.

RTL of release 1.4
------------------

On layout runs 64 and 65 the check passed with 0.066 ns of setup in func and monoff, on u_scu's slot_channel to
pick_epoch (design review, row RV-3). slot_channel selected one of eight channels' registers through a 3-bit decode
that fanned out to every channel, and the data path took 5.7 ns in weak cells and long wires. Each path below was
fixed where it starts in the RTL, then both levels were laid out again (``make LAYOUT_THREADS=4 layout-partition
layout-top``) and the check was run on the final databases as ``make check-flat`` runs it. No fix adds a cycle to any
result, so the specification and the reference model are unchanged, and the workload run still takes 196,655 cycles
for 192 passes (1,024.2 a pass).

.. list-table::
   :header-rows: 1

   * - Worst setup path at the slow corner (ns)
     - Fix in the RTL
   * - u_scu slot_channel to pick_epoch, 0.066 (runs 64 and 65)
     - slot_select, a one-hot copy of slot_channel decoded ahead of its register, selects the slot's channel by
       AND-OR and steps it
   * - u_smp_cdc gap to a channel's phase_carry in u_scu, 0.070: the stall terms of advance reached the step enables
       of all eight channels through one buffer tree
     - each channel steps from a register of its own, one cycle after its slot; its next slot comes nine advances
       later at the earliest
   * - a part_port's buffer_valid to u_alarm held_word, 0.111 to 0.12: the round robin encoded the partition number
       before the word's mux
     - one-hot grant, with the candidates' places from the registered last grant, and an AND-OR of the four words
   * - u_res_pipe channel_match to match_frequency, 0.13: a priority chain over eight channels ahead of the mux
     - the lowest matching channel is marked one-hot in the table's first step
   * - u_ctrl power_shift to u_power_calc power in each partition, 0.083: the arming copy of SHIFT reached every
       stage of the shifter through a 3 ns buffer tree; magnitude_b to the squarer's partial[99], 0.103
     - SHIFT taken again beside the shifter with each energy; the squarer's operands from two registers of the
       same value

.. list-table::
   :header-rows: 1

   * - Layouts (slack in ns)
     - func setup
     - monoff setup
     - shift setup
     - hold, fast corner
   * - runs 64 and 65
     - 0.066
     - 0.066
     - 0.497
     - 0.100
   * - map read-data gates
     - 0.103
     - 0.097
     - 0.548
     - 0.104
   * - and power_calc's hold removed
     - 0.070
     - 0.070
     - 0.533
     - 0.106
   * - with slot_select
     - 0.083
     - 0.075
     - 0.602
     - 0.106
   * - with every fix above
     - 0.149
     - 0.014
     - 1.088
     - 0.097

On the last layouts the partition's own setup slack is 0.200 ns (0.248 in run 64) and the top's 0.063 ns, and
the check reports::

   WORST func slow setup 0.149 u_pwr_ctrl/clamp_open$_DFFE_PN0P_/Q u_port0/rdata_q[31]$_DFFE_PP_/D
   WORST monoff slow setup 0.015 rpt_ready u_alarm/rpt_data[27]$_DFFE_PN0P_/D
   WORST monoff fast hold 0.097 u_alarm/rpt_data[28]$_DFFE_PN0P_/Q rpt_data[28]
   WORST shift slow setup 1.088 u_smp_cdc/memory[7][8]$_DFFE_PP_/Q u_scu/g_channel[5].u_channel/g2[1]$_DFFE_PP_/D
   FLAT PASS: both levels read flat, 3 modes at 2 corners timed with propagated clocks

Every path under 0.15 ns of setup that is left starts at a port or at the clamp control, and none has an RTL
cause:

* rpt_ready to u_alarm's rpt_data (monoff 0.015 ns, and the top's own worst path): the port's logic is one gate
  and the load enable of the 33 output registers, which a registered output with a ready handshake needs. Of the
  3.25 ns that the input budget of 3.2 ns leaves in the period, hold delay cells on the input take 0.54 ns, and the
  alarm's clock arrives 0.40 ns before that of the port register from which the budget counts. The same path read
  0.015 to 0.19 ns in the seven layouts of the top made while these fixes were tried, and 0.19 ns on one whose RTL
  differed from the last only by the res_pipe change.
* trk_data to u_trk_intake's update (monoff 0.09 ns): a port straight into its register, with no logic between.
  A delay cell drives the long wire (1.55 ns), a hold buffer follows, and the capture clock arrives 0.33 ns before
  the reference.
* pwr_ctrl's clamp_open to a part_port's rdata_q (func 0.149 ns): the clamp control fans out to every isolation
  cell of the four ports, which the UPF and the monoff constraints name, and the clamped acknowledge loads the
  32 read-data registers. Cells of the hold repair take 1.37 ns of the path.

The first two are set by the clock tree against the port budgets, and all three by the hold repair, which the flow
owns. The monoff slack of the last layouts is lower than that of runs 64 and 65, from the rpt_ready path alone.

Undriven net in the partition
-----------------------------

Each partition has one net that nothing drives, net_scan_out_0_ in the netlist and scan_out[0] in the
database, which feeds the D pins of sample_freq[7:0]. Synthesis ties those bits low with the tie cell that also
holds scan_out at 0. Once the synthesis buffers are gone, the floorplan database has one net named scan_out[0]
with the four scan_out ports, the tie cell and the eight D pins. The scan stage gives each port to its chain's
last flop and deletes the port's driver, which is that tie cell, so the eight D pins are left floating. The flat
session reports the four copies (STA-9702). The partition's RTL no longer has these flops. The functional
effect shows in the workload simulation of the idle power check.

Failure on bad input
--------------------

A copy of the partition's SPEF cut off after 6 MB stops every mode::

   $ scripts/flat_timing/run --top build/checks/flat_timing/netlists/jamuna_vsm.v \
       --partition build/checks/flat_timing/netlists/vsm_partition.v \
       --top-spef build/checks/flat_timing/jamuna_vsm.spef --partition-spef build/checks/flat_timing/broken/vsm_partition.spef \
       --work build/checks/flat_timing/broken/run
   [ERROR STA-1670] build/checks/flat_timing/broken/vsm_partition.spef line 158425, syntax error at the end of the file.
   FLAT FAIL: func timing stopped, see build/checks/flat_timing/broken/run/func.log
   FLAT FAIL: monoff timing stopped, see build/checks/flat_timing/broken/run/monoff.log
   FLAT FAIL: shift timing stopped, see build/checks/flat_timing/broken/run/shift.log

The top's SPEF given as the partition's fails the same way (STA-1644), and a missing input stops the driver
before any session. All exit 1::

   $ scripts/flat_timing/run --partition build/vsm_partition/final.v
   NETLIST FAIL: build/vsm_partition/final.v is missing
   FLAT FAIL: no partition netlist

Not checked
-----------

The runs at placement use estimated parasitics and ideal clocks, and hold is not repaired there. The typical
corner and crosstalk are not timed, and the partitions' own constraints (their port budgets) do not apply in
the flat session, which times the boundary as it is.

Clock gating of release 1.3 (layout runs 56 to 65)
==================================================

Release 1.3 draws less power in the sustained sweep by stopping the clocks of units and register banks that have
no work, below the root gates that stay the idle gating (specification, Clock gating). The power analysis of release
1.2 found that the sweep window is spent entirely in REPLAY, so capture, search, report and BIST, the power
calculation between snapshots, three of the four epoch read-data banks, the tap snapshots and part_ctrl's
configuration clocked without work in every partition, and that each part_port clocked its report stages, report
buffer and access fields through the whole sweep (run record: Power analysis of release 1.2). The RTL change adds
25 gates to each partition and 17 to the top. Function, throughput and every unit's size are unchanged, TAPS stays
8, and a pass still takes 1,024 cycles.

The release's layouts are runs 64 (partition) and 65 (top). Both were built from a clean checkout by ``make -k -j3
signoff RECORD=1 SIGNOFF_CORES=8``, which also ran the whole sign-off of each level (signoff 1.6d) and every own
check. The same command on the commit before the partition's clock tree change rebuilt runs 60 and 63 on a new
machine and gave the figures of the earlier runs to the last digit (partition 40.988 mW, setup 0.169 ns), so runs
repeat across machines at eight threads.

Power
-----

Sign-off's power check on layout runs 64 (partition) and 65 (top), against layout runs 53 and 55 of release 1.2,
both at the typical corner over the sweep window of the workload run. Each partition counts at its own run's figure
in the block. The groups are sign-off's own (report.json): sequential is every register, the spare flops included,
clock is every cell that drives a clock net, the gates included, and SRAM is the six macros.

.. list-table::
   :header-rows: 1

   * - Level and group
     - 1.2 (mW)
     - 1.3 (mW)
     - Change
   * - partition: sequential
     - 31.817
     - 21.568
     - -32.2%
   * - partition: clock
     - 12.229
     - 8.834
     - -27.8%
   * - partition: combinational
     - 8.356
     - 8.305
     - -0.6%
   * - partition: SRAM
     - 2.295
     - 2.003
     - -12.7%
   * - partition
     - 54.697
     - 40.710
     - -25.6%
   * - top's own cells: sequential
     - 25.282
     - 14.264
     - -43.6%
   * - top's own cells: clock
     - 13.514
     - 9.693
     - -28.3%
   * - top's own cells: combinational
     - 0.867
     - 0.913
     - +5.3%
   * - top's own cells
     - 39.663
     - 24.870
     - -37.3%
   * - four partitions
     - 218.788
     - 162.840
     - -25.6%
   * - block
     - 258.451
     - 187.710
     - -27.4%

By unit in the partition (``scripts/power_breakdown.py`` on both sign-off folders, its units summed as listed).
The 1.2 column was measured again on this machine by sign-off's power check alone on layout run 53, rebuilt from
commit f94df4d, and gives 54.697 mW as in release 1.2. The clock row is the tree's buffers with the partition's own
gates, the SRAM row each SRAM with its wrapper's cells, and the last row the partition's own registers (pin
registers and read-data banks), the flow's buffers, the spare cells and the fill.

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.2 (run 53)
     - 1.3 (run 64)
   * - clock tree buffers and the partition's own gates
     - 12.229
     - 8.772
   * - u_replay
     - 8.064
     - 8.016
   * - the eight taps
     - 17.197
     - 15.580
   * - u_power_calc
     - 2.355
     - 0.158
   * - u_ctrl
     - 2.150
     - 0.978
   * - u_search and u_result
     - 1.943
     - 0.006
   * - u_read_a and u_read0
     - 1.289
     - 1.286
   * - the six SRAMs with their wrappers
     - 2.307
     - 2.055
   * - u_mbist
     - 0.671
     - 0.037
   * - u_code
     - 0.500
     - 0.496
   * - u_capture
     - 0.436
     - 0.012
   * - u_power (map update)
     - 0.364
     - 0.018
   * - u_report
     - 0.254
     - 0.000
   * - pin registers, read-data banks, flow buffers, spare cells and fill
     - 4.940
     - 3.295
   * - partition
     - 54.697
     - 40.710

The units that the sweep does not use now draw almost nothing (search, result, report, BIST, capture, the map
update), and the power calculation runs only for the 40 cycles of each pass in which it has snapshots to square.
The tree's own power falls with the registers that it no longer clocks. The replay and the taps, which work in
every cycle of the sweep, stay where they were. At the top, the four part_ports fall from 11.6 mW in release 1.2 to 0.27 mW each, and what is left of the top's own 24.870 mW is mostly its clock tree (9.551 mW), u_scu (6.326 mW) and u_res_pipe (5.051 mW), which cancel while other partitions capture.

The idle power check (``make check-idle``) on runs 64 and 65 reads 8.269 mW, 5.5% of its full load of 150.372 mW, against 18.899 mW and 9.6% in release
1.2: the new gates in part_port, reg_decode and the partitions' wake stage also stop in idle.

Sign-off
--------

Both levels' whole sign-off (signoff 1.6d, ``--record``) on runs 64 and 65. The partition's run came from ``make -k
-j3 signoff RECORD=1``; the top's was run again alone after the top's configuration took the partition's new
figure of 40.710 mW (it had counted each partition at run 60's 40.988 mW), so the block's figure counts each
partition at its own run's. Excerpts:

::

   PASS  slack        36 of 36 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 742 s
   PASS  drc          3 of 3 items passed, 1196 s
   PASS  power        3 of 3 items passed, 1481 s
   PASS  ir           2 of 2 items passed, 1598 s
   OPEN  mutants      1 of 2 items passed, 1692 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN vsm_partition (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

   PASS  crossings    13 of 13 items passed, 90 s
   PASS  slack        63 of 63 items passed, 186 s
   PASS  power        5 of 5 items passed, 770 s
   PASS  ir           3 of 3 items passed, 906 s
   PASS  drc          3 of 3 items passed, 1208 s
   PASS  mutants      2 of 2 items passed, 1375 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN jamuna_vsm (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The goals read ``power_mw | 40.71 (at most 46.49)`` and ``power_mw | 187.71 (at most 219.68)``, with
``map_pass_cycles | 1024.2 (at most 1030)``. The partition's mutant item reads ``83.333 % (at least 85), 25 of 30
caught (1 others proved equivalent, 1 set aside)``, and the top's levels item ``build/signoff/vsm_partition/
report.json says OPEN``. IR drop is 0.160% (VDD) in the partition against 0.6%, and 0.149%, 0.133% and 0.219% (VDD,
VDD_MON, VSS) in the top against 1.0%.

Attempts that failed
--------------------

* Before any layout, the first bench run of the gated RTL failed in ring, power, prn32 and restart (``DOPPLER_STEP
  reset value: register 0102 reads 00000000, expected 00020080``). The configuration registers of part_ctrl and
  reg_decode, behind gates opened only by a write, never saw a clock edge in reset, and the two-state simulator,
  which starts with the reset already low, never ran their reset branch. The gates in front of reset registers are
  now also open in reset (review row CG-8). The four-state simulator passed the same RTL, which is how the cause
  was found.
* Layout runs 56 and 57 met timing at both levels (partition setup 0.128 ns, top 0.160 ns) and read 41.12 mW a
  partition, but the clock tree check read 0.433 ns of skew inside the correlator's gate of the partition: its
  tree joined the 64 registers of u_read_a in channel A with the tap region's under one buffer, across u_epoch1, and
  the branch ran 270 um south and back. u_read_a now has a gate of its own beside it (u_read_gate), and the
  correlator's skew fell to 0.229 ns in run 60. Flat timing failed hold by 0.017 ns on rpt_ready into the alarm
  unit at the fast corner: the block's mean clk_core arrival, from which the port budgets count, is mostly the
  partitions' registers, which the gated trees clock about 0.21 ns before the top's at the fast corner.
* Layout runs 58 and 59 put a minimum input delay of -0.25 ns on the top's clk_core inputs into the committed
  constraints. Flat timing read the same constraint and failed by 0.057 ns, since the tighter bound applies to the
  flat analysis as much as to the top's repair. The allowance now stands in the flow's own constraints
  (``flow/jamuna_vsm/hold_allowance.sdc``), which the layout stages read after the committed ones and sign-off
  does not, and flat hold passes. Run 59 also read the top's utilization as 63.02% at placement, just outside 62%
  within 1 point, on the outline of release 1.2.
* Runs 60 and 61 moved one row from the partition to the north strip (floorplan document, Release 1.3 outline): the
  partition reads 61.6% and the top 61.8% at placement.
* The whole sign-off of run 61 failed the reset scheme of its crossing check in monoff mode (``stage 1 of 2
  (u_alarm.behind_count[0]) must feed one flip-flop of its own clock and nothing else``), with rst_core_n reaching
  1,181 registers: the gates of reg_decode and part_port took the core reset net into their enables, and through
  the test multiplexer of rst_sync the reset port then reached those gates as data. A register set by the reset
  (resetting) now opens them, and the crossing check passes from run 62 on.
* The whole sign-off of run 62 failed sdc on the monoff constraint that names u_clamp_idle, because placement
  repair had merged the clamp's AND gate away. The top's floorplan keeps the clamps of the partition outputs from
  repair, and run 63 kept the gate. Runs 60 and 63 were then signed off OPEN at both levels (partition 40.988 mW,
  block 188.49 mW with each partition at 40.988 mW).
* The clock tree check failed the partition of run 60 (and 63's views) with a register skew of 0.414 ns at the slow
  corner and 0.277 ns at the fast, against 0.25 ns (Clock trees). Run 64 mends it in the tree stage.
* The partition's mutant check caught 25 of 30 against 26 in every run. The new survivor 9 sets the idle chip
  enable of u_map0 and, by the reasoning in the bench document (Surviving mutants), changes no output. No proof of
  that was run, because sign-off's own proof cuts the SRAM out. It is listed in signoff/pending, and neither the
  design nor the draw was changed to remove it.

Layout
------

.. image:: ../doc/vsm_partition.png
   :width: 320

.. image:: ../doc/jamuna_vsm.png
   :width: 900

The partition of run 64 (400 rows) and the top of run 65, cells by unit as in the floorplan document
(``make layout-pictures``).

.. image:: congestion_partition_64.png
   :width: 400

.. image:: congestion_top_65.png
   :width: 900

Global-route congestion after repair, runs 64 and 65 (``scripts/congestion_map.py`` on the router's congestion
report). The partition's overflow sits in the east corridor beside the epoch SRAMs and at the east end of channel
A, as in release 1.2, on 1,415 gcell edges (1,203 in run 53, 1,502 in run 60): the gates' enables and clocks of
the units by the map SRAMs cross the corridor, and three corridor segments carry 62 to 66% of their tracks at
placement (one in release 1.2). The top's 29 edges (9 in run 55) lie at the hold buffers of its clk_core inputs by
the west and east pins. Detailed routing closes both with no violation. Both stand in signoff/pending with these
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, run 53 (1.2)
     - Partition, run 64
     - Top, run 55 (1.2)
     - Top, run 65
   * - utilization at placement, spare cells aside
     - 60.96%
     - 61.6%
     - 62.2%
     - 62.0%
   * - standard-cell area after the ECO stage (um2)
     - 494,734
     - 506,766
     - 526,573
     - 534,883
   * - global-route overflow (gcell edges)
     - 1,203
     - 1,415
     - 9
     - 29
   * - router violations
     - 0
     - 0
     - 0
     - 0

Worst paths
-----------

Sign-off's slack check on runs 64 and 65, the worst path of each kind:

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Slack (ns)
     - Path
   * - partition
     - setup, func, slow
     - 0.249
     - u_map0/u_macro/A_DOUT[4] to g_map_data[0].data[4]
   * - partition
     - hold, func and shift, fast
     - 0.098
     - u_power/din[13] to u_search/bin_p3[3] (scan input)
   * - top
     - setup, func and monoff, slow
     - 0.107
     - trk_data[63] to u_trk_intake/update[63]
   * - top
     - hold, every mode, fast
     - 0.100
     - u_res_pipe/match_frequency[73] to u_trk_intake/update[33] (scan input)

The partition's worst setup path moved from the search's operand registers to the read of u_map0, whose clock pin
now comes through its own buffer (Clock trees); the data bank behind it is clocked by its own gate. Flat timing
across both levels (``make check-flat``) reads 0.066 ns of setup (func, slow, u_scu/slot_channel[0] to
u_scu/pick_epoch) and 0.100 ns of hold (func, monoff and shift, fast, the same top path as above).

Slack into every clock gate's enable (``make report-gate-enables``, which times each level in each of its modes
at both corners), the worst of each kind:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Gate
   * - setup, top, func and monoff, slow
     - 0.607
     - u_trk_intake/u_clock_gate, from trk_valid
   * - setup, partition, func, slow
     - 0.621
     - u_rmw_gate
   * - hold, partition, func and shift, fast
     - 0.353
     - u_report_gate

Every enable meets setup and hold in every mode at both corners. The four part_port gates of the partition clocks
(u_partition_gate) have a constant enable in monoff and shift mode, where the constraints hold the power state and
test_mode, so they have no path there.

Clock trees
-----------

The clock tree check (``make check-clock-tree``) on the final layouts, arrival of the rising edge at the register
or SRAM clock pins midway between early and late:

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Corner
     - Runs 60 and 63 (ns)
     - Skew
     - Runs 64 and 65 (ns)
     - Skew
   * - partition, clk_core, 3,958 sinks
     - slow
     - 1.999 to 2.413
     - 0.414
     - 1.858 to 2.084
     - 0.226
   * - partition, clk_core
     - fast
     - 0.840 to 1.117
     - 0.277
     - 0.789 to 0.899
     - 0.110
   * - top, clk_core, 4,697 sinks
     - slow
     - 3.237 to 3.451
     - 0.214
     - 3.005 to 3.168
     - 0.163
   * - top, clk_core
     - fast
     - 1.350 to 1.438
     - 0.087
     - 1.290 to 1.430
     - 0.140
   * - top, clk_adc and clk_ring
     - slow
     - 1.126 to 1.141, 0.977 to 0.988
     - 0.015, 0.011
     - 1.062 to 1.089, 0.942 to 0.967
     - 0.028, 0.025

In run 60 the root gate's own registers (the read-data flags beside the SRAMs) and the SRAMs' clock pins arrived
up to 0.35 ns after the rest. The six SRAMs run from the west edge of the core to the corridor and block Metal1 to
Metal5, so a clock net from one SRAM channel into another, or into the rows above the stack, is routed round
through the corridor. The tree builder prices it as a straight line: nine clock nets were routed at 2 to 4 times
that length, among them the branch of u_root_gate into u_epoch1, which came out 0.37 ns later than its estimate
(u_epoch1's clock pin 2.016 ns estimated, 2.386 ns routed). Inside the channels, clock wires run among the SRAMs'
pin wires and came out 20 to 57 ps a stage slower than estimated, against about 5 ps elsewhere, and the builder
clocked the SRAMs about 70 ps ahead of the registers round them.

Run 64 adds three steps to the partition's tree stage (``flow/clock_channels.tcl`` and ``flow/channel_trees.tcl``,
switched on by ``cts_channel_buffer`` in the partition's settings). Before the tree, the pins of each clock port
net and gate output that lie in another channel than their driver go behind a sg13g2_buf_8 at that channel's mouth
on the corridor (27 buffers), so that every net the builder sees lies in one channel or in the corridor; they are
held from the builder, which otherwise cloned them into other channels. After the tree, the buffers inside the
channels that drive a net of 100 um or more between buffers are taken to sg13g2_buf_16 (24 cells), and each SRAM's
clock pins get a sg13g2_buf_2 (7 cells). No clock gate is copied: the partition holds its 26 sg13g2_slgcp_1 cells
(the root gate and 25 below it). The skew fell to 0.226 ns (slow) and 0.110 ns (fast), under the check's bound,
and the partition's clock power fell from 9.132 to 8.834 mW. The margin is 24 ps at the slow corner, where the
earliest registers are the sample pin registers (1.858 ns) and the latest lie in the channels (2.084 ns). The
partition's registers now arrive 0.14 ns earlier on average at the slow corner, which the top reads from the new
timing views, so the top's own registers are clocked 0.2 to 0.3 ns earlier than in run 63.

Other attempts on the same stage, judged at global route and not laid out further: buffering u_root_gate's net
alone was worse; a bound on the distance between the builder's buffers gave less skew but about 3.8 ns of insertion
delay and 520 more buffers; a non-default rule on every clock wire and a tighter clock slew were worse.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on runs 64 and 65
   * - flat timing (``make check-flat``)
     - FLAT PASS, worst setup 0.066 ns, worst hold 0.100 ns
   * - idle power (``make check-idle``)
     - POWER PASS: idle standard-cell power 8.269 mW, 5.5% of full load 150.372 mW (limit 15%, and release 1.2's 18.899 mW)
   * - scan shift (``make check-scan``)
     - SCAN PASS: 20 chains with their traced lengths (partition chains 962 flops each, top chains 0 and 1 2,305
       and 2,304), pwr_down_req low in all 2,394 shift cycles
   * - memory BIST on the final netlists (``make check-bist``)
     - BIST PASS, 7 rounds on 4 partitions, each planted fault found
   * - four-state power sequence (``make check-fourstate``)
     - FOURSTATE PASS in all six cases on the RTL and the final netlists
   * - UPF, wells, report-buffer proof
     - UPF CHECK PASS (5 domains, 284 clamped outputs), WELLS PASS, REPORT BUFFER PASS
   * - equivalence of synthesis and layout with the RTL, both levels
     - EQUIVALENT (exit 0) at all four
   * - floorplan (``make ci-floorplan``)
     - utilization 61.6% and 62.0% at placement; three corridor misses listed
   * - clock tree (``make check-clock-tree``)
     - CLOCK TREE PASS at both levels
   * - gate enables (``make report-gate-enables``)
     - every enable meets setup and hold in every mode and corner
   * - static drop of both levels as one grid (``make ir-combined``)
     - IR COMBINED PASS: VDD 2.020 mV (0.168%), VDD_MON 6.150 mV (0.513%), VSS 7.441 mV (0.620%) at sweep power, against 1.6%, the worse of both solvers

Not run or not met
------------------

* The partition's mutant check (25 of 30 against 26), so the partition's sign-off is OPEN and the top's levels
  check with it. Under the release bars both levels fail.
* Branch coverage is 99.69% in the partition and 98.108% in the block, below release 1.2's 100% and 98.2%: the
  else of power_calc's ``else if (~map_start)`` is reached only when a map starts while the unit is clocked, and
  u_calc_gate is closed at a map start. Both stand in signoff/pending.
* The corridor and overflow rows above.

Idle power against full load
============================

The block's idle standard-cell power, with VDD_MON on and nothing scheduled, must be at most 15% of its
standard-cell power at full load. The idle power check measures both on the layout's netlists with the
testbench's own workload run, which marks the two windows: the sweep, in which all four partitions replay
and correlate together, and a 20 us idle window after the last report, in which every partition is idle.

Method
------

The driver ``scripts/idle_power/run`` takes the databases of both levels (``--top``, ``--partition``) and the
extracted SPEF of a routed level (``--top-spef``, ``--partition-spef``). It copies the databases, their DEF
files, the testbench and its cases at the start, because a run takes half an hour and the layout and the
testbench can change meanwhile. It then does the following:

#. Writes each level's netlist from its database copy with the router.
#. Runs ``tb/jamuna_vsm_tb.sv`` with ``+test=workload`` on these netlists in four states, with the kit's cell and
   SRAM models in place (FUNCTIONAL defined, specify blocks off), and reads the windows from the run's
   FIGURE lines. The testbench has no timescale of its own, so the design's 1ns/1ps is set ahead of it.
#. Runs the same twice more, once for each window. The simulator writes a SAIF file from the start of the window
   and the run stops at its end. The file must cover the window to within 1 ns.
#. Takes from each SAIF file the nets of the top and of each partition instance (``activity.py``), with
   their transition density and duty.
#. Computes power in the router, one session for the top and one for each partition instance with that
   instance's activity. Each session reads the level's database, the typical Liberty (typ_1p20V_25C) of the
   cells and SRAMs, the functional constraints and the parasitics, and sets the activity of every net on its
   pins. A session in which less than 99% of the nets get an activity fails.
#. Adds Sequential, Combinational and Clock of report_power over the top and the four partitions for each
   window, and fails if idle is above 15% of the sweep. The SRAMs' power (Macro in the partition) is printed
   apart and not counted. The partition instances in the top's session have no power in their views, and each
   partition's cells are counted once, in its own session.

The router's read_saif matches no net whose name holds a '/', which every flattened name does: it annotated 159
of the partition's 102,480 pins, the ports. The activity is therefore set net by net with set_power_activity.
On a 5 us window of the BIST run this gave the same power for partition 0 as the router's read_vcd on a dump of
the same window (sequential 13.5 mW, combinational 0.57 mW, clock 2.53 mW, SRAMs 43.2 mW in both). A routed
level's parasitics come from its own SPEF. A placed level's are estimated in OpenROAD from its DEF, since the
router's estimate leaves some nets without wires (see the flat timing run record).

The simulator command and its options for a SAIF file of a window are taken from SIMULATOR and
SIMULATOR_ACTIVITY, else from the tools include. The tools include has no SIMULATOR_ACTIVITY yet, so the options
were given in the environment. The first runs also gave the simulator command there, with three threads, and
the runs on the final databases took the tools include's, with two. The place-and-route command comes from the
tools include.

Results
-------

The final databases of both levels with their extracted SPEF files (nominal), copied together before the run.
The windows are those of the run on these netlists.

.. list-table::
   :header-rows: 1

   * - Window
     - From (ns)
     - To (ns)
     - Top cells (mW)
     - Partition cells, four (mW)
     - Standard cells (mW)
     - SRAMs, apart (mW)
   * - sweep (full load)
     - 1,076,530
     - 2,283,785
     - 28.557
     - 165.903
     - 194.460
     - 9.178
   * - idle
     - 2,378,730
     - 2,398,730
     - 16.069
     - 4.861
     - 20.930
     - 0.004

Idle standard-cell power is 10.8% of full load, under the limit of 15%. The simulator command came from the
tools include, the activity options from the environment::

   $ SIMULATOR_ACTIVITY="<options>" scripts/idle_power/run \
       --top build/checks/final_inputs/final.odb --top-spef build/checks/final_inputs/jamuna_vsm.spef \
       --partition build/checks/final_inputs/partition/final.odb \
       --partition-spef build/checks/final_inputs/partition/vsm_partition.spef --work build/checks/idle_power/final_both
   window     from ns     to ns   top mW  parts mW  cells mW  SRAM mW
   sweep      1076530   2283785   28.557   165.903   194.460    9.178
   idle       2378730   2398730   16.069     4.861    20.930    0.004
   POWER PASS: idle standard-cell power 20.930 mW is 10.8% of full load 194.460 mW (limit 15%)

.. list-table::
   :header-rows: 1

   * - Window
     - Level
     - Sequential (mW)
     - Combinational (mW)
     - Clock (mW)
   * - sweep
     - top
     - 13.210
     - 0.842
     - 14.505
   * - sweep
     - each partition
     - 21.08
     - 8.24 to 8.28
     - 12.109
   * - idle
     - top
     - 7.178
     - 0.072
     - 8.819
   * - idle
     - each partition
     - 0.461 to 0.462
     - 0.003
     - 0.750

An earlier run took the final partition with the top still placed, without its clock tree and with estimated
parasitics. It gave 14.253 mW idle against 183.913 mW full load, 7.8%. The top's tree adds 10.3 mW to the sweep
and 6.5 mW to the idle window, most of which stays running between sweeps, and raises the ratio by 3 points.

In the idle window each partition's root clock gate is shut, and what is left is its ungated wake stage and
its clock tree up to the gate. Three quarters of the idle power is the top's. In the run with the placed top,
85% of the top's idle cell power (8.1 mW of 9.6 mW) lay in the four part_port units, whose own root gate stays
open while the clamps are open: about 2 mW each, of which 0.55 mW is the gate's output net and most of the rest
the report stages and buffer. The register decode, ring_bridge, pwr_ctrl and smp_cdc took 1.4 mW together.
During the sweep 1.0% of the partitions' net time and 3.3% of the top's were unknown, and in the idle window
none of the partitions' and 1.6% of the top's.

The workload run on the netlists ends with BENCH FAIL, 223 misses, all of one kind: an unknown core output in each
of the first 223 core cycles after reset. The bench checks every bit of scan_out there, and scan_out[3:0] of the
scan-stitched top come from the last flop of each top chain, which holds its start value until its functional
input reaches it. Every map, report word and register value of the run matches.

Final layouts of runs 31 and 32
-------------------------------

The same run on the final databases of layout runs 31 and 32 (built from commit bd86819)::

   $ scripts/idle_power/run --top build/jamuna_vsm/final.odb --partition build/vsm_partition/final.odb \
       --top-spef build/jamuna_vsm/eco/jamuna_vsm.spef --partition-spef build/vsm_partition/eco/vsm_partition.spef \
       --work build/checks/idle_power/final
   BENCH PASS
   POWER PASS: idle standard-cell power 19.860 mW is 10.2% of full load 195.303 mW (limit 15%)

.. list-table::
   :header-rows: 1

   * - Window
     - Top cells (mW)
     - Partition cells, four (mW)
     - Standard cells (mW)
     - SRAMs, apart (mW)
   * - sweep (full load)
     - 28.232
     - 167.071
     - 195.303
     - 9.178
   * - idle
     - 15.551
     - 4.310
     - 19.860
     - 0.004

The workload run on these netlists now ends with BENCH PASS, since the top's scan_out[3:0] read 0 with test_mode
low. During the sweep 1.0% of each partition's net time was unknown, and none in the idle window.

Final layouts of runs 31 and 33
-------------------------------

After the pwr_ctrl change the top was laid out again (run 33). The same command on the final databases of runs 31
and 33, rebuilt from commit c388927::

   BENCH PASS
   window     from ns     to ns   top mW  parts mW  cells mW  SRAM mW
   sweep      1076530   2283785   27.602   167.071   194.674    9.178
   idle       2378730   2398730   15.031     4.310    19.341    0.004
   POWER PASS: idle standard-cell power 19.341 mW is 9.9% of full load 194.674 mW (limit 15%)

The partitions' figures are those of run 31, as before; the top's cells take 0.630 mW less in the sweep and 0.520
mW less when idle than in run 32.

Final layouts of runs 34 and 35
-------------------------------

Run 34 is the partition of run 31 with one row cut for the well spacing beside u_map0, run 35 the top on its views.
The same command on their final databases::

   BENCH PASS
   window     from ns     to ns   top mW  parts mW  cells mW  SRAM mW
   sweep      1076530   2283785   28.192   165.259   193.451    9.180
   idle       2378730   2398730   15.158     4.520    19.679    0.004
   POWER PASS: idle standard-cell power 19.679 mW is 10.2% of full load 193.451 mW (limit 15%)

Layout run 36 differs from run 35 only in four supply pin shapes moved by 1 nm onto the manufacturing grid, and
was not measured again.

Earlier runs
------------

* The first run compiled the testbench under the kit models' 1ns/10ps, which rounds the core period and gives
  other windows. The driver now sets 1ns/1ps ahead of the testbench.
* A SAIF file covered 177 ps less than its window, which the first driver took as a failure. The driver now
  allows up to 1 ns.
* On the placed partition from before the removal of the constant low-byte flops of res_freq, the eight flops
  whose D pins have no driver (see the flat timing run record) made about half of the partitions' net time
  unknown during the sweep (48.9% to 52.1%), so that run gave no usable full-load figure.

Failure on bad input
--------------------

A copy of the final partition database has the enable (GATE) of the root clock gate u_root_gate/u_cell tied to
a new tie-high cell, so the partition's clock tree never stops. A first run with the partition's own SPEF and a
placed top gave the partitions 101.1 mW in the idle window against 4.7 mW and failed at 60.7%, but its SPEF was
that of a later partition layout, which a check of its own did not notice then. The power sessions now fail on
any warning of the SPEF reader, and the same bad database with the final partition's SPEF stops there, since the
SPEF still has the gate's enable on its old net::

   $ scripts/idle_power/run --top build/checks/final_inputs/final.odb \
       --top-spef build/checks/final_inputs/jamuna_vsm.spef --partition build/checks/idle_power/broken/vsm_partition.odb \
       --partition-spef build/checks/idle_power/broken/vsm_partition.spef --work build/checks/idle_power/broken/run2
   [WARNING STA-1647] .../vsm_partition.spef: net _1701_ has no pin u_root_gate/u_cell:GATE.
   POWER FAIL: the parasitics of dut/u_part0 do not fit its database

With the partition's parasitics estimated from the bad database's own DEF instead, the partitions take
102.5 mW in the idle window against 4.9 mW, and the check fails on the ratio::

   $ scripts/idle_power/run --top build/checks/final_inputs/final.odb \
       --top-spef build/checks/final_inputs/jamuna_vsm.spef --partition build/checks/idle_power/broken/vsm_partition.odb \
       --work build/checks/idle_power/broken/run3
   window     from ns     to ns   top mW  parts mW  cells mW  SRAM mW
   sweep      1076530   2283785   28.542   165.230   193.772    9.182
   idle       2378730   2398730   16.069   102.481   118.550    0.004
   POWER FAIL: idle standard-cell power 118.550 mW is 61.2% of full load 193.772 mW (limit 15%)

Each exits 1, as the driver does for a missing command, database, DEF or SPEF, a workload run without its
windows, an activity file that misses its window, and a power session that stops or gives activity to less than
99% of the nets.

Not checked
-----------

Glitches are not counted, the SRAMs' power is apart, and leakage is at the typical corner. The idle window is
the testbench's 20 us after the last report, with VDD_MON on; power with the domain off is not measured here.

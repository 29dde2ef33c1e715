Static IR drop at both levels
=============================

The block must hold its static drop within 2% of the supply on VDD, VDD_MON and VSS at 1.25 times the sweep
power. A static drop with ideal sources is linear in the current, so this is 1.6% at the sweep power itself. The
drops of the two levels add, because the partition's supply pins are fed by the top's straps, and the 1.6% is
shared as 1.0% at the top and 0.6% in a partition. Both shares are sign-off limits (ir_drop_pct), judged by the
ir check at the workload's sweep power, corner typ_1p20V_25C, 1.2 V.

Sources
-------

The top is fed at its own taps, which are its supply pins: five VDD taps and two VSS taps along the north edge,
and one VSS and one VDD_MON tap on each partition's spines.

The partition is fed where the top feeds it, at the points where the top's TopMetal2 straps cross its TopMetal1
pins and a TopVia2 joins them, and not over the whole pins. ``scripts/ir_maps/crossings.py`` reads these vias on
VDD_MON and VSS from the top's final DEF, moves them into each partition instance's own coordinates, checks that
every instance has the same set and that every point lies on a TopMetal1 pin of the partition's net (VDD under
VDD_MON, VSS under VSS), and writes the ``sources`` lines of the partition's ``[power]`` table.

.. list-table::
   :header-rows: 1

   * - Partition net
     - Top net
     - Crossings
     - Straps
     - TopMetal2 tracks
   * - VDD
     - VDD_MON
     - 1,672
     - 22
     - 76
   * - VSS
     - VSS
     - 1,673
     - 23
     - 76

The VSS strap at x = 390.88 um lies under the VDD_MON spine, where the top's VSS straps stop 4 um short, so it
has one crossing instead of 76.

Partition power at the top
--------------------------

The partition's abstract Liberty states no power, and the top's run takes a partition's own figure only from a
report of that partition on the same GDS. The whole top run at RTL freeze found none, so its partitions drew no
current: VDD_MON showed 0.00% and VSS 0.19%, from the strip's cells alone. The top's ``[power]`` table now gives
each partition its own sweep power, 54.294 mW (``power.macro_mw``), which is 45.2 mA per copy and raises the top's
power figure from 39.6 mW to 256.8 mW.

Commands
--------

::

   python3 scripts/ir_maps/crossings.py build/jamuna_vsm/final.def build/vsm_partition/final.def
   signoff run signoff/vsm_partition.toml --only power,ir --out build/ir/partition -j 2
   signoff run signoff/jamuna_vsm.toml --only power,ir --out build/ir/top -j 2
   scripts/ir_maps/run build/ir/partition build/ir/top doc

The two runs went side by side, two threads each. ``scripts/ir_maps/run`` draws each rail's map from its
``ir/NET.voltage.csv`` with ``drop_map.py``, taking the supply from the solver's log of that net.

Results
-------

The final layouts of both levels at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Power (mW)
     - Worst drop (mV)
     - Drop (%)
     - Limit (%)
     - Worst at
   * - partition
     - VDD
     - 54.294
     - 0.903
     - 0.075
     - 0.6
     - clkbuf_2_3_0__1516_ (795.6, 514.59)
   * - partition
     - VSS
     - 54.294
     - 0.827
     - 0.069
     - 0.6
     - g_tap[3].u_tap/_1211_ (404.87, 1220.68)
   * - top
     - VDD
     - 39.6
     - 2.710
     - 0.226
     - 1.0
     - u_port1/rdata_q[1]$_DFFE_PP_ (1978.13, 1602.23)
   * - top
     - VDD_MON
     - 217.2
     - 2.488
     - 0.207
     - 1.0
     - u_part3
   * - top
     - VSS
     - 256.8
     - 4.554
     - 0.380
     - 1.0
     - clkbuf_0_u_port1__0002_ (1981.2, 1606.11)

Every rail passes its own share. The partition's VDD figure is the same as with the whole-pin feed of its
sign-off at RTL freeze (0.075%, 0.90 mV), since the top's straps land on every pin every 20 um.

The sum of the two levels is taken rail by rail along the path to a partition cell, with the worst figure of
each level.

.. list-table::
   :header-rows: 1

   * - Path
     - Top (%)
     - Partition (%)
     - Sum (%)
     - Limit (%)
     - At 1.25 times (%)
   * - VDD_MON to the partition's VDD
     - 0.207
     - 0.075
     - 0.282
     - 1.6
     - 0.35
   * - VSS to the partition's VSS
     - 0.380
     - 0.069
     - 0.449
     - 1.6
     - 0.56
   * - VDD, strip cells alone
     - 0.226
     - none
     - 0.226
     - 1.6
     - 0.28

The top's VSS figure is that of a strip cell. At the partitions themselves the top's VSS rises 3.21 to 3.53 mV
(0.27% to 0.29%), and its VDD_MON drops 2.19 to 2.49 mV, from u_part0 to u_part3.

The whole sign-off runs on the final layouts of runs 31 and 33 (partition at 54.248 mW a copy) give:

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Worst drop (mV)
     - Drop (%)
     - Limit (%)
     - Worst at
   * - partition
     - VDD
     - 0.895
     - 0.075
     - 0.6
     - clkbuf_2_3_0__1516_ (795.6, 514.59)
   * - partition
     - VSS
     - 0.830
     - 0.069
     - 0.6
     - clkbuf_leaf_378__1516_ (418.92, 1221.32)
   * - top
     - VDD
     - 2.671
     - 0.223
     - 1.0
     - clkbuf_leaf_19_u_port1__0002_ (1590.7, 1550.29)
   * - top
     - VDD_MON
     - 2.486
     - 0.207
     - 1.0
     - u_part3
   * - top
     - VSS
     - 4.411
     - 0.368
     - 1.0
     - clkbuf_7_0__f_clk_core (1533.36, 1545.63)

The whole sign-off runs on layout runs 34 (the partition with one row cut for the well spacing beside u_map0, at
53.790 mW a copy) and 35 (the top on its views) give:

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Worst drop (mV)
     - Drop (%)
     - Limit (%)
     - Worst at
   * - partition
     - VDD
     - 1.106
     - 0.092
     - 0.6
     - clkbuf_4_3_0__1516_ (797.52, 831.09)
   * - partition
     - VSS
     - 0.808
     - 0.067
     - 0.6
     - max_cap6088 (4.02, 600.71)
   * - top
     - VDD
     - 2.761
     - 0.230
     - 1.0
     - u_port2/_0939_ (2087.89, 1632.63)
   * - top
     - VDD_MON
     - 2.465
     - 0.205
     - 1.0
     - u_part3
   * - top
     - VSS
     - 4.468
     - 0.372
     - 1.0
     - clkbuf_0_u_port0__0002_ (2144.88, 1636.35)

Drop maps
---------

The maps are those of the sign-off runs on runs 34 and 35. Each map colours every load by its drop in mV, from
zero to the rail's worst, and writes that worst figure in its title. Fillers and decaps are left out, as in the sign-off figure. A macro is filled with the worst drop over its
own pins and outlined in grey.

.. figure:: ../doc/ir_partition_vdd.png

   Partition VDD, worst 1.106 mV (0.092%), fed at the 1,672 crossings.

.. figure:: ../doc/ir_partition_vss.png

   Partition VSS, worst 0.808 mV (0.067%), fed at the 1,673 crossings.

.. figure:: ../doc/ir_top_vdd.png

   Top VDD, worst 2.761 mV (0.230%). Only the strip's cells are on VDD.

.. figure:: ../doc/ir_top_vdd_mon.png

   Top VDD_MON, worst 2.465 mV (0.205%). The solver reports one voltage for each partition, so each is one colour.

.. figure:: ../doc/ir_top_vss.png

   Top VSS, worst 4.468 mV (0.372%), with each partition at its own voltage.

Not covered
-----------

No single analysis feeds both levels from the top's taps alone, through the spines and the crossings to the
partition's cells. The top's solver takes each partition as one load on its pins and gives one voltage for it,
so the spread of the top's drop over the 1,672 crossings is not in the sum above, and the partition's analysis
holds every crossing at the same voltage. The analysis of both levels as one grid follows below.

The partition's power is that of its own workload run, the same figure for all four copies. Current density is
not judged, and dynamic drop was not analysed.

Both levels from the top's taps
-------------------------------

This analysis takes the grids of both levels as one network, fed only at the top's taps, so that the spread of
each partition's current over its crossings and the top's drop across a partition are both included.
``scripts/ir_maps/combined`` builds the network in the layout tool from the final databases of both levels. The
partition's special wiring is placed into the top once for each instance (u_part0 to u_part3) under that
instance's transform, VDD into VDD_MON and VSS into VSS, and the partition's generated vias are rebuilt in the top
from their parameters. Every partition cell and SRAM that draws power is placed as a top instance with its supply
pins on the top's nets, which is 29,341 of the 106,554 instances of a partition, since fillers and decaps draw
none. The four partition instances are then removed, so that no current is counted twice.

The loads are the instance powers of the sign-off power reports of both levels, so every copy draws the
partition's sweep power of 54.294 mW. The sources are the top's supply pins, read from its database: five VDD and
two VSS taps on the north edge, and one VSS and one VDD_MON tap on each partition's spines. The sheet resistances
are those of the sign-off analysis.

.. list-table::
   :header-rows: 1

   * - Layer
     - Ohms per square
   * - Cont
     - 22.0
   * - Metal1
     - 0.135
   * - Metal2 to Metal5
     - 0.103
   * - Via1 to Via4
     - 20.0
   * - TopVia1
     - 4.0
   * - TopMetal1
     - 0.021
   * - TopVia2
     - 2.2
   * - TopMetal2
     - 0.0145

The network is solved twice, by the layout tool's solver on the merged database and by OpenROAD, the sign-off's
solver, on the DEF that the layout tool writes of the same database. Each solution must report every shape of
the net connected and no grid warning (an unconnected shape or instance, or a part cut off from the taps), its
total power must equal the sum of the loads on the net, and every load must have a voltage. A load without both a
supply and a ground fails the run, as does a missing database or power report. The worse of the two solutions is
judged on each net against 1.6% of 1.2 V at sweep power. The design is solved flat, with the whole grid and every
load, in 75 s, and one OpenROAD solution peaks at 1.8 GB.

::

   scripts/ir_maps/combined [top database] [partition database] [top power report] [partition power report]

The layout command is taken from ``PNR`` as set in the tools' make include, and the platform LEF from
``FLOW_HOME``. The arguments default to the final databases of both levels and the power reports of their
sign-off runs in ``build``. The working files go to ``build/ir_combined/run`` and the drop maps to ``doc``.
``IR_COMBINED_LIMIT_PCT`` sets another limit, and ``--leave-out PARTITION:LAYER`` drops the shapes or vias of one
layer from one copy.

Results
~~~~~~~

The run was made at commit bd86819 on the final layouts of both levels at RTL freeze (the RTL of commit f7ed302),
with the power reports of the sign-off runs at freeze.

.. list-table::
   :header-rows: 1

   * - Net
     - Power (mW)
     - Solver
     - Worst drop (mV)
     - Drop (%)
     - At 1.25 times (%)
     - Limit (%)
     - Worst at
   * - VDD
     - 39.616
     - layout tool
     - 3.080
     - 0.257
     - 0.32
     - 1.6
     - clkbuf_0_u_port1__0002_ (1981.2, 1603.23), top
   * - VDD
     - 39.616
     - OpenROAD
     - 2.710
     - 0.226
     - 0.28
     - 1.6
     - u_port1/rdata_q[1]$_DFFE_PP_ (1978.13, 1602.23), top
   * - VDD_MON
     - 217.176
     - layout tool
     - 9.400
     - 0.783
     - 0.98
     - 1.6
     - u_part3/clkbuf_leaf_427__1516_ (3503.22, 1509.93), in u_part3
   * - VDD_MON
     - 217.176
     - OpenROAD
     - 7.652
     - 0.638
     - 0.80
     - 1.6
     - u_part3/clkbuf_leaf_415__1516_ (3424.98, 1516.51), in u_part3
   * - VSS
     - 256.792
     - layout tool
     - 8.923
     - 0.744
     - 0.93
     - 1.6
     - u_part0/clkbuf_7_49__f__1516_ (219.444, 1415.32), in u_part0
   * - VSS
     - 256.792
     - OpenROAD
     - 7.753
     - 0.646
     - 0.81
     - 1.6
     - u_part0/sample_freq[18]$_DFF_P_ (143.663, 1521.08), in u_part0

::

   IR COMBINED PASS: VDD 0.257% (top), VDD_MON 0.783% (u_part3), VSS 0.744% (u_part0) against 1.6% at sweep power, worse of both solvers

Every net passes. The worst figure, 0.783% on VDD_MON, is 0.98% at 1.25 times the sweep power against 2%.

With OpenROAD's solver on both sides, the combined drop is 2.3 times the sum of the two levels given above on
VDD_MON (0.638% against 0.282%) and 1.4 times on VSS (0.646% against 0.449%). The top's own analysis puts each
partition's whole current at one node, the centre of its supply pin (433.68, 766.67 um for u_part0), which lies
about 30 um from that partition's spine taps, so it gives the drop near the taps only. There it found 2.19 to
2.49 mV on VDD_MON, and the combined analysis finds 1.9 to 2.2 mV at each partition's nearest cells but up to
7.65 mV at its north corners, 750 um from the taps. The upper half of each partition holds most of its logic and
the SRAMs lie in the lower half, so the drop rises to the north. The sum of the levels therefore understates the
drop at a partition's far corners, and this analysis is the figure to judge.

The layout tool's solver reads 14% higher than OpenROAD's on VDD and 15% to 23% higher on VSS and VDD_MON, and
its solution shows sharp steps inside u_part0 on VSS and inside u_part3 on VDD_MON, where OpenROAD's is smooth.
The cause was not found. On VDD, which the merge leaves unchanged, OpenROAD finds 2.710 mV at
u_port1/rdata_q[1]$_DFFE_PP_, the figure and place of the top's sign-off, which shows that the merged DEF and its
loads match the sign-off's own model there. The maps are drawn from OpenROAD's solution.

Final layouts
~~~~~~~~~~~~~

The same analysis on the final layouts of runs 31 and 32 (built from commit bd86819), with the power reports of
their own sign-off runs, each partition at 54.248 mW (``make ir-combined``, 82 s):

.. list-table::
   :header-rows: 1

   * - Net
     - Power (mW)
     - Layout tool (mV, %)
     - OpenROAD (mV, %)
     - Limit (%)
     - Worst at (layout tool)
   * - VDD
     - 39.515
     - 3.090, 0.258
     - 2.760, 0.230
     - 1.6
     - clkbuf_0_u_port0__0002_ (1632.72, 1588.11), top
   * - VDD_MON
     - 216.993
     - 9.401, 0.783
     - 7.630, 0.636
     - 1.6
     - u_part3/clkbuf_leaf_427__1516_ (3503.22, 1509.93), in u_part3
   * - VSS
     - 256.508
     - 8.920, 0.743
     - 7.770, 0.647
     - 1.6
     - u_part0/g_tap[0].u_tap/sign[11]$_DFF_P_ (264.143, 1323.92), in u_part0

::

   IR COMBINED PASS: VDD 0.258% (top), VDD_MON 0.783% (u_part3), VSS 0.743% (u_part0) against 1.6% at sweep power, worse of both solvers

The worst figure is 0.98% at 1.25 times the sweep power against 2%.

After the pwr_ctrl change the top was laid out again (run 33). With runs 31 and 33 and their sign-off power
reports the analysis gives VDD 3.200 mV (0.267%) at clkbuf_0_u_port0__0002_, VDD_MON 9.401 mV (0.783%) in u_part3
as before, and VSS 8.860 mV (0.738%) in u_part0, all from the layout tool's solver, which reads higher::

   IR COMBINED PASS: VDD 0.267% (top), VDD_MON 0.783% (u_part3), VSS 0.738% (u_part0) against 1.6% at sweep power, worse of both solvers

On layout runs 34 and 35, with their sign-off power reports (``make ir-combined``)::

   VDD      layout    39.457 mW   3.252 mV  0.271% of 1.2 V, limit 1.60%, at clkbuf_0_u_port0__0002_ (2144.88, 1633.47) in top
   VDD_MON  layout   215.160 mW   9.420 mV  0.785% of 1.2 V, limit 1.60%, at u_part3/clkbuf_leaf_484__1516_ (3502.74, 1508.95) in u_part3
   VSS      layout   254.617 mW   8.952 mV  0.746% of 1.2 V, limit 1.60%, at u_part0/clkbuf_7_50__f__1516_ (236.724, 1323.84) in u_part0
   IR COMBINED PASS: VDD 0.271% (top), VDD_MON 0.785% (u_part3), VSS 0.746% (u_part0) against 1.6% at sweep power, worse of both solvers

OpenROAD's own solver read VDD 2.761 mV, VDD_MON 7.562 mV and VSS 7.657 mV on the same grid. The drop maps below
are those of this last run.

Failure demonstrations
~~~~~~~~~~~~~~~~~~~~~~

Each check was run once on a broken input, on the same databases.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - limit set to 0.5% (``IR_COMBINED_LIMIT_PCT=0.5``)
     - fails on VDD_MON and VSS
   * - TopMetal1 left out of u_part2 (``--leave-out u_part2:TopMetal1``)
     - 149 parts with 21,825 cell pins cut off from VDD_MON, the solver stops
   * - TopVia1 left out of u_part1 (``--leave-out u_part1:TopVia1``)
     - 207 parts with 29,335 cell and 12 SRAM pins cut off from VDD_MON, the solver stops
   * - partition power report missing
     - fails before the merge
   * - ``PNR`` not set
     - fails before the merge

::

   IR COMBINED FAIL: VDD 0.257% (top), VDD_MON 0.783% (u_part3), VSS 0.744% (u_part0) against 0.5% at sweep power, over on VDD_MON VSS
   [WARNING PSM-9098] Cut off from the main part of net VDD_MON: 149 part(s) with 21825 cell and 0 block pins. ...
   IR COMBINED FAIL: combined.tcl ended with status 1, 2003 grid warnings, log build/ir_combined/fail/straps/combined.log
   [WARNING PSM-9098] Cut off from the main part of net VDD_MON: 207 part(s) with 29335 cell and 12 block pins. ...
   IR COMBINED FAIL: combined.tcl ended with status 1, 2003 grid warnings, log build/ir_combined/fail/vias/combined.log
   IR COMBINED FAIL: input build/ir_combined/inputs/absent_instances.tsv is missing
   IR COMBINED FAIL: PNR, the layout command, is not set (tools/tools.mk)

Each run ended with status 1. The via case shows that the solver sees the rebuilt vias, since without the TopVia1
cuts of one copy its lower grid falls apart from the TopMetal1 straps.

Drop maps
~~~~~~~~~

The maps are drawn by ``drop_map.py`` from OpenROAD's solution of the run on the final layouts, in the same way
as the maps of each level.

.. figure:: ../doc/ir_combined_vdd_mon.png

   Combined VDD_MON, layout runs 34 and 35, worst 7.562 mV (0.630%) in u_part3, fed at the four spine taps.

.. figure:: ../doc/ir_combined_vss.png

   Combined VSS, layout runs 34 and 35, worst 7.657 mV (0.638%) in u_part0, fed at the four spine taps and the two north
   taps.

.. figure:: ../doc/ir_combined_vdd.png

   Combined VDD, layout runs 34 and 35, worst 2.761 mV (0.230%). Only the strip's cells are on VDD.

Not covered
~~~~~~~~~~~

Every copy draws the power of the partition's own workload run, the same for all four. Cells that draw no power
are not copied, since they carry no static current. The two solvers differ by up to 23%, and the check takes the
worse. Current density is not judged, and dynamic drop was not analysed.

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

Drop maps
---------

Each map colours every load by its drop in mV, from zero to the rail's worst, and writes that worst figure in its
title. Fillers and decaps are left out, as in the sign-off figure. A macro is filled with the worst drop over its
own pins and outlined in grey.

.. figure:: ../doc/ir_partition_vdd.png

   Partition VDD, worst 0.903 mV (0.075%), fed at the 1,672 crossings.

.. figure:: ../doc/ir_partition_vss.png

   Partition VSS, worst 0.827 mV (0.069%), fed at the 1,673 crossings.

.. figure:: ../doc/ir_top_vdd.png

   Top VDD, worst 2.710 mV (0.226%). Only the strip's cells are on VDD.

.. figure:: ../doc/ir_top_vdd_mon.png

   Top VDD_MON, worst 2.488 mV (0.207%). The solver reports one voltage for each partition, so each is one colour.

.. figure:: ../doc/ir_top_vss.png

   Top VSS, worst 4.554 mV (0.380%), with each partition at its own voltage.

Not covered
-----------

No single analysis feeds both levels from the top's taps alone, through the spines and the crossings to the
partition's cells. The top's solver takes each partition as one load on its pins and gives one voltage for it,
so the spread of the top's drop over the 1,672 crossings is not in the sum above, and the partition's analysis
holds every crossing at the same voltage. The combined analysis stays open.

The partition's power is that of its own workload run, the same figure for all four copies. Current density is
not judged, and dynamic drop was not analysed.

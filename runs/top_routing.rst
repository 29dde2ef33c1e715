Top on the routed partition's views
===================================

The top was laid out again on the partition's LEF and timing views written from the final partition, in place of
the views of the placed partition with a trial tree: run 24 on the partition of run 22, run 25 on that of run 23.
These are the top's first routed runs.

Clock tree
----------

Each partition's views carry its own tree as a clock tree path of 1.65 to 2.14 ns at the slow corner, by the edge at
the pin, and the top's tree builder counts it at the partition's clock pin. The top's clk_core tree reaches the partition pins at about
0.74 ns and its own registers at up to 2.55 ns at the slow corner, so that part_port's registers and the partitions'
registers are clocked together. At the fast corner a partition pin is reached at 0.34 ns, and the part_port register
that takes rpt_data[18] at 1.09 ns:

::

   0.01    0.34 ^ u_part0/clk_core (vsm_partition)
   1.03    1.38 v u_part0/rpt_data[18] (vsm_partition)
   0.00    1.09 ^ u_port0/rpt_stage_data[18]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
           0.73   slack (MET)

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Latency (ns)
     - Skew of the tree (ps)
   * - clk_core
     - 4,607, the four partitions' clock pins among them
     - 0.74 to 2.55
     - 128 at the registers
   * - clk_adc
     - 97
     - 0.46 to 0.48
     - 24
   * - clk_ring
     - 281
     - 0.79 to 0.81
     - 11

Routing
-------

Before the global route, 632 antenna diodes were placed beside the partitions' input pins and beside the gates that
partition outputs drive. The global route overflowed on 15 gcell edges, in the strip above the partitions, and the
router finished with no violation in 6 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold, fast (ns)
     - Overflow
     - Router violations
   * - placement, ideal clocks
     - 0.857
     - 
     - 13
     - 
   * - clock tree
     - 0.537
     - 0.102
     - 
     - 
   * - global route
     - 0.655
     - 0.099
     - 15
     - 
   * - detailed route
     - 0.424
     - 0.109
     - 
     - 0
   * - ECO
     - 0.424
     - 0.109
     - 
     - 0

The table is run 25. Run 24, before every port had a buffer, met hold at the fast corner by 0.001 ns after routing,
on the tracking inputs trk_data. The ECO stage, which now also runs when hold is met by less than half the flow's
margin of 0.1 ns, raised it to 0.109 ns.

Sign-off's placement, macros, grid, routing, antenna, parasitics, electrical, corners, slack and clocks checks passed
on the final top, with 0.417 ns of setup and 0.092 ns of hold slack. They time each partition by its views, not
flat.

Open
----

* The top's utilization at placement is 67.3%, from its own netlist, against 62%.
* The DRC and LVS of the merged GDS, and the stricter antenna deck on the partitions' inputs, were not run here.

Top on the routed partition's views
===================================

The top was laid out again on the partition's LEF and timing views written from the final partition, in place of
the views of the placed partition with a trial tree: run 24 on the partition of run 22, run 25 on that of run 23 and
run 27 on that of run 26. Run 28 is run 27's ECO stage again, given sign-off's parasitics of run 27.

Clock tree
----------

Each partition's views carry its own tree as a clock tree path of 1.64 to 2.13 ns at the slow corner, by the edge at
the pin, and the top's tree builder counts it at the partition's clock pin. The top's clk_core tree reaches the
partition pins at about 0.73 ns and its own registers at up to 2.50 ns at the slow corner, so that part_port's
registers and the partitions' registers are clocked together. At the fast corner a partition pin is reached at 0.34 ns, and the part_port register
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
     - 0.73 to 2.50
     - 
   * - clk_adc
     - 97
     - 0.42
     - 6
   * - clk_ring
     - 281
     - 0.74 to 0.76
     - 19

Routing
-------

Before the global route, 632 antenna diodes were placed beside the partitions' input pins and beside the gates that
partition outputs drive. With the layer adjustments of run 26, the global route overflowed on 220 gcell edges of the
reduced capacity, in the strip above the partitions, and the router finished with no violation in 5 s.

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
     - 0.692
     - 0.101
     - 
     - 
   * - global route
     - 0.602
     - 0.101
     - 220
     - 
   * - detailed route
     - 0.320
     - 0.080
     - 
     - 0
   * - ECO of run 28, on sign-off's parasitics
     - 0.290
     - 0.134
     - 
     - 0

The table is runs 27 and 28. Run 24, before every port had a buffer, met hold at the fast corner by 0.001 ns after
routing, on the tracking inputs trk_data, and its ECO raised that to 0.109 ns. Run 25 met setup by 0.424 ns and hold
by 0.109 ns after routing, and sign-off read 0.417 ns and 0.092 ns.

Sign-off read run 27 worse than the flow's own extraction did: 0.108 ns of setup against 0.320, and 0.025 ns of hold
against 0.080. The worst setup path runs from the clamp enable in u_pwr_ctrl to u_part0's reg_addr[2] through a
nor2b_1 that drives 96 fF in 1.32 ns:

::

   1.3164    6.3792 ^ u_port0/_0697_/Y (sg13g2_nor2b_1)
   0.8396    7.2188 ^ u_port0/rebuffer1997/X (sg13g2_buf_2)
   0.1081   slack (MET)

The two extractions give that net and its neighbours the same capacitance within 1%; read in the flow's own
session, sign-off's parasitics give 0.169 ns of setup and 0.054 ns of hold. The ECO stage of run 28 read them,
found hold under the flow's margin of 0.1 ns and repaired it, rerouting 1,901 nets; the ECO now runs whenever
hold is met by less than that margin. Sign-off's placement, macros, grid, routing, antenna, parasitics, electrical,
corners, slack and clocks checks passed on run 28, with 0.082 ns of setup and 0.131 ns of hold slack. They time
each partition by its views, not flat.

Open
----

* The top's utilization at placement is 67.3%, from its own netlist, against 62%.
* Sign-off reads setup at the top up to 0.2 ns worse than the flow's own extraction; the setup margin of the flow
  does not cover that, so the ECO on sign-off's parasitics is part of the top's flow (make layout-top
  ECO_PARASITICS_jamuna_vsm=FOLDER).
* The DRC and LVS of the merged GDS, and the stricter antenna deck on the partitions' inputs, were not run here.

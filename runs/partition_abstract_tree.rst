Partition views without a clock tree
====================================

The first top runs read timing views written straight from the placed partition. The top then failed by 45 ns,
with the worst path starting at a partition's clock pin.

::

   Startpoint: u_part0/clk_core
   Endpoint:   u_port0/rpt_data_q[18]
   slack -45.481

In the slow view every output had two arcs from clk_core: one of 0.5 ns and one of 47.9 to 49.0 ns. The placed
partition has no clock tree yet, so its gated clock is one net of about 3,900 flop clock pins, and the slow view
took the slew and delay of that net into every clock-to-output arc and a minimum pulse width of 98.7 ns.

Each view session now builds a clock tree (clusters of at most 8 sinks, buffers 100 um apart, sg13g2_buf_16 at the
root) and writes the view with propagated clocks. The tree is not kept. Its insertion delay is 2.2 to 3.0 ns at the
slow corner, 1.4 to 1.9 ns typical and 1.1 to 1.5 ns fast, so the views are estimates until the partition's own
tree exists.

.. list-table::
   :header-rows: 1

   * - View
     - Slow clock-to-output of rpt_data[18] (ns)
     - Top worst slack (ns)
     - Top total negative slack (ns)
   * - from the placed partition
     - 47.9 to 49.0
     - -45.481
     - -5545.2
   * - with a trial tree
     - 3.5 to 4.6
     - 1.133
     - 0.000

Both top runs used the top's first synthesis and a partition synthesized from the RTL of that day at TAPS = 8.

Scan chains of release 1.4
==========================

In release 1.3 the top's 4,609 clk_core flops lay on two chains of 2,305 and 2,304 flops, against 962 in every
partition chain, so a full load took 2,305 shift cycles. Four chains would still hold 1,153 flops each. Five hold
at most 922, below the partitions' 962, and more would gain no cycle, since the partitions then set the length of
a load. The top therefore has five clk_core chains, on scan bits 0, 1, 20, 21 and 22. The ports widen from 20 to
23 bits, and bits 0 to 19 keep their chains, so the clk_adc and clk_ring chains and the partitions' chains are
unchanged.

The change touches these parts:

* The RTL widens scan_in and scan_out of jamuna_vsm to 23 bits and ties scan_out[22:20] low like scan_out[3:0].
* The testbench widens its scan vectors with the stimulus unchanged, and a new check misses whenever
  scan_out[22:20] is not 0 while test_mode is low.
* The top's settings give five clk_core chains and the port bit of each chain (scan_chain_bits), which the scan
  stage reads. A level without that setting keeps consecutive bits, and the partition's scan stage, run again,
  gave the same database byte for byte, so no later partition stage ran. The new outputs get the test_mode gate of
  the other top chains (run record: Scan output gates and port buffers), and the new pins join the north scan
  pin group.
* The func, monoff and shift constraints time the new ports like the other clk_core scan ports, and the flow's
  hold allowance covers scan_in[22:20].
* The floorplan check traces each chain on its port bit and misses a chain of more than 1,000 flops. The scan
  shift check expects 23 chains at the top, and the four-state and BIST benches take the wider ports.

The top was synthesized and laid out again (``make LAYOUT_THREADS=4 layout-partition layout-top``) beside the
partition of layout run 64. The scan stage cut the clk_core flops into five strips from west to east::

   scan: chain 0 on clk_core, 922 flops, scan_in[0] to scan_out[0]
   scan: chain 1 on clk_core, 922 flops, scan_in[1] to scan_out[1]
   scan: chain 20 on clk_core, 922 flops, scan_in[20] to scan_out[20]
   scan: chain 21 on clk_core, 922 flops, scan_in[21] to scan_out[21]
   scan: chain 22 on clk_core, 921 flops, scan_in[22] to scan_out[22]

After refinement the five chains walk 64,777 um in all, against 64,559 um for the two chains of release 1.3.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 (layout runs 64 and 65)
     - Five clk_core chains
   * - top clk_core chains (flops)
     - 2,305 and 2,304
     - 922, 922, 922, 922 and 921
   * - top clk_adc and clk_ring chains (flops)
     - 97 and 281
     - 97 and 281
   * - partition chains (flops)
     - 962 each
     - 962 each
   * - longest chain, cycles of a full load
     - 2,305
     - 962
   * - shift cycles of the scan shift check at the top
     - 2,394
     - 1,051
   * - north-edge pins
     - 66
     - 72
   * - top utilization at placement, without and with spares
     - 62.0% and 63.4%
     - 62.0% and 63.5%
   * - top global-route overflow (gcell edges)
     - 29
     - 36
   * - top sign-off setup and hold slack (ns)
     - 0.107 and 0.100
     - 0.217 and 0.119
   * - flat setup and hold slack across both levels (ns)
     - 0.066 and 0.100
     - 0.191 and 0.103

The new pins move each of the other 66 north-edge pins by 1.44 to 4.32 um along the edge, and the layers of the
north edge alternate from pin to pin, so scan_out[19:0] each change layer.

Checks
------

::

   $ make LAYOUT_THREADS=4 check-scan ci-floorplan
     SCAN PASS 4 chains, 1051 shift cycles
     SCAN pwr_down_req low in all 1051 shift cycles, 2106 checks
     SCAN PASS 23 chains, 1051 shift cycles
   SCAN PASS: 4 partition chains alone and 23 chains of the block shift with their traced lengths, pwr_down_req low throughout
   pass scan: 4 chains hold all 3848 scan flops, at most 962 a chain
   pass scan: 7 chains hold all 4987 scan flops, at most 922 a chain
   check_floorplan jamuna_vsm: 0 misses
   floorplan: 0 unlisted misses

The partition's floorplan check keeps its three listed corridor misses. The sign-off items of the top ran with
``signoff run signoff/jamuna_vsm.toml --only bench,gatesim,sdc,constrained,slack,electrical,clocks -j 4``::

   PASS  electrical   28 of 28 items passed, 710 s
   PASS  slack        63 of 63 items passed, 710 s
   PASS  bench        17 of 17 items passed, 724 s
   PASS  constrained  26 of 26 items passed, 821 s
   PASS  clocks       33 of 33 items passed, 821 s
   PASS  sdc          34 of 34 items passed, 822 s
   PASS  gatesim      24 of 24 items passed, 1152 s

The worst setup slack is 0.217 ns in func and monoff and 0.936 ns in shift at the slow corner, and the worst hold
slack 0.119 ns at the fast corner in every mode. The flow's route check after the ECO stage reads 0 router
violations, 0.191 ns of setup and 0.117 ns of hold. ``make equiv-top equiv-layout-top``, ``make check-flat``,
``make check-fourstate`` (six cases on the final netlists and six on the RTL, each checking all 23 scan_out bits)
and ``make check-bist`` pass.

Failures on bad input
---------------------

The floorplan check with the settings of release 1.3 (two clk_core chains) on the placed top of layout run 65
misses both long chains and exits 1::

   MISS chain 0: 2305 flops on clk_core, more than 1000
   MISS chain 1: 2304 flops on clk_core, more than 1000
   MISS scan: 2 of 4 chains whole, 0 scan flops on no chain, 0 on several
   check_floorplan jamuna_vsm: 3 misses

With the new settings on the same layout it also misses the three chains that it lacks (``MISS chain 20: no
scan_in[20]`` and likewise for 21 and 22), 6 misses in all. The scan shift check on the final top netlist of run
65 traces its 20 chains and fails::

   SCAN FAIL: top, 20 of 23 chains traced
     SCAN FAIL chain 20: no expected length given
     SCAN FAIL 6 of 23 chains
   SCAN FAIL: top shift (exit 1)

A copy of the RTL with scan_out[22:20] tied to 3'b100 fails every run of the bench on the new check, first at
191.6 ns::

   MISS 191.6 ns: top scan_out[22:20] 100 is not 0 with test_mode low

Not checked
-----------

The whole sign-off of either level was not run, so DRC, LVS, static IR drop, power, the mutants, coverage and the
sign-off record were not judged on this layout, and the pending row of the top's global-route overflow still gives
run 65's 29 edges. The top's own views and the hand-off were not written again, and the clock tree check and the
idle power check were not run.

Scan shift simulation
=====================

The scan shift check flushes a pattern through every chain of each level in shift mode: test_mode and scan_en
high, every reset released and a 25 MHz clock (40 ns) on every clock port. The sign-off command does not trace
chains, so this check is the only one that shows a chain shifting end to end.

The driver ``scripts/scan_shift/run`` takes the top and partition netlists (``--top`` and ``--partition``, a
Verilog netlist or a database, from which the router writes the netlist). It defaults to the placed databases
and can be pointed at the final netlists. It then does the following for the partition alone and for the top with
the four partitions' netlists in place:

* traces each chain in the netlist (``chains.py``) from scan_out back to scan_in through the scan flops' SCD
  pins, buffers and inverters. At the top it follows the clamp and the input gate of each partition chain into
  the partition's netlist. A chain that ends anywhere but on its own scan_in, or a scan flop on no chain,
  fails. Spare scan flops (instances named ``spare_*``) are counted apart on a ``CHAIN SPARE`` line. Each must
  have every input but CLK tied, through tie cells, buffers or inverters, and RESET_B tied low, or the trace
  fails.
* simulates the netlist with the kit's cell and SRAM models read in place (FUNCTIONAL defined, specify blocks
  off). It shifts 0011 repeated with a run of seven ones from cycle 18 into every scan_in, for the longest
  chain plus 89 cycles. From cycle L on, scan_out of a chain of L flops must show the input of cycle 0 onwards
  exactly. Any other value, an unknown one included, is a miss.
* watches the top's pwr_down_req through the whole shift, at both edges of every cycle and at every change.
  Any value but 0, an unknown one included, fails the top's simulation.
* fails unless 4 chains (partition) and 20 chains (top) are traced, the trace reports no error, every
  simulation prints its pass line and exits 0, and the top's simulation prints that pwr_down_req stayed low.

The simulator command is taken from SIMULATOR, else from the tools include. The first runs gave it in the
environment with three threads, before the tools include had one. Both levels take 5 to 7 s together.

Results
-------

The netlists were written from the placed databases of both levels in ``build/`` at the time of this run.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Traced length (flops)
     - Marker seen after (cycles)
     - Result
   * - partition
     - scan_in[0] to scan_out[0] ... [3]
     - 983, 983, 983, 983
     - 983, 983, 983, 983
     - pass
   * - top, clk_core
     - scan_in[0], scan_in[1]
     - 2,302, 2,301
     - 2,302, 2,301
     - pass
   * - top, clk_adc
     - scan_in[2]
     - 97
     - 97
     - pass
   * - top, clk_ring
     - scan_in[3]
     - 281
     - 281
     - pass
   * - top, partitions 0 to 3
     - scan_in[4] to scan_in[19]
     - 983 each
     - 983 each
     - pass

The four top chains hold 4,981 flops and the partition chains 3,932, every scan flop of each level. The lengths
differ from those of the floorplan document, which were counted on an earlier synthesis.

The check was run again once the partition's constant low-byte flops of res_freq were gone, on the placed
databases of both levels and on the routed partition (``--partition build/vsm_partition/final.odb``, fill cells
included) with the placed top. Both pass.

.. list-table::
   :header-rows: 1

   * - Partition netlist
     - Partition chains (flops)
     - Top chains 0 to 3 (flops)
     - Result
   * - placed, 3,916 scan flops
     - 979 each, alone and in all four instances
     - 2,302, 2,301, 97, 281
     - pass
   * - routed (final), with the placed top
     - 979 each, alone and in all four instances
     - 2,302, 2,301, 97, 281
     - pass
   * - routed (final), with the final top
     - 979 each, alone and in all four instances
     - 2,302, 2,301, 97, 281
     - pass

The last run takes the simulator command from the tools include, which now has one::

   $ scripts/scan_shift/run --top build/jamuna_vsm/final.odb --partition build/vsm_partition/final.odb \
       --work build/checks/scan_shift/final_both
     SCAN PASS 4 chains, 1068 shift cycles
     SCAN PASS 20 chains, 2391 shift cycles
   SCAN PASS: 4 partition chains alone and 20 chains of the block shift with their traced lengths

::

   $ SIMULATOR="<simulator> --threads 3" scripts/scan_shift/run
     SCAN chain 0: length 2302, marker after 2302 cycles, 89 bits compared
     SCAN chain 9: length 983, marker after 983 cycles, 1408 bits compared
     SCAN PASS 20 chains, 2391 shift cycles
   SCAN PASS: 4 partition chains alone and 20 chains of the block shift with their traced lengths

Failures on bad input
---------------------

A copy of the partition netlist with the first flop of chain 2 cut from scan_in[2] (its SCD tied to 0) fails at
both levels, in the trace and in the simulation::

   $ scripts/scan_shift/run --partition build/checks/scan_shift/broken/vsm_partition.v \
       --work build/checks/scan_shift/broken_partition
     CHAIN 2 broken after 983 flops: net 1'b0 has no driver
   SCAN FAIL: partition, 3 of 4 chains traced
     SCAN FAIL chain 2: length 0, marker after -1 cycles, 1028 misses (982 unknown), first at cycle 0
     CHAIN 6 broken after 983 flops: in u_part0: net 1'b0 has no driver
   SCAN FAIL: top, 16 of 20 chains traced
     SCAN FAIL 8 of 20 chains

A copy of the top netlist with the enable of one scan_out clamp tied low (u_port1, bit 1, which carries
scan_out[9]) passes the trace, since the clamp's data input still leads to the partition, and fails in the
simulation::

   $ scripts/scan_shift/run --top build/checks/scan_shift/broken/jamuna_vsm.v --work build/checks/scan_shift/broken_clamp
     SCAN FAIL chain 9: length 983, marker after -1 cycles, 707 misses (0 unknown), first at cycle 985
   SCAN FAIL: top shift (exit 1), see build/checks/scan_shift/broken_clamp/top.log

All three exit 1, and so do a missing simulator command and a missing input::

   SCAN FAIL: no simulator command (SIMULATOR, or SIMULATOR in tools/tools.mk)
   NETLIST FAIL: build/nothing.odb is missing

Final layouts of runs 31 and 33, and of runs 34 and 35
-----------------------------------------------------

The same command on the final databases of layout runs 31 (partition) and 33 (top), rebuilt from commit c388927
on a new machine::

   $ scripts/scan_shift/run --top build/jamuna_vsm/final.odb --partition build/vsm_partition/final.odb \
       --work build/checks/scan_shift/final_both
     SCAN PASS 4 chains, 1068 shift cycles
     SCAN PASS 20 chains, 2391 shift cycles
   SCAN PASS: 4 partition chains alone and 20 chains of the block shift with their traced lengths

On layout runs 34 (partition, one row cut for the well spacing beside u_map0) and 35 (top on its views)::

     SCAN PASS 4 chains, 1068 shift cycles
     SCAN PASS 20 chains, 2391 shift cycles
   SCAN PASS: 4 partition chains alone and 20 chains of the block shift with their traced lengths

Final layouts of runs 43 and 44, with pwr_down_req watched
----------------------------------------------------------

The pwr_down_req watch answers item DR-7 of the design review, and the spare flops prepare the trace for the
spare cells of later layouts. The inputs were copies of the final netlists of layout runs 43 (partition) and 44
(top), as the router wrote them beside the final databases, in ``build/scan/inputs``::

   $ scripts/scan_shift/run --top build/scan/inputs/jamuna_vsm_final.v \
       --partition build/scan/inputs/vsm_partition_final.v --work build/scan/final
     SCAN PASS 4 chains, 1049 shift cycles
     SCAN pwr_down_req low in all 2391 shift cycles, 4786 checks
     SCAN PASS 20 chains, 2391 shift cycles
   SCAN PASS: 4 partition chains alone and 20 chains of the block shift with their traced lengths, pwr_down_req low throughout

The chains trace at 960, 960, 960 and 958 flops in the partition and 2,302, 2,301, 97 and 281 in the top.

Copies of both netlists with spare cells added before ``endmodule`` (a tie-low and a tie-high cell, four
``spare_flop_*`` of sg13g2_sdfrbpq_1 on a leaf clock net with D, SCD and SCE tied low and RESET_B driven by an
inverter from the tie-high cell, and four unconnected NAND and NOR gates) pass, with the spares counted apart at
both levels::

     CHAIN SPARE 4 spare flops on no chain, 0 of them not tied
   SCAN PASS: 4 partition chains alone and 20 chains of the block shift with their traced lengths, pwr_down_req low throughout

The trace before this change failed the same partition copy with ``CHAIN ERROR 4 scan flops on no chain``.

Failures on bad input, pwr_down_req and spares
----------------------------------------------

A copy of the top netlist in which test_mode no longer reaches the gate that drives pwr_down_req (pin A of
``u_pwr_ctrl/_269_``, a sg13g2_nor2b_1 whose B_N input is down_request, tied to 1'b0) traces and shifts every
chain, and fails on pwr_down_req. Its down_request flop starts unknown and then shifts the pattern, so the
output is unknown or 1 at most checks::

   $ scripts/scan_shift/run --top build/scan/broken/jamuna_vsm_pwr_down_req.v \
       --partition build/scan/inputs/vsm_partition_final.v --work build/scan/broken_pwr_down_req
     SCAN FAIL pwr_down_req not 0 at 4541 of 4948 checks (4126 unknown), first in cycle 0
   SCAN FAIL: top shift (exit 1), see build/scan/broken_pwr_down_req/top.log
   SCAN FAIL: pwr_down_req not seen low through the top shift, see build/scan/broken_pwr_down_req/top.log

The spare copies with one more scan flop, named ``hold_flop`` and tied like the spares, fail at both levels,
while the spares are still counted apart::

     CHAIN SPARE 4 spare flops on no chain, 0 of them not tied
     CHAIN ERROR 1 scan flops on no chain, such as ['hold_flop']
   SCAN FAIL: partition, trace errors in build/scan/spares_unchained/partition_chains.txt
     CHAIN ERROR 1 scan flops on no chain, such as ['hold_flop']
   SCAN FAIL: top, trace errors in build/scan/spares_unchained/top_chains.txt

A partition copy with a fifth spare flop whose D input is scan_en fails its trace::

     CHAIN SPARE 5 spare flops on no chain, 1 of them not tied
     CHAIN ERROR spare flop spare_flop_live has D untied (every input but CLK tied, RESET_B low)
   SCAN FAIL: partition, trace errors in build/scan/spares_live/partition_chains.txt

Each of these exits 1. The broken copies lie in the run's build folder and are not kept as tests.

Not checked
-----------

The simulation has no delays, so it shows connectivity and order, not shift timing, which the shift mode's
timing covers. Capture cycles are not run.

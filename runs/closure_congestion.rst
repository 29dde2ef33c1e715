Corridor and global-route congestion
====================================

Layout runs 37 to 44. Both levels passed sign-off on runs 34 and 36, but the partition's corridor segments beside
u_epoch0 to u_epoch3 carried 72%, 76%, 62% and 62% of their tracks at placement, against 60%, and the global route
exceeded the reduced capacity on 2,285 gcell edges in the partition and 491 in the top. A later ECO would have had
no routing room. Each change below was judged on the floorplan check's corridor table at placement and on the
global route's congestion map (scripts/congestion_map.py, drawn from the router's report after repair on the global
routes) before any detailed route.

Cause
-----

The map of run 34 and the nets that span each SRAM segment at placement showed six sources:

* The two tie cells of synthesis: placement repair grew the tie-high net into a buffer tree from one tie cell near
  u_map1 to the constant pins of all six SRAMs, about 20 buffers in the corridor.
* The write-mask decoder, shared by the four epoch SRAMs, whose 64 outputs ran along the corridor.
* Channel A's edge rows beside u_epoch1: 5,464 um2 of cells in three rows of 784 um under the channel's 60%
  density cap. 18 of u_epoch1's 64 read-data registers found no room and were placed north of u_epoch0 (for
  example epoch_data[65] at 16, 896 um), so their nets passed u_epoch0 and crossed the SRAMs at the west edge.
* The mouth of channel C: power_rmw's 48-bit write data and 48-bit mask, registered three times over in the same
  value, and the 96 read-data lines of the map SRAMs shared its 44 um with the write traffic.
* Scan links of the first chain order, walked before placement repair, which buffered 7 of them across u_epoch0.
* In the top, the four port blocks, placed by the register decoder in the east (median x of 2,744 um for u_port0),
  so that the register and residual buses of u_port0 and u_port1 ran over partitions 0 and 1 to their pins.

::

   area (run 34 map)             | gcell edges | nets most often on them
   corridor beside u_epoch0, 1   |         333 | repair buffer nets, top-level logic, u_replay, epoch_data
   channel A                     |         349 | repair buffer nets, epoch_data, top-level logic, u_mbist
   mouth of channel C            |         146 | map_data, repair buffer nets, top-level logic, u_power
   die margin west of the SRAMs  |         160 | repair buffer nets, top-level logic, epoch_data, clock nets

Fixes
-----

* Tie cells: the placement stage rebuilds every tie net from its end loads, at most eight a tie cell placed among
  them, before its repair (the refinement stage already did so after it). Each SRAM now has its own tie cells.
* Write mask (RTL, after freeze, with this report as its reason): sram_256x64 takes the 4-bit nibble index and
  decodes the mask beside the macro, so 4 lines reach each epoch SRAM in place of 64.
* Channel A keeps four edge rows on each side of its placement group instead of three. The group still fits, at 52%
  of its five rows.
* Map write data (RTL, after freeze, same reason): power_rmw registers one 16-bit value and a 2-bit lane, and
  sram_256x48 repeats the value and decodes the mask beside the macro. 18 lines pass the mouth of channel C in
  place of 96, and 78 repeated registers are gone (3,916 to 3,838 registers).
* The placement stage walks the scan chains by location once before its repair.
* Top: a module region for global placement holds each port block in 90 um of strip over its own partition.

One attempt did not help. Run 38 also held u_read0 in a region by u_epoch0's pins. The read word then crossed
both segments in full (u_read_a's word nets beside u_epoch0 rose from 45 to 63), the segments beside u_epoch1 to
u_epoch3 rose to 64%, 61% and 61%, and the region was dropped in run 39.

Results
-------

Corridor at placement, as the floorplan check prints it (nets crossing on 290 Metal2 and Metal4 tracks):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - u_epoch0
     - u_epoch1
     - u_epoch2
     - u_epoch3
     - Partition overflow
   * - 34
     - before
     - 209 (72%)
     - 221 (76%)
     - 181 (62%)
     - 180 (62%)
     - 2,285
   * - 37
     - tie cells before repair, mask decoded per SRAM, four edge rows in channel A
     - 187 (64%)
     - 176 (61%)
     - 166 (57%)
     - 168 (58%)
     - 2,089
   * - 38
     - as 37, with u_read0 held by u_epoch0 and the chains walked before repair
     - 183 (63%)
     - 186 (64%)
     - 176 (61%)
     - 177 (61%)
     - 1,959
   * - 39
     - as 37, with the chains walked before repair
     - 186 (64%)
     - 177 (61%)
     - 166 (57%)
     - 169 (58%)
     - 1,646
   * - 41
     - as 39, with the map write data as value and lane
     - 170 (59%)
     - 180 (62%)
     - 170 (59%)
     - 163 (56%)
     - 1,418
   * - 43
     - as 41, with each synchronizer's stages kept together in its chain
     - 168 (58%)
     - 179 (62%)
     - 169 (58%)
     - 164 (57%)
     - 1,367

Both levels, before and after (layout runs 34 and 36, then 43 and 44). Overflow is counted after the first global
route, before repair; setup and hold are the ECO stage's, at the slow and the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, run 34
     - Partition, run 43
     - Top, run 36
     - Top, run 44
   * - global-route overflow (gcell edges)
     - 2,285
     - 1,367
     - 491
     - 26
   * - setup, ECO stage (ns)
     - 0.087
     - 0.261
     - 0.390
     - 0.382
   * - hold, ECO stage (ns)
     - 0.143
     - 0.136
     - 0.138
     - 0.113
   * - registers after synthesis
     - 3,916
     - 3,838
     - 4,981
     - 4,981
   * - cell area after ECO (um2)
     - 492,336
     - 482,064
     - 510,349
     - 511,140
   * - utilization at placement
     - 61.9%
     - 60.96%
     - 62.5% (run 40)
     - 62.97%

The congestion maps of runs 34 and 43 (partition) and 40 and 44 (top) are committed beside this record as
congestion_partition_34.png, congestion_partition_43.png, congestion_top_40.png and congestion_top_44.png. The
caption of the maps of runs 43 and 44 gives the count of gcell edges over capacity after repair on the global
routes (OVERFLOW) and the worst overflow in tracks (WORST). The maps of runs 34 and 40 were drawn with the same two
figures unlabelled. Their reports no longer exist to draw them again, so that caption was blanked, and their figures
stand in the listing below.

::

   congestion map partition run 34: 1884 gcell edges over capacity, worst by 18 tracks
   area channel_c_mouth: 146 edges; nets most often on them: map_data[] 1485, (repair buffer nets) 915, ...
   congestion map partition run 43: 1439 gcell edges over capacity, worst by 13 tracks
   area channel_c_mouth: 80 edges; nets most often on them: map_data[] 1044, (top-level logic nets) 438, ...
   area west_edge: 68 edges; nets most often on them: (repair buffer nets) 239, epoch_data[] 204, ...
   congestion map top run 40: 185 gcell edges over capacity, worst by 3 tracks
   congestion map top run 44: 25 gcell edges over capacity, worst by 2 tracks

Synchronizers in the scan chains
--------------------------------

The equivalence check of run 41's final partition netlist with the RTL stopped without an answer on its control
rule::

   Verdict: INCONCLUSIVE (exit 2): control-hazard u_ctrl/hold_q[1]$_DFFE_PN1P_ has no partner of its own in the
   golden

Walking the chains before placement repair had put u_ctrl/hold_q[1] ahead of u_rst_sync/held, so that the reset
synchronizer's second stage took its scan data from a register of another cone. With that one scan data pin tied
to 0 in a scratch copy of the netlist the check proved the copy equal. The chain walk now keeps each
synchronizer's second stage right after its first, so that its scan data is its own data net, and run 43 is run
41 with that change: its netlist is proved equal to the RTL. Run 44 is the top on run 43's views with the same
walk. Runs 41 and 42 passed sign-off (setup 0.133 and 0.263 ns, hold 0.139 and 0.087 ns) but are superseded.

An RTL-to-RTL comparison of the partition before and after the map write-data change was tried as well. It differs
at the map SRAMs' data and mask pins in states that no reset sets, where the old 96 write registers could hold
values that the new 18 cannot, and it is not a proof of either change. The bench, coverage, mutants and
equivalence of sign-off on the new RTL stand for both.

Open
----

* The segment beside u_epoch1 carries 179 nets (62%) in run 43. The read word (48 nets there), the search results
  (33) and the power result (16) must pass every epoch SRAM, and with the SRAMs' address and control, the
  configuration of peak search, the memory test and the scan and reset lines they leave no room for the four or
  five nets more that the limit asks. It stays on the pending list with its best figure.
* The partition's global route still exceeds the reduced capacity on 1,367 edges: in the corridor beside u_epoch0
  and u_epoch1, at the east end of channel A, where u_epoch3's read data enters and the read word leaves, and in
  the 2.88 um die margin west of the SRAMs, through which the router takes nets that cross the stack at its west
  end (u_epoch3's westmost read data to u_read_a, clock nets). The top's 26 edges all have free tracks. Detailed
  routing closes both levels with no violation. Both stay on the pending list.
* The partition's utilization at placement is 60.96%, against 61% to 63%, with its outline as frozen. It is on the
  pending list. The top's is 62.97%.
* At the ECO stage the partition's setup slack rose from 0.087 to 0.261 ns, and the top's fell from 0.390 to
  0.382 ns. Hold fell from 0.143 to 0.136 ns in the partition and from 0.138 to 0.113 ns in the top, where the
  port blocks now sit by their partitions' pins. The sign-off figures are in the record of the sign-off on layout
  runs 43 and 44.

Partition floorplan of release 1.4
==================================

Layout run 64 of release 1.3.1 left three east-corridor segments at 62 to 66% of their tracks at placement and
1,415 gcell edges over the reduced capacity at global route, in the corridor beside the epoch SRAMs and at the
east end of channel A (congestion_partition_64.png). Release 1.4 stacks the partition afresh. Each candidate below
was placed and routed globally on the same netlist, and judged by the floorplan check's corridor table and by the
router's overflow after repair (``overflow_gcell_edges`` in the global route's summary).

Cause
-----

Two causes stood out in run 64, from the nets that cross each corridor segment (grouped by their driver, through
buffers) and from the nets on the congested gcell edges:

* Beside u_epoch0 and u_epoch1, 30 nets of search results, 16 of the power result and 10 of peak search's
  configuration passed every epoch SRAM, because the map SRAMs and the units that use them sat at the south end
  and power_calc and search_result sat north of the stack.
* Channel A, closed by two 784 um epoch SRAMs, took in the 64-bit word of u_epoch3 from channel B through its east
  mouth and sent the selected word back out through the same mouth, beside the address, write data and memory test
  of its own two SRAMs. Its mouth saw about 300 nets against about 180 horizontal tracks of Metal3 and Metal5 after
  the layer adjustments.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Corridor beside epoch SRAMs
     - Overflow (gcell edges)
   * - run 64
     - map SRAMs south, u_read_a for u_epoch1 to u_epoch3 in channel A
     - 58 to 66%
     - 1,415
   * - 1
     - map SRAMs above the epoch SRAMs, RTL as before
     - 39 to 44%
     - 1,715
   * - 2
     - as 1, with u_read0 and replay's read word register beside the map SRAMs
     - 47 to 61%
     - 2,167
   * - 3
     - as 1, channels 60 to 85 um tall
     - 50 to 54%
     - 1,681
   * - 4
     - epoch SRAMs in facing pairs, read select and memory test by pair, read word register in channel A
     - 38 to 42%
     - 521
   * - 5
     - as 4, read word register at the east end of channel A, read select west of it
     - 38 to 50%
     - 1,810
   * - 6
     - as 4, read word register in the corridor beside channel A
     - 46 to 76%
     - 767
   * - 7
     - as 4, channel A 70 um, channel C 51 um, a region for the map pin logic in channel C
     - 39 to 41%
     - 182
   * - 8
     - as 7, channel A 82 um, channel C 59 um, the map side's region from the top of u_map1
     - 40 to 43%
     - 108
   * - 9
     - as 8, corridor blockage at 35% instead of 50%
     - 38 to 42%
     - 24
   * - 10
     - as 9, channel C 63 um (run 69)
     - 37 to 44%
     - 10
   * - 11
     - as 10, channel C 70 um
     - not recorded
     - 125
   * - 12
     - as 10, the corridor's density cap also beside u_map1
     - 38 to 42%
     - 129
   * - 13
     - as 10, u_mbist/u_group_c in channel C
     - not recorded
     - 224

Moving the map SRAMs north removed the map side's buses from the corridor at once (trial 1), but the overflow moved
into the channels. In channel C, the map channel, it came from cells of the taps and of replay that placement had
put there, and in channel A from the word of channel B and the select of three SRAMs (u_read_a). Wider channels
alone drew in more outside logic (trial 3).

The fix that held is a change of what each channel holds (trial 4). The epoch SRAMs face each other in pairs, so
each pair's read select and memory test lie in its own channel (u_read_a and u_mbist/u_group_a for u_epoch0 and
u_epoch1, u_read_b and u_mbist/u_group_b for u_epoch2 and u_epoch3), and only one word leaves each channel. Replay
ORs the two words in its read word register, which the channel_a group keeps in channel A. The RTL change is a
regrouping with the same function, latency and fault numbering. Keeping the register at the mouth or in the
corridor instead (trials 5 and 6) crowded the corridor. A placement region then kept the taps and replay out of
channel C during global placement (trial 7), and the channel heights, the map side's region and the corridor's
density cap came from the congested edges of each trial (trials 8 to 10).

The last ten edges are each one track over: three at the mouth of channel C, where the map read data turns into
power_rmw and peak_search, five in the corridor and at its north end, and two at the north-east corner of u_map0.
Three further changes aimed at them (trials 11 to 13) each moved the congestion elsewhere and made it worse, so
run 69 keeps trial 10. The detailed route of trial 10 closed with no violation.

Placement and the congestion after repair, trial 10:

::

   pass utilization 61.3% (cells 463106 um2 over rows 755219 um2), target 62.0% within 1.0
   pass corridor beside u_epoch0/u_macro | 502.7 to 621.5 | 69.9 | 290 | 107 | 37%
   pass corridor beside u_epoch1/u_macro | 302.4 to 421.2 | 69.9 | 290 | 128 | 44%
   pass corridor beside u_epoch2/u_macro | 181.4 to 300.2 | 69.9 | 290 | 116 | 40%
   pass corridor beside u_epoch3/u_macro | 3.8 to 122.6 | 69.9 | 290 | 0 | 0%
   overflow_gcell_edges 10

Scan reordering also had to follow the chains through the delay cells and pairs of inverters that placement repair
puts on the scan data nets: the new placement gave both, and the refinement stage stopped on a chain whose output
it could no longer trace.

Run 69
------

Run 69 is trial 10 with two further changes, made on the RTL of release 1.4 (the read select by pair, the map
gates, power_calc and the flat-timing fixes), whose new netlist took the same settings to 330 edges: channel A 90
um tall, since the word of channel B and replay's read word pass along it, and the corridor's density cap at 28%.
Trials on that netlist read 347 edges with the map side's region from the top of u_epoch0, 234 with channel A at 90
um and the cap at 28%, and 244 with a region for capture east of u_map1. On the final RTL run 69 overflows on 128
edges, at most four tracks over, 85 of them in the corridor beside u_epoch1 and u_epoch2, and routes with no
violation (congestion_partition_69.png). The global route's count swings by tens to hundreds of edges when the
netlist or a region moves, so the last edges are listed with their cause in signoff/pending rather than chased
further in this release.

.. image:: congestion_partition_69.png
   :width: 400

::

   pass corridor beside u_epoch0/u_macro | 510.3 to 629.1 | 69.9 | 290 | 125 | 43%
   pass corridor beside u_epoch1/u_macro | 302.4 to 421.2 | 69.9 | 290 | 133 | 46%
   pass corridor beside u_epoch2/u_macro | 181.4 to 300.2 | 69.9 | 290 | 112 | 39%
   overflow_gcell_edges 128

Outline at RTL freeze
=====================

Both levels were synthesized from the frozen RTL (commit f7ed302) and placed on the outline of the first synthesis.
The floorplan check then read the partition at 61.4% and the top at 67.4%:

::

   pass utilization 61.4% (cells 471457 um2 over rows 767881 um2), target 62.0% within 1.0
   MISS utilization 67.4% (cells 472076 um2 over rows 700357 um2), target 62.0% within 1.0

The top's netlist had grown by part_port's qualification stages after its outline was set, so its 53 strip rows were
too few. The partition keeps its width and loses two rows at the north end (run 29). The top's strip then needs 57
rows, which a 2:1 die reaches with the partitions 21.6 um apart in place of 17 um (run 30). Rows that the halos of
two neighbouring partitions would leave between them, 1.6 um wide, are no longer made. The derivation is given in
the floorplan document, Partition, Outline and Top, Outline.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Rows
     - Utilization at placement
     - Setup after the ECO (ns)
     - Hold after the ECO (ns)
     - Router violations
   * - partition, before
     - 860.16 x 1530.90
     - 403
     - 61.4%
     - 
     - 
     - 
   * - partition, run 29
     - 860.16 x 1523.34
     - 401
     - 61.9%
     - 0.196
     - 0.134
     - 0
   * - top, before
     - 3501.64 x 1750.82
     - 53
     - 67.4%
     - 
     - 
     - 
   * - top, run 30
     - 3515.44 x 1757.72
     - 57
     - 62.2%
     - 0.476
     - 0.140
     - 0

The partition's first detailed route on the new outline missed setup by 0.914 ns on one endpoint, a memory test
address register, whose input net the incremental global route had detoured after repair had met it (-1.128 ns at
the end of the global route stage). Setup is now repaired once more on the new routes when the incremental route
leaves it negative. The detailed route then met setup at 0.169 ns:

::

   pass vsm_partition router violations 0
   pass vsm_partition setup slack 0.169 ns at the slow corner
   pass vsm_partition hold slack 0.075 ns at the fast corner

The four epoch segments of the corridor carry 224, 221, 180 and 190 nets on 290 tracks at placement (77%, 76%, 62%
and 66%), against 60%, and remain listed misses together with the corridor's width of 69.9 um. The partition's global
route overflows on 2,227 gcell edges, against 1,609 on the outline of the first synthesis.

From placement to the final database the partition took 1, 6, 9, 164, 3 and 24 s for refinement, clock tree, global
route, detailed route, fill and ECO, and the top 1, 8, 4, 9, 3 and 8 s. Both levels together, from synthesis to the
final GDS with the partition's views, took about 8 minutes at eight threads.

Sign-off's timing, DRC and LVS have not read these layouts, and the ECO of run 30 ran on the flow's own extraction.

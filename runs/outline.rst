Outline from the first synthesis
================================

The partition's outline was first set for TAPS = 12, which the RTL had as its default, and then for TAPS = 8, which
brings the partition nearest 26,000 cells (25,184). Each outline was checked by a placement run of both levels.

A partition with 476,177 um2 of cells at placement needs 768,000 um2 of rows at 62%. Its SRAMs, their halos and
the rows they cut take 533,661 um2 of the core whatever its width. A corridor of 60 um gives a core 844.32 um wide
and 1542 um tall. The top's die is then 3455.32 um wide and, at 2:1, 1727.66 um tall, which leaves a north strip of
159 um for 433,000 um2 of top cells: 79%. A wider partition is shorter and leaves more strip:

.. list-table::
   :header-rows: 1

   * - Corridor (um)
     - Partition (um)
     - Die (um)
     - Strip rows
     - Partition utilization
     - Top utilization
   * - 60
     - 850.08 x 1549.80
     - 3455.32 x 1727.66
     - 42
     - 61.8%
     - 79.3%
   * - 68
     - 858.24 x 1534.68
     - 3487.96 x 1743.98
     - 50
     - 61.9%
     - 65.9%
   * - 70, partitions 17 um apart
     - 860.16 x 1530.90
     - 3501.64 x 1750.82
     - 53
     - 61.9%
     - 62.0%

These are estimates from the areas of the first placement. The chosen outline placed at 62.0% and 61.9%. The
corridor misses the targeted 40 to 60 um by 10 um. At TAPS = 12 the same targets asked for a corridor of 118 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition outline (um)
     - Utilization
     - Worst slack (ns)
   * - TAPS = 12 on a core 872.64 um wide
     - 878.40 x 1583.82
     - 68.6%
     - 0.021
   * - TAPS = 12 on a core 902.40 um wide
     - 908.16 x 1632.96
     - 61.9%
     - -0.047
   * - TAPS = 8 on the TAPS = 12 outline
     - 908.16 x 1632.96
     - 50.9%
     - -0.495
   * - TAPS = 8 on its own outline
     - 860.16 x 1530.90
     - 62.0%
     - 0.023

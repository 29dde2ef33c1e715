Map read-data gates of release 1.4
==================================

The read-data bank of each map SRAM (g_map_data[k] in vsm_partition) sits behind a clock gate whose enable is a
register loaded from the SRAM's access enables. Up to release 1.3.1 that register took power_rmw's memory enable,
which is set for the write-back of a cell as well as for its read, so the bank was clocked in the cycle after each
write-back too. A write leaves the macro's output word as it was, so the bank reloaded the word that it already
held (design review, row RV-2). The enable now takes power_rmw's memory enable only together with its read enable,
beside peak_search's reads and BIST as before, and the specification's rule table (Memories) gives each SRAM's gate
as the RTL opens it. No other RTL changed in this step.

Measurement
-----------

The partition was laid out from this change alone, with the flow, constraints and floorplan of release 1.3.1
(``make LAYOUT_THREADS=4 layout-partition``), and sign-off's power item was run on it alone::

   $ signoff run signoff/vsm_partition.toml --only power -j 4 --out build/so_rv2_power
   PASS  power        3 of 3 items passed, 669 s
           note: activity is counted from 1.07653e+06 to 2.28378e+06 ns of the run's 2.39873e+06
   figures: power_mw=40.276

To split the figure by unit, layout run 64 was rebuilt on the same machine from an export of the release 1.3.1
sources. Its final DEFs at both levels came out with the sha256 sums that the bench record of release 1.3.1 gives,
and the same power item read 40.7096 mW, the figure of release 1.3.1. ``scripts/power_breakdown.py`` on both
sign-off folders gives:

.. list-table::
   :header-rows: 1

   * - Part of the partition
     - Run 64 (mW)
     - This change (mW)
     - Change (mW)
   * - the two map read-data banks
     - 0.007
     - 0.004
     - -0.003
   * - clock tree buffers
     - 8.715
     - 8.307
     - -0.408
   * - the eight taps
     - 15.579
     - 15.528
     - -0.051
   * - everything else
     - 16.409
     - 16.437
     - +0.028
   * - partition
     - 40.710
     - 40.276
     - -0.434

Each map bank is now clocked in 0.4% of the sweep's cycles instead of 0.8% (one read in each of the eight
updates of a pass, in the passes of that map's Doppler bins), and its 48 registers draw half what they did. That
is the whole of the change's own saving, 0.003 mW. The other 0.431 mW come from a different layout: synthesis of
the changed netlist moved the placement, and the tree builder made 1,149 clock cells where run 64 has 1,215. A
layout of the unchanged RTL with another placement would scatter by as much, so this figure is not a gain of the
change, and the next layouts of release 1.4 will give their own.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 64 (mW)
     - This change (mW)
   * - internal
     - 28.614
     - 28.288
   * - switching
     - 12.077
     - 11.970
   * - clock
     - 8.834
     - 8.428
   * - sequential
     - 21.568
     - 21.497
   * - combinational
     - 8.305
     - 8.348
   * - SRAM
     - 2.003
     - 2.003

Checks
------

On this layout of the partition and the top laid out again on its views, the bench passed at both levels on the
RTL, and gatesim passed on the synthesized and final netlists (24 of 24 items at each level), so the memory enable
check of the SRAM models still holds. Synthesis and both layouts are proved equal to the RTL (``make
equiv-partition equiv-top equiv-layout-partition equiv-layout-top``). The partition's own setup slack after the ECO
stage is 0.103 ns (0.248 ns in run 64) and its hold slack 0.104 ns, and the flat timing check passes with 0.103 ns
of setup at the slow corner, on power_calc's squarer inside the partition.

The top's sign-off still counts each partition at run 64's 40.710 mW (its power settings), and no top power was
measured on these layouts.

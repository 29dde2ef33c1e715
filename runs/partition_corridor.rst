Partition placement and the east corridor
=========================================

The partition placed on its final outline meets timing at placement, with slack 0.00 ns on the SRAM read paths,
and holds 61.8% of its rows. The trial global route after placement, without clock nets, leaves 4,923 gcell edges
over capacity, 4,101 of them over the SRAMs. The floorplan check counts the nets that must pass each epoch SRAM in
the east corridor:

::

   corridor segment | y (um) | width (um) | Metal2+Metal4 tracks | nets crossing | share
   MISS corridor beside u_epoch0/u_macro | 733.3 to 852.1 | 69.9 | 290 | 354 | 122%
   MISS corridor beside u_epoch1/u_macro | 612.4 to 731.1 | 69.9 | 290 | 338 | 117%
   MISS corridor beside u_epoch2/u_macro | 449.8 to 568.6 | 69.9 | 290 | 238 | 82%
   MISS corridor beside u_epoch3/u_macro | 328.9 to 447.6 | 69.9 | 290 | 213 | 73%

Beside u_epoch0 the 354 nets are 164 of epoch read data and its select, about 100 repair buffers on the same paths,
37 of power_rmw and peak_search, 26 of mbist, 15 of the write side and 5 of the scan chains. replay selects the
read word from all four pin registers in one step (word3 from epoch_data[select2]), so the pin registers of
u_epoch1 to u_epoch3 send up to three 64-bit words past u_epoch0, where the corridor was sized for one. The fix lies in the
RTL: a select that follows the stack, with u_epoch2 and u_epoch3 merged by channel A, then u_epoch1, then u_epoch0
at the tap region, registered where timing needs it. mbist's compare and the map side's pin registers can likewise
stay beside their SRAMs.

The first run of this outline stitched the chains on a first placement and then placed the design again by timing,
which moved the flops away from the order they were stitched in. The chains are now stitched once, on the legal
places of the one timing-driven placement, and 5 chain links pass u_epoch0.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst slack (ns)
     - Worst hold slack (ns)
     - Utilization
     - Congested gcell edges
     - Nets beside u_epoch0
   * - stitched, then placed again
     - 0.023
     - -0.692
     - 62.0%
     - 6,395
     - 417
   * - placed once, stitched on legal places
     - 0.000
     - -0.663
     - 61.8%
     - 4,923
     - 354

Routing was not run. The hold misses are SRAM data inputs before any hold repair.

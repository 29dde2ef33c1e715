Partition datapath along the SRAM stack
=======================================

The partition was placed on the restructured RTL, in which every piece of the datapath that serves an SRAM sits
in its own instance by that SRAM's pins (see the floorplan document, SRAM stack and East corridor). The outline,
stack, blockages and pins are those of run 10.

Cause
-----

In run 10 the read word was selected from all four pin registers in one step, the capture packers drove 64-bit
write data from the north band to all four epoch SRAMs, and the memory test shared port registers between SRAMs
whose pins face opposite channels. Up to three read words and their repair buffers passed u_epoch0.

Fix
---

The read word is selected in channel A and beside u_epoch0's pins, one registered stage each. Capture writes each
4-bit sample into its nibble under the bit mask, so the 64-bit packers are gone. The memory test has port
registers and compares for each channel. The power result goes south as one 16-bit word, and the search results
go north as one 32-bit word a cycle. The testbench passes all its runs on this RTL, and MAP_CYCLES reads 196,655
against 196,653 before (the limit is 197,760).

A first split kept the packers, replicated the march in every group and staged the search results in the north.
It added 397 registers and placed at 62.5% with a worst slack of -0.34 ns and 348 nets beside u_epoch0, so it was
not taken further.

Placement without guidance (run 12) put u_read_a and the compares of channels A and B by the tap region, so the
pin registers' words still crossed. Run 13 holds them in the middle rows of their channel with placement groups.
On an earlier form of this RTL, groups that also took the pin registers and covered the whole channel were tried
first. Placement keeps every
cell outside a group out of its region, so the buffers that repair adds on the SRAM read data were pushed north
of u_epoch0, and the count rose to 776 nets beside u_epoch0 at a worst slack of -1.38 ns. That version was not
kept.

Results
-------

::

   corridor segment | y (um) | width (um) | Metal2+Metal4 tracks | nets crossing | share
   MISS corridor beside u_epoch0/u_macro | 733.3 to 852.1 | 69.9 | 290 | 299 | 103%
   MISS corridor beside u_epoch1/u_macro | 612.4 to 731.1 | 69.9 | 290 | 318 | 110%
   MISS corridor beside u_epoch2/u_macro | 449.8 to 568.6 | 69.9 | 290 | 228 | 79%
   MISS corridor beside u_epoch3/u_macro | 328.9 to 447.6 | 69.9 | 290 | 220 | 76%

.. list-table::
   :header-rows: 1

   * - Run
     - Cells after synthesis
     - Worst slack (ns)
     - Utilization
     - Congested gcell edges
     - Nets beside u_epoch0, u_epoch1, u_epoch2, u_epoch3
   * - 10, before
     - 25,184
     - 0.000
     - 61.8%
     - 4,923
     - 354, 338, 238, 213
   * - 12, restructured
     - 25,171
     - 0.002
     - 61.3%
     - 3,091
     - 284, 313, 223, 232
   * - 13, restructured, channel groups
     - 25,171
     - -0.011
     - 61.5%
     - 3,487
     - 299, 318, 228, 220

Beside u_epoch0 in run 13, epoch read data fell from 153 nets to 22 and the selected word takes 61. The
segments remain over 60%. Of the 110 repair buffers there, 20 carry the tie-high net of the SRAMs' constant pins
from one tie cell near u_map1 to all six SRAMs, and 18 carry u_epoch1 read data to pin registers that found no
room in channel A's edge rows. The power stream takes 32 nets, as placement put the multiplier by the map SRAMs.

Open
----

* The corridor is over its limit in all four epoch segments. A tie cell beside each SRAM, room in channel A's
  edge rows for u_epoch1's pin registers, and the multiplier held by the taps are the next steps.
* The worst slack of -0.011 ns (u_epoch1 to a pin register) is within the 5% allowed at placement.
* The search results now reach PEAK0, PEAK1 and MAP_SUM one cycle apart, and search_done follows 3 cycles later
  than before. An abort in those cycles still updates the three registers but drops search_done.
* Routing, equivalence of the new netlist and the top's re-placement on the new views were not run here. The
  floorplan check's run on the top reported a utilization of 67.5% from the top's own netlist.

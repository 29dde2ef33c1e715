Partition routing
=================

The partition was first taken from its placement (run 13's flow, on the synthesis of that day) through the clock
tree and a global route with the layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5. The global
route left 4,469 gcell edges over capacity, and a detailed route of it was stopped after 18 rounds (run 14):

::

   [WARNING DRT-9910] 3007 violations are left after 18 rounds; this call does not close the route.
   Metal Spacing       22     75     37      0   1650
   Short               62     65     93      0    965

Cause
-----

Most of the overflow lay in the east corridor beside u_epoch0 and u_epoch1 and in the columns over the west
end of those SRAMs, where nets that found no corridor track were led over the macros. The nets beside u_epoch0 were
traced back through their buffers to their drivers:

.. list-table::
   :header-rows: 1

   * - Nets beside u_epoch0
     - Driver
     - Cause
   * - 64
     - u_read_a word register
     - the selected read word, as planned
   * - 25
     - one tie-high cell
     - placement repair grew one tie cell into a buffer tree to 3,223 loads across the block
   * - 41
     - epoch read-data registers
     - registers of u_epoch1 placed north of u_epoch0, reached through the corridor
   * - 48
     - u_power_calc
     - the power calculation placed south, by the map SRAMs, so that its 320 input bits crossed
   * - 43
     - write-mask gates and address gates
     - one decoder gate for all four epoch SRAMs, placed by the capture unit in the north

Channel A's middle rows belong to the region of u_read_a and u_mbist/u_group_a. The region's box ended inside a row
on each side, the legalizer then took those rows for the region too, and only two rows on each side
were left for 64 pin registers, their hold cells and the repair buffers. The registers that found no room there went
north of u_epoch0.

Fix
---

* Global placement holds u_power_calc in a region of 300 by 270 um above u_epoch0 against the east edge, and
  u_power, u_search and u_mbist/u_group_c east of the map SRAMs. The refinement stage removes these regions again.
* The channel regions are trimmed to whole rows, and channel A is 55.1 um wide instead of 43.8, so that the region
  and three rows on each side fit.
* A refinement stage after placement puts each read-data register at its SRAM pin without the buffers and inverter
  pairs that placement repair had put in front of it, copies every gate that feeds several SRAMs from shared inputs
  once for each SRAM, rebuilds the tie nets with one tie cell for at most eight loads, and reorders the scan chains
  on the new places.
* Signals may use Metal1. Runs 17 to 25 reduced the global route's capacity by 0.3, 0.3, 0.15 and 0.15 on Metal2
  to Metal5; run 26 went back to 0.65, 0.5, 0.15 and 0.15.

Each step was judged at global route. Runs 15 to 20 used the synthesis of run 13, runs 21 to 23 and 26 the synthesis
with the 24-bit frequency carried without constant flops.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup at global route (ns)
   * - 14
     - none
     - 4,469
     - -0.431
   * - 15
     - tie cells in clusters
     - 3,568
     - -0.550
   * - 16
     - and module regions
     - 3,380
     - -0.798
   * - 17
     - and read registers at their pins, adjustments of 0.3
     - 1,743
     - -0.591
   * - 18
     - and shared gates copied, chains reordered
     - 1,260
     - -0.577
   * - 19
     - as 18, with the corridor kept free of cells
     - 2,149
     - -1.048
   * - 20
     - as 18, with Metal1
     - 1,146
     - -0.890
   * - 21
     - as 20, with channel A at 55.1 um and regions on whole rows
     - 899
     - -0.304
   * - 22
     - and the read nets taken straight and kept from repair
     - 601
     - 0.258
   * - 23
     - and a buffer at every port, repair with 20% of the capacitance limit in hand
     - 549
     - 0.181
   * - 26
     - as 23, with adjustments of 0.65, 0.5, 0.15 and 0.15
     - 1,609
     - 0.332

Keeping the corridor free of cells (run 19) was worse: the repair buffers that had split long nets there moved to
both ends, and their nets then crossed whole. Widening channels A and C without trimming the regions gave 1,179.

Run 20 routed with no violation in 4 minutes, but at -0.937 ns of setup. Its worst paths ran from u_epoch1 through a
buffer of 1.02 ns to a read-data register north of u_epoch0. The SRAM Liberty limits A_DOUT to 6.4e-14 pF, which no
wire meets, so placement repair had strung buffers and inverter pairs on all 352 read paths; the walk back to the
SRAM stopped at the first inverter and left those registers in place. From run 22 on the chains are removed and the
read nets are left out of further repair.

Results
-------

Run 23 routed with no violation in 29 s. The ECO stage, in two rounds of repair on extracted wires, left no slew or
capacitance miss but the SRAM outputs'. Run 26 counts its overflow against the smaller capacity of the stronger
adjustments, but the global route leaves Metal2 and Metal3 to the router's pin access and puts the long wires
higher: the router closed in 17 s and setup after the route was 0.204 ns instead of 0.050 ns. Run 26 is kept, and
the table gives its stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold, fast (ns)
     - Overflow
     - Router violations
   * - clock tree
     - 0.338
     - 0.100
     - 
     - 
   * - global route
     - 0.332
     - 0.100
     - 1,609
     - 
   * - detailed route
     - 0.204
     - 0.057
     - 
     - 0
   * - ECO
     - 0.210
     - 0.140
     - 
     - 0

Sign-off's placement, macros, grid, routing, antenna, parasitics, corners, slack and clocks checks passed on run 23
before the ECO ran in rounds, with 0.094 ns of setup and 0.135 ns of hold slack. Its electrical check then found one
repair buffer at 310.7 fF against 300, whose routed load the repair had underestimated; the ECO's second round
removed it. On the ECO's result of run 23 all ten of these checks passed, electrical included, with 0.096 ns of
setup and 0.135 ns of hold slack. Given sign-off's parasitics of that partition, the ECO stage read the same 0.095 ns
and 0.135 ns and changed nothing; its own extraction had read setup 35 ps worse.

Route check on a bad input
--------------------------

The route check was given a stage folder without a router report, and then a summary with a figure that is not a
number. It failed both times with exit status 2:

::

   MISS vsm_partition route unreadable: no router report /tmp/bad/reports/drc.rpt
   MISS vsm_partition route unreadable: line 'setup_wns_slow_ns x' in /tmp/bad/reports/summary.txt

Open
----

* The corridor beside u_epoch0 and u_epoch1 still carries 74% and 76% of its tracks at placement, against 60%. It
  routes, with 1,609 overflowing gcell edges at global route under the stronger adjustments.
* The write-mask decoder is shared by the four epoch SRAMs in the RTL; the refinement copies its last gates, but
  decoding inside each SRAM's wrapper would remove these crossings at the source.
* DRC and LVS of the partition's GDS were not run here.

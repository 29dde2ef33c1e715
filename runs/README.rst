Runs
====

Layout runs to placement, at slow_1p08V_125C with ideal clocks. Overflow is the number of gcell edges over
capacity in a trial global route of the placed design without its clock nets. Nothing is routed yet, so no run has
a DRC count. Area is the standard-cell area at placement, and the utilization beside it counts that area over the
placement rows.

.. list-table::
   :header-rows: 1

   * - Run
     - Level and netlist
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - partition, development netlist
     - place
     - -1.185
     - -66.5
     - not recorded
     - not recorded
     - not routed
     - 522,339 (63.3%)
     - partial blockages
   * - 2
     - partition, development netlist
     - place
     - -0.159
     - -0.906
     - -0.593
     - not recorded
     - not routed
     - 518,891 (62.9%)
     - partial blockages
   * - 3
     - top, first synthesis, views without a tree
     - place
     - -45.481
     - -5545.2
     - 0.195
     - not recorded
     - not routed
     - 434,701 (67.3%)
     - partition views
   * - 4
     - top, first synthesis, views with a trial tree
     - place
     - 1.133
     - 0.000
     - 0.146
     - not recorded
     - not routed
     - 433,524 (67.1%)
     - partition views
   * - 5
     - partition, first synthesis at TAPS = 12
     - place
     - 0.021
     - 0.000
     - -0.653
     - not recorded
     - not routed
     - 577,456 (68.6%)
     - outline
   * - 6
     - partition, TAPS = 12, outline for TAPS = 12
     - place
     - -0.047
     - -0.067
     - -0.667
     - not recorded
     - not routed
     - 577,672 (61.9%)
     - outline
   * - 7
     - partition, first synthesis at TAPS = 8, outline for TAPS = 12
     - place
     - -0.495
     - -3.569
     - -0.686
     - not recorded
     - not routed
     - 475,219 (50.9%)
     - outline
   * - 8
     - partition, TAPS = 8, own outline
     - place
     - 0.023
     - 0.000
     - -0.692
     - 6,395
     - not routed
     - 476,177 (62.0%)
     - outline, partition corridor
   * - 9
     - top, first synthesis, final outline
     - place
     - 1.448
     - 0.000
     - 0.195
     - 29
     - not routed
     - 433,331 (61.9%)
     - outline
   * - 10
     - partition, TAPS = 8, chains stitched on legal places
     - place
     - 0.000
     - 0.000
     - -0.663
     - 4,923
     - not routed
     - 474,438 (61.8%)
     - partition corridor
   * - 11
     - top, first synthesis, chains stitched on legal places
     - place
     - 1.534
     - 0.000
     - 0.196
     - 26
     - not routed
     - 432,856 (61.8%)
     - floorplan check
   * - 12
     - partition, datapath along the SRAM stack
     - place
     - 0.002
     - 0.000
     - -0.599
     - 3,091
     - not routed
     - 471,056 (61.3%)
     - partition datapath
   * - 13
     - partition, datapath along the SRAM stack, channel groups
     - place
     - -0.011
     - -0.011
     - -0.588
     - 3,487
     - not routed
     - 472,261 (61.5%)
     - partition datapath

Records:

* Partition: partial blockages and the legalizer (runs 1 and 2)
* Partition views without a clock tree (runs 3 and 4)
* Outline from the first synthesis (runs 5 to 9)
* Partition placement and the east corridor (runs 8 and 10)
* Floorplan check on a bad input (runs 10 and 11)
* Partition datapath along the SRAM stack (runs 12 and 13)

A whole layout of both levels to placement, partition views included, takes under a minute at eight threads:
partition floorplan, grid, scan and place stages of 0, 0, 3 and 5 s, its four views 21 s, and the top's stages
0, 0, 3 and 3 s.

Runs
====

Layout runs. Runs 1 to 13 end at placement, at slow_1p08V_125C with ideal clocks; their overflow is the number of
gcell edges over capacity in a trial global route of the placed design without its clock nets, and their hold is
from before any hold repair. From run 14 on, WNS and TNS are at the slow corner and hold at the fast corner, at the
stage named, and the overflow is that of the global route after the clock tree. DRC is the router's violation count
after detailed routing. Area is the standard-cell area at the stage named, fill and decap cells aside and spare
cells (from run 45) in, and the utilization beside it counts that area over the placement rows.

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
   * - 14
     - partition, synthesis of run 13, placement of run 13
     - detailed route, stopped
     - -0.431
     - -4.305
     - 0.100
     - 4,469
     - 3,007
     - 493,281 (64.2%)
     - partition routing
   * - 15
     - partition, tie cells in clusters
     - global route
     - -0.550
     - -7.265
     - 0.100
     - 3,568
     - not routed
     - 491,107 (64.0%)
     - partition routing
   * - 16
     - partition, and module regions
     - global route
     - -0.798
     - -14.430
     - 0.063
     - 3,380
     - not routed
     - 495,663 (64.5%)
     - partition routing
   * - 17
     - partition, and read registers at their pins
     - global route
     - -0.591
     - -3.887
     - 0.007
     - 1,743
     - not routed
     - 492,599 (64.1%)
     - partition routing
   * - 18
     - partition, and shared gates copied, chains reordered
     - global route
     - -0.577
     - -2.056
     - -0.000
     - 1,260
     - not routed
     - 492,630 (64.2%)
     - partition routing
   * - 19
     - partition, run 18 with the corridor free of cells
     - global route
     - -1.048
     - -25.752
     - -0.006
     - 2,149
     - not routed
     - 492,102 (64.1%)
     - partition routing
   * - 20
     - partition, run 18 with Metal1 for signals
     - detailed route
     - -0.937
     - -13.149
     - 0.043
     - 1,146
     - 0
     - 491,730 (64.0%)
     - partition routing
   * - 21
     - partition, new synthesis, channel A of 55.1 um
     - ECO
     - -0.005
     - -0.005
     - 0.136
     - 899
     - 0
     - 494,711 (64.4%)
     - partition routing
   * - 22
     - partition, read nets straight from the SRAMs
     - ECO
     - 0.158
     - 0.000
     - 0.144
     - 601
     - 0
     - 490,137 (63.8%)
     - partition routing
   * - 23
     - partition, port buffers, ECO in rounds
     - ECO
     - 0.061
     - 0.000
     - 0.140
     - 549
     - 0
     - 490,668 (63.9%)
     - partition routing
   * - 24
     - top, views of run 22
     - ECO
     - 0.751
     - 0.000
     - 0.109
     - 12
     - 0
     - 505,788 (72.2%)
     - top on the routed views
   * - 25
     - top, views of run 23, port buffers
     - ECO
     - 0.424
     - 0.000
     - 0.109
     - 15
     - 0
     - 503,924 (72.0%)
     - top on the routed views
   * - 26
     - partition, run 23 with adjustments of 0.65, 0.5 and 0.15
     - ECO
     - 0.210
     - 0.000
     - 0.140
     - 1,609
     - 0
     - 490,269 (63.8%)
     - partition routing
   * - 27
     - top, views of run 26
     - ECO
     - 0.320
     - 0.000
     - 0.080
     - 220
     - 0
     - 504,541 (72.0%)
     - top on the routed views
   * - 28
     - top, run 27 with the ECO on sign-off's parasitics
     - ECO
     - 0.290
     - 0.000
     - 0.134
     - 220
     - 0
     - 512,183 (73.1%)
     - top on the routed views
   * - 29
     - partition, RTL freeze, outline at RTL freeze
     - ECO
     - 0.196
     - 0.000
     - 0.134
     - 2,227
     - 0
     - 492,552 (64.7%)
     - outline at RTL freeze
   * - 30
     - top, RTL freeze, views of run 29, outline at RTL freeze
     - ECO
     - 0.476
     - 0.000
     - 0.140
     - 460
     - 0
     - 506,432 (67.0%)
     - outline at RTL freeze
   * - 31
     - partition, RTL freeze, port buffers kept from repair
     - ECO
     - 0.276
     - 0.000
     - 0.133
     - 2,314
     - 0
     - 492,769 (64.7%)
     - scan output gates and port buffers
   * - 32
     - top, RTL freeze, views of run 31, scan_out[3:0] gated with test_mode
     - ECO
     - 0.258
     - 0.000
     - 0.137
     - 428
     - 0
     - 504,193 (66.7%)
     - scan output gates and port buffers
   * - 33
     - top, pwr_ctrl change after RTL freeze (21,074 cells), views of run 31
     - ECO
     - 0.396
     - 0.000
     - 0.132
     - 49
     - 0
     - 508,522 (67.3%)
     - four-state simulation, power-up right after a supply loss
   * - 34
     - partition, as run 31 with the row north of u_map0 cut for the well spacing
     - ECO
     - 0.087
     - 0.000
     - 0.143
     - 2,285
     - 0
     - 492,336 (64.9%)
     - well rules on the partition's GDS
   * - 35
     - top, as run 33 on the views of run 34
     - ECO
     - 0.390
     - 0.000
     - 0.138
     - 491
     - 0
     - 510,349 (67.5%)
     - well rules on the partition's GDS
   * - 36
     - top, as run 35 with the north supply taps on the manufacturing grid
     - ECO
     - 0.390
     - 0.000
     - 0.138
     - 491
     - 0
     - 510,349 (67.5%)
     - sign-off on layout runs 34 to 36
   * - 37
     - partition, write mask decoded per SRAM (25,205 cells), tie cells before repair, four edge rows in channel A
     - grt
     - 0.372
     - 0.000
     - -0.033
     - 2,089
     - not routed
     - 489,783 (64.5%)
     - corridor and global-route congestion
   * - 38
     - partition, as run 37 with u_read0 held by u_epoch0 and the chains walked before repair
     - grt
     - 0.310
     - 0.000
     - 0.048
     - 1,959
     - not routed
     - 488,163 (64.3%)
     - corridor and global-route congestion
   * - 39
     - partition, as run 37 with the chains walked before repair
     - ECO
     - 0.149
     - 0.000
     - 0.127
     - 1,646
     - 0
     - 489,240 (64.4%)
     - corridor and global-route congestion
   * - 40
     - top, on the views of run 39, tie cells and chains before repair
     - ECO
     - 0.360
     - 0.000
     - 0.103
     - 431
     - 0
     - 508,417 (67.2%)
     - corridor and global-route congestion
   * - 41
     - partition, map write data as value and lane (25,019 cells)
     - ECO
     - 0.107
     - 0.000
     - 0.137
     - 1,418
     - 0
     - 482,600 (63.6%)
     - corridor and global-route congestion; sign-off
   * - 42
     - top, on the views of run 41, port blocks over their partitions
     - ECO
     - 0.227
     - 0.000
     - 0.131
     - 34
     - 0
     - 512,597 (67.8%)
     - corridor and global-route congestion; sign-off
   * - 43
     - partition, as run 41 with each synchronizer's stages kept together in its chain
     - ECO
     - 0.261
     - 0.000
     - 0.136
     - 1,367
     - 0
     - 482,064 (63.5%)
     - corridor and global-route congestion; sign-off
   * - 44
     - top, on the views of run 43, with the same chain walk
     - ECO
     - 0.382
     - 0.000
     - 0.113
     - 26
     - 0
     - 511,140 (67.6%)
     - corridor and global-route congestion; sign-off
   * - 45
     - partition, spare clusters on a grid before placement repair, decap cells before the detailed route
     - ECO
     - 0.059
     - 0.000
     - 0.120
     - 1,465
     - 0
     - 496,962 (65.5%)
     - decap, spare cells and landing sites
   * - 46
     - partition, spare clusters at their registers' centroid, the ECO stage holding the decap cells
     - ECO
     - 0.122
     - 0.000
     - 0.100
     - 1,463
     - 0
     - 494,319 (65.1%)
     - decap, spare cells and landing sites
   * - 47
     - partition, spare cells on free sites after placement repair
     - ECO
     - 0.211
     - 0.000
     - 0.102
     - 1,413
     - 0
     - 495,821 (65.3%)
     - decap, spare cells and landing sites
   * - 48
     - top, on the views of run 47, spares and landing sites
     - place
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - decap, spare cells and landing sites
   * - 49
     - partition, no spare cell across a module region's edge
     - ECO
     - 0.291
     - 0.000
     - 0.101
     - 1,434
     - 0
     - 495,279 (65.2%)
     - decap, spare cells and landing sites
   * - 50
     - top, on the views of run 49
     - ECO
     - 0.401
     - 0.000
     - 0.105
     - 22
     - 0
     - 522,010 (69.0%)
     - decap, spare cells and landing sites
   * - 51
     - partition, the technology LEF's via resistance, port budgets on extracted wires
     - ECO
     - 0.173
     - 0.000
     - 0.103
     - 1,203
     - 0
     - 494,734 (65.2%)
     - decap, spare cells and landing sites
   * - 52
     - top, on the views of run 51, with the same flow
     - ECO
     - 0.186
     - 0.000
     - 0.108
     - 9
     - 0
     - 526,573 (69.6%)
     - decap, spare cells and landing sites
   * - 53
     - partition, as run 51 with spare_35_tie_1 routed afresh
     - ECO
     - 0.173
     - 0.000
     - 0.103
     - 1,203
     - 0
     - 494,734 (65.2%)
     - decap, spare cells and landing sites; sign-off
   * - 54
     - top, as run 52 on the views of run 53
     - ECO
     - 0.186
     - 0.000
     - 0.108
     - 9
     - 0
     - 526,573 (69.6%)
     - decap, spare cells and landing sites; sign-off
   * - 55
     - top, run 54 with ALARM_CTRL bit 5 on six spare cells (release 1.2)
     - metal change
     - 0.185
     - 0.000
     - 0.108
     - not run
     - 0
     - 526,573 (69.6%)
     - metal change of release 1.2; sign-off
   * - 56
     - partition, release 1.3 RTL with the clock gates
     - ECO
     - 0.128
     - 0.000
     - 0.102
     - 1,459
     - 0
     - 514,428 (67.8%)
     - clock gating of release 1.3
   * - 57
     - top, release 1.3 RTL on the views of run 56
     - ECO
     - 0.160
     - 0.000
     - 0.100
     - 50
     - 0
     - 522,883 (69.2%)
     - clock gating of release 1.3
   * - 58
     - partition, as run 56 with u_read_a on a gate of its own
     - ECO
     - 0.250
     - 0.000
     - 0.102
     - 1,354
     - 0
     - 504,162 (66.4%)
     - clock gating of release 1.3
   * - 59
     - top, as run 57 with 0.25 ns of input hold in the committed constraints
     - ECO
     - 0.073
     - 0.000
     - 0.101
     - 136
     - 0
     - 535,863 (70.9%)
     - clock gating of release 1.3
   * - 60
     - partition, as run 58 one row shorter (400 rows)
     - ECO
     - 0.189
     - 0.000
     - 0.102
     - 1,502
     - 0
     - 506,947 (67.1%)
     - clock gating of release 1.3; sign-off
   * - 61
     - top, as run 57 on the views of run 60, 58 rows, input hold in the flow's own constraints
     - ECO
     - 0.059
     - 0.000
     - 0.105
     - 88
     - 0
     - 545,298 (70.9%)
     - clock gating of release 1.3
   * - 62
     - top, as run 61 with the reset opening its gates through a register
     - ECO
     - 0.073
     - 0.000
     - 0.100
     - 71
     - 0
     - 540,562 (70.3%)
     - clock gating of release 1.3; sign-off
   * - 63
     - top, as run 62 with the clamps of the partition outputs kept from repair
     - ECO
     - 0.069
     - 0.000
     - 0.104
     - 34
     - 0
     - 528,709 (68.7%)
     - clock gating of release 1.3; sign-off
   * - 64
     - partition, as run 60 with clock buffers where the clock nets enter the SRAM channels
     - ECO
     - 0.248
     - 0.000
     - 0.103
     - 1,415
     - 0
     - 506,766 (67.0%)
     - clock gating of release 1.3; sign-off, release 1.3
   * - 65
     - top, as run 63 on the views of run 64
     - ECO
     - 0.066
     - 0.000
     - 0.100
     - 29
     - 0
     - 534,883 (69.5%)
     - clock gating of release 1.3; sign-off, release 1.3
   * - 66
     - top, as run 65 with its tree balanced to the partitions' mean and 0.05 ns of port hold in the flow's own
       constraints
     - ECO
     - 0.112
     - 0.000
     - 0.102
     - 46
     - 0
     - 536,177 (69.7%)
     - clock insertion delay of release 1.4
   * - 67
     - partition, as run 64 with sg13g2_buf_16 where the clock nets enter the SRAM channels
     - ECO
     - 0.135
     - 0.000
     - 0.103
     - 1,819
     - 0
     - 504,984 (66.8%)
     - clock insertion delay of release 1.4
   * - 68
     - top, as run 66 on the views of run 67, with 0.1 ns of port hold in the flow's own constraints
     - ECO
     - 0.359
     - 0.000
     - 0.102
     - 40
     - 0
     - 530,293 (68.9%)
     - clock insertion delay of release 1.4
   * - 69
     - partition of release 1.4: epoch SRAMs in facing pairs, map SRAMs above them, read select and memory test by
       pair, the RTL of release 1.4, ECO rounds to 0.2 ns of setup
     - ECO
     - 0.213
     - 0.000
     - 0.101
     - 128
     - 0
     - 507,016 (67.1%)
     - partition floorplan of release 1.4; sign-off
   * - 70
     - top of release 1.4 on the views of run 69, clock root alone double-spaced, clock trunks on Metal3 to Metal5,
       five clk_core scan chains
     - ECO
     - 0.217
     - 0.000
     - 0.100
     - 15
     - 0
     - 531,066 (69.0%)
     - top clock routing of release 1.4; sign-off
   * - 71
     - top on the views of run 69, RTL with the reset crossings mended
     - ECO
     - 0.427
     - 0.000
     - 0.107
     - 49
     - 0
     - 530,012 (68.9%)
     - reset crossings

Records:

* Partition: partial blockages and the legalizer (runs 1 and 2)
* Partition views without a clock tree (runs 3 and 4)
* Outline from the first synthesis (runs 5 to 9)
* Partition placement and the east corridor (runs 8 and 10)
* Floorplan check on a bad input (runs 10 and 11)
* Partition datapath along the SRAM stack (runs 12 and 13)
* Partition routing (runs 14 to 23 and 26), with the route check on a bad input
* Top on the partition's routed views (runs 24, 25, 27 and 28)
* Outline at RTL freeze (runs 29 and 30)
* Scan output gates and port buffers (runs 31 and 32)
* Power-up right after a supply loss (run 33), in the four-state simulation record
* Well spacing beside the SRAMs (runs 34 and 35), in the record of the well rules on the partition's GDS
* Sign-off on layout runs 34 to 36, and the off-grid supply taps of run 35
* Corridor and global-route congestion (runs 37 to 44)
* Sign-off on layout runs 43 and 44, with the own checks on them
* Release 1.0: make signoff with the release bars from a fresh clone of the release commit
* Decap cells, spare cells and landing sites (runs 45 to 54)
* Sign-off on layout runs 53 and 54, with the own checks on them
* Release 1.1: make signoff with the release bars from a fresh clone of the release commit
* Metal change of release 1.2 (run 55), with its sign-off and the own checks on it
* Release 1.2: make signoff with the release bars from a fresh clone of the release commit
* Power analysis of release 1.2, before the RTL of release 1.3
* Clock tree check on the layouts of release 1.2 and on bad inputs
* Clock gating of release 1.3 (runs 56 to 65), with its sign-off and the own checks on it
* Release 1.3: make signoff with the release bars from a fresh clone of the release commit, which fails on the
  partition's mutant check
* Bench change of release 1.3.1 on runs 64 and 65: the SRAM enable check, two whole sign-off runs and the
  assertion of the branch-coverage claim
* Release 1.3.1: make signoff with the release bars from a fresh clone of the release commit, SIGNOFF PASS at both
  levels
* Scan chains of release 1.4: five clk_core chains at the top on the partition of run 64, with the checks on the
  new plan and on bad inputs
* Partition floorplan of release 1.4: thirteen trials at global route, from the map SRAMs moved north to the
  epoch SRAMs in facing pairs, and the ten edges of overflow left (run 69)
* Clock insertion delay of release 1.4 (runs 66 to 68): the top's tree balanced to the partitions' mean register,
  the partition's corridor clock buffers and the flow's hold allowance, with sign-off's slack, electrical and clocks
  items
* Map read-data gates of release 1.4: the partition's sweep power on a layout with that change alone, by unit
  against run 64 rebuilt
* Top clock routing of release 1.4 (run 70): the clock spacing rule and the trunks' layers, which took the top's
  overflow from 601 to 6 gcell edges and the hold buffers of repair at global route from 902 to 463
* Sign-off of release 1.4 (runs 69 and 70): both levels SIGNOFF PASS with every own check, and the figures against
  release 1.3.1
* Release 1.4: make signoff with the release bars from a fresh clone of the release commit, SIGNOFF PASS at both
  levels
* Reset crossings (run 71): each end of the ring handshake and of the sample FIFO reset by its own domain alone,
  the reset crossing check on the old and the mended RTL, the access time at the ring, and the sign-off of runs 69
  and 71
* SRAM models and a memory test cut short: the read count judged only for a memory test that ran to its end, with
  the cut tests in the restart run
* Release 1.4.1: make signoff with the release bars from a fresh clone of the release commit, SIGNOFF PASS at both
  levels and the DEFs of runs 69 and 71 rebuilt byte for byte
* Hand-off views on a copy of the final layouts of runs 31 and 33, with the manifest check on a bad input

A whole layout of both levels to placement, partition views included, takes under a minute at eight threads:
partition floorplan, grid, scan and place stages of 0, 0, 3 and 5 s, its four views 21 s, and the top's stages
0, 0, 3 and 3 s. From placement to the final database, runs 26 and 27 took these times in seconds:

.. list-table::
   :header-rows: 1

   * - Level
     - Refine
     - Clock tree
     - Global route
     - Detailed route
     - Fill
     - ECO
     - GDS
   * - partition
     - 1
     - 6
     - 6
     - 17
     - 3
     - 7
     - 3
   * - top
     - 1
     - 6
     - 3
     - 7
     - 2
     - 3
     - 4

Floorplan
=========

Jamuna-VSM is laid out at two levels. The partition (vsm_partition) is hardened once, with its six SRAMs, and
placed four times in the top (jamuna_vsm) as a macro. The top's own cells fill a strip along the north edge of the
die, above the row of partitions. Both levels are sized for a utilization of 62%, counted as standard-cell area
over the area that placement rows serve, on the scan-inserted netlist at placement. The sign-off command's
utilization counts macros and partitions and is not this figure.

The outline below is the outline at RTL freeze (commit f7ed302). Its figures come from the synthesis of the frozen
RTL (TAPS = 8 in the partition) and from the placement runs 29 and 30 listed in the runs table.

Partition
---------

Outline
~~~~~~~

The partition's width follows from the SRAM stack: 784.48 um of epoch SRAM against the west edge of the core and
the east corridor beside it. Its height then follows from the cell area at placement.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cells after synthesis (logic, buffers, ties)
     - 25,201 (24,011, 1,188, 2), 3,916 registers
   * - cell area after synthesis
     - 396,737 um2
   * - synthesis buffers, removed before placement
     - -10,387 um2
   * - scan flops (3,916 at 14.52 um2 more each)
     - +56,844 um2
   * - buffers that removal keeps, measured
     - +89 um2
   * - cell area after the scan swap, measured
     - 443,283 um2
   * - repair at placement, measured (6.3%)
     - +28,071 um2
   * - cell area at placement
     - 471,354 um2
   * - row area for 62%
     - 760,248 um2
   * - one full row (1,780 sites)
     - 3,229.6 um2
   * - core
     - 854.40 x 1515.78 um (1,780 sites by 401 rows)
   * - outline (core margins of 2.88 um east and west, 3.78 um north and south)
     - 860.16 x 1523.34 um

The width is kept from the first synthesis, so the height alone is derived. The rows above the SRAM stack are full
rows, so each row taken off the north end removes 3,229.6 um2. The outline of the first synthesis had 767,881 um2
of rows, 7,633 um2 more than 62% asks for, and 401 rows instead of 403 give 761,422 um2, the nearest to 62% (61.9%
at placement, against 62.2% with 400 rows). The east corridor's width follows from the outline: the core's 854.40
um less the epoch SRAMs' 784.48 um leaves 69.92 um, and the floorplan check holds the corridor to that figure
within one site (0.48 um). A first estimate of 40 to 60 um, made before the outline existed, would have needed a
narrower partition, and the top's die must stay 2:1 with both levels at 62% (see Top, Outline).

SRAM stack
~~~~~~~~~~

All six SRAMs sit against the west edge of the core. Their pins lie on the bottom edge of the macro, so an SRAM in
R0 faces south and one in MX faces north. The epoch SRAMs stand in two facing pairs from the south edge, and the
map SRAMs stand above them, so that the tap region and the units of the map side lie north of every epoch SRAM.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Pins face
   * - u_map0
     - R0
     - 2.88, 812.70
     - channel C, south
   * - u_map1
     - MX
     - 2.88, 631.26
     - channel C, north
   * - u_epoch0
     - R0
     - 2.88, 510.30
     - channel A, south
   * - u_epoch1
     - MX
     - 2.88, 302.40
     - channel A, north
   * - u_epoch2
     - R0
     - 2.88, 181.44
     - channel B, south
   * - u_epoch3
     - MX
     - 2.88, 3.78
     - channel B, north

The stack follows the data flow. Capture writes the epoch SRAMs, replay reads them, and the read word goes north
to the taps in the tap region. power_calc sits in the tap region by the taps whose snapshots it reads, and its
power results go to power_rmw, which reads and writes the map SRAMs. peak_search reads the map SRAMs and sends its
results to search_result in the north band. With the map SRAMs above the epoch SRAMs, the power results, the
search results and the search configuration stay north of every epoch SRAM, and only the epoch SRAMs' own traffic
passes them. In the stack of release 1.3, with the map SRAMs at the south end, those buses passed all four epoch
SRAMs in the east corridor and took it to 66% of its tracks.

Channel B lies between u_epoch3 and u_epoch2 (58.9 um), channel A between u_epoch1 and u_epoch0 (89.1 um), and
channel C between the two map SRAMs (62.7 um). Pairs that turn their backs to each other (u_epoch1 over u_epoch2,
u_map1 over u_epoch0) are 2.18 um apart, the rest of the row that the halos cut. Above u_map0 the rows run unbroken
to the north edge: the tap region lies directly on top of u_map0, and the interface band along the north edge
directly on top of the tap region. The map SRAMs are 596.48 um wide, so the map channel opens east onto a free area
of 257.9 um beside both map SRAMs, where power_rmw and peak_search sit by the map pins.

Each channel holds the pin logic of the two SRAMs that face it. Each SRAM's read data is registered at its pins.
The epoch read word is selected in two registered stages, one in each channel: u_read_a for u_epoch0 and u_epoch1
in channel A and u_read_b for u_epoch2 and u_epoch3 in channel B. Replay's read word register takes the two words
together. It sits in channel A, so only one 64-bit word comes up the corridor from channel B and only one leaves
channel A for the taps. Capture sends only the 4-bit sample and its nibble index to the epoch SRAMs, and each SRAM's
wrapper decodes the bit mask by its pins. The memory test has its port registers and compares in a group for each
channel (u_mbist/u_group_a, u_group_b and u_group_c), and power_rmw writes back one 16-bit value and a 2-bit lane
that the map SRAMs' wrappers expand by their pins.

An epoch channel is closed by SRAMs on both sides, so everything that enters or leaves it passes the channel's
mouth at the east end, on the horizontal tracks of Metal3 and Metal5. The channels are as tall as the words through
their mouths need: channel A carries the word of its own pair east and the word of channel B west to replay's
register, and is the tallest. Wider channels did not help by themselves, since placement then filled them with
logic from outside, so each channel is kept for its own logic. Two placement groups hold the read select, the
compares and, in channel A, replay's read word register in the middle rows of their channel (channel_a and
channel_b). Four rows along each SRAM edge stay outside a group's region, because placement keeps every other cell
out of a region, and the pin registers and the buffers that repair adds on the SRAM pins must sit there. A region's
box is trimmed to whole rows, since the legalizer gives a row that the box cuts to the region too.

Three more regions hold units for global placement only: u_power_calc in 300 by 270 um against the east edge above
u_map0, by the taps whose results it reads; u_power, u_search and u_mbist/u_group_c in the free area east of the
map SRAMs, from the top of u_map1 to the top of u_map0; and the map SRAMs' own pin logic in channel C. Without the
last, placement put cells of the taps and of replay in channel C, whose wires then had to leave by its mouth. The
refinement stage removes these regions, so that clock and repair buffers can sit among their cells.

Every SRAM has a halo of 2.0 um in which no row is made. The SRAMs draw well along all four edges, and the cells'
well reaches 0.39 um past a row's edge on its well side, so the first row north of an SRAM drawn R0, which is
flipped, would bring its well to 1.79 um of the SRAM's. The kit's spacing between wells of different nets is 1.8 um
(NW.b1), and a check that reads the SRAM as a black box takes its well for another net, so the floorplan also cuts
every row site whose cells' well would come closer than 1.8 um to an SRAM. During global placement the channels are
capped at 60% density and the east corridor, beside the epoch SRAMs, at 35%, so that the wires into the channels and
along the corridor keep their room. The legalizer would take such a partial blockage as a full one, so the
blockages are removed before the first detailed placement.

Pins
~~~~

All 159 signal pins are on the north edge, alternately on Metal2 and Metal4, 2.4 um apart, with 20 um kept free at
each corner. The groups follow one another from west to east in the order in which part_port drives and reads
them, with equal gaps between groups.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
   * - residual
     - res_valid, res_data, res_epoch, res_gap, res_prn, res_freq
     - 37
   * - register bus
     - reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata
     - 75
   * - clock and reset
     - clk_core, rst_core_n
     - 2
   * - report
     - rpt_valid, rpt_data, rpt_ready
     - 34
   * - status
     - idle
     - 1
   * - scan
     - scan_in, scan_out, scan_en, test_mode
     - 10

Signals route on Metal1 to Metal5. The supply grid holds TopMetal1.

East corridor
~~~~~~~~~~~~~

An epoch SRAM blocks Metal1 to Metal3 over its whole area and Metal4 but for slivers of 0.26 um, and Metal5 runs east
and west. A net whose pins lie both north and south of an epoch SRAM must therefore pass it in the corridor, on
Metal2 and Metal4. The table counts, in the placed partition of layout run 69, the nets whose pins span each SRAM
segment of the stack, against the corridor's Metal2 and Metal4 tracks (0.48 um pitch on each). The limit is 60% of
the tracks. The floorplan check prints this table.

.. list-table::
   :header-rows: 1

   * - Segment beside
     - y (um)
     - Width (um)
     - Tracks
     - Nets crossing
     - Share
   * - u_map0
     - 812.7 to 931.5
     - 257.9
     - 1074
     - 458
     - 43%
   * - u_map1
     - 631.3 to 750.0
     - 257.9
     - 1074
     - 84
     - 8%
   * - u_epoch0
     - 510.3 to 629.1
     - 69.9
     - 290
     - 125
     - 43%
   * - u_epoch1
     - 302.4 to 421.2
     - 69.9
     - 290
     - 133
     - 46%
   * - u_epoch2
     - 181.4 to 300.2
     - 69.9
     - 290
     - 112
     - 39%
   * - u_epoch3
     - 3.8 to 122.6
     - 69.9
     - 290
     - 0
     - 0%

Nothing passes u_epoch3, which has only the south edge beyond it. Beside u_epoch2 and u_epoch1 pass the word of
channel B (64 nets) and the address, write data, control and memory test of that pair. Beside u_epoch0 pass replay's
read word (64 nets), which already holds both pairs' words, and the address, write data, control and memory test of
both pairs, most of them buses that all four SRAMs share. The count takes each net once, by the span of its pins, so
a wire that a buffer inside the segment repeats counts once, and the tracks that the grid's vias take are not
deducted; the global route, whose overflow the layout records give, counts both. The segments beside the map SRAMs are 257.9 um wide and carry the map
side's and the tap region's wires, well under the limit.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Nets
   * - Metal1
     - rails of 0.44 um on every row
     - VDD, VSS
   * - Metal5
     - straps of 2.0 um at a pitch of 15 um over each SRAM, joined to its Metal4 VDD!, VDDARRAY! and VSS! pins
     - VDD, VSS
   * - TopMetal1
     - straps of 2.2 um at a pitch of 37.8 um over the whole partition, joined to the rails and to the Metal5
       straps; these straps are the partition's supply pins
     - VDD, VSS

An SRAM's VDD! pins cover the lower 38.8 um of the macro and its VDDARRAY! pins the upper 73 um, so Metal5 straps
of each net every 15 um cross both. VDD!, VDDARRAY! and VSS! are connected to VDD and VSS.

Inside the partition the supply nets are named VDD and VSS. The top connects its switched supply, VDD_MON, to each
partition's VDD pin and its ground to the VSS pin.

Top
---

Outline
~~~~~~~

The four partitions lie in a row along the south edge, 5 um from the south, west and east edges of the die and 21.6
um apart, and the die is twice as wide as it is tall. The width follows from the partitions and the height from the
width. What is left above the partitions, less a halo of 10 um, is the north strip, which holds all of the top's
rows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cells after synthesis (logic, buffers, ties)
     - 20,462 (19,178, 1,282, 2), 4,981 registers
   * - cell area after synthesis
     - 382,748 um2
   * - synthesis buffers, removed before placement
     - -10,756 um2
   * - scan flops (4,981 at 14.52 um2 more each)
     - +72,302 um2
   * - buffers that removal keeps, measured
     - +132 um2
   * - cell area after the scan swap, measured
     - 444,426 um2
   * - repair at placement, measured (5.8%)
     - +25,709 um2
   * - cell area at placement
     - 470,135 um2
   * - row area for 62%
     - 758,282 um2
   * - one strip row (7,311 sites)
     - 13,265.1 um2
   * - die width: 4 x 860.16 + 3 x 21.6 + 2 x 5
     - 3515.44 um
   * - die height: half the width
     - 1757.72 um
   * - partition row
     - y from 5.0 to 1528.34 um
   * - north strip: rows from 1538.46 to 1753.92 um
     - 57 rows, 756,109 um2
   * - utilization at placement
     - 62.2%

The strip needs 57 rows for 62% (62.2%; 58 rows give 61.2%). Its lowest row is the first one clear of the
partitions' halo, at 1538.46 um, so the core must reach 1753.92 um and the die 1757.72 um, which at 2:1 makes it
3515.44 um wide. The partition width stays, so the difference goes into the spacing between partitions: 21.6 um,
which is 45 sites, so that every partition lies on the same phase of the 0.48 um track grid. The 1.6 um left
between the halos of two neighbours is too narrow to hold cells and gets no rows.

Release 1.3 outline
~~~~~~~~~~~~~~~~~~~

The clock gates of release 1.3 moved both levels' cell area at placement. With the outline above, the partition read
61.3% (465,158 um2, layout run 58) and the top 63.02% (476,509 um2 over 57 rows, run 59), just outside 62% within 1
point. The die cannot grow, because 6,179,200 um2 is its ceiling, so one row goes from the partition to the top:

.. list-table::
   :header-rows: 1

   * - Term
     - Release 1.3
   * - partition core
     - 854.40 x 1512.00 um (1,780 sites by 400 rows)
   * - partition outline
     - 860.16 x 1519.56 um, 1,307,066 um2 (ceiling 1,310,400 um2)
   * - partition rows and utilization at placement
     - 755,930 um2, 465,455 um2 of cells, 61.6% (layout runs 60 and 64)
   * - partition row of the top
     - y from 5.0 to 1524.56 um, halo to 1534.56 um
   * - north strip: rows from 1534.68 to 1753.92 um
     - 58 rows, 769,375 um2
   * - top utilization at placement
     - 476,781 um2 of cells, 62.0% (layout run 65; 61.8% in run 61)
   * - die
     - 3515.44 x 1757.72 um, unchanged, channels of 21.6 um between partitions

The width, the SRAM stack and the corridor stay as they were, and the row comes off the north band of the
partition, above the tap region. Release 1.4 stacks the SRAMs anew on the same outline (see SRAM stack).

The three targets (a 2:1 die and 62% at both levels) fix the partition width for a given cell area: a narrower
partition is taller, which leaves less strip and a fuller top. With the partition's 60 um corridor the strip would
be about 159 um tall and the top about 79% full. A corridor of 70 um and a spacing of 21.6 um between partitions
(30 um at most) meet all three. The outline of the first synthesis, with partitions 17 um apart, gave the top 53
rows, which the frozen netlist fills to 67.4%.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - west, within the strip
     - clk_adc, rst_adc_n, smp_i, smp_q, epoch_strobe, trk_valid, trk_ready, trk_data (77 pins)
     - Metal3, Metal5
   * - east, within the strip
     - rpt_valid, rpt_ready, rpt_data (34 pins)
     - Metal3, Metal5
   * - north, 400 um about the centre
     - clk_core, rst_core_n, clk_ring, rst_ring_n, ring_*, pwr_down_req, pwr_good, scan_in, scan_out, scan_en,
       test_mode (72 pins)
     - Metal2, Metal4

Nothing can route past a partition in the 5 um beside it, so the west and east pins stay within the span of the
strip.

Power grid
~~~~~~~~~~

The strip has Metal1 rails, TopMetal1 straps of 2.2 um at 37.8 um and TopMetal2 straps of 4 um at 20 um, all on VDD
and VSS. Over each partition TopMetal2 straps of the same width and pitch carry VDD_MON and VSS and are joined to
the partition's TopMetal1 pins at every crossing. They continue across the 21.6 um channels, so that VDD_MON is one
net in metal.

Over the centre of each partition a TopMetal2 spine of 10 um joins each net's straps: VDD_MON 40 um west of the
centre, VSS 40 um east of it. The other net's straps stop 4 um short of a spine. The VSS spine runs on north into
the strip to the strip's last VSS strap. It is the only metal between the strip's ground and the partitions'.

Each spine carries a landing site at the partition's centre height: a 50 um square of TopMetal2 on the spine's
net, which the chip reaches from above with a bump. The square holds the kit's copper pillar pad of 35 um inside
its 7.5 um of TopMetal2 enclosure (rules Padc.a and Padc.c), and the other nets' straps stop 4 um short of it. The
two sites of a partition lie 80 um apart, centre to centre, which leaves the 40 um between pads that rule Padc.b
asks for. Each site carries the kit's copper pillar pad marker (layer 41, datatype 35) over its square, added to the
GDS after the merge: a 50 um square of metal elsewhere needs slits (rule Slt.c.TM2), and the marker exempts it as a
pad, as in the first sign-off of layout run 54, which failed drc on the eight sites without it. The block draws no
passivation opening or bump of its own.

.. list-table::
   :header-rows: 1

   * - Tap
     - Net
     - Place
   * - 5
     - VDD
     - along the north edge, on the northmost VDD strap
   * - 2
     - VSS
     - along the north edge, on the northmost VSS strap
   * - 4
     - VSS
     - the landing site on the VSS spine of each partition
   * - 4
     - VDD_MON
     - the landing site on the VDD_MON spine of each partition

A north-edge tap is a 10 um stretch of TopMetal2, and a spine tap is its whole landing site. Each tap is a supply
pin of the block, and sign-off's drop analysis feeds each net over the whole area of these pins.

Scan
----

Every flop is swapped for its scan twin right after the floorplan (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1 and likewise
for the other sizes), with its scan enable on scan_en. This happens before the grid is built. Clock gates, clamps
and the synchronizers' wiring stay as they are.

The chains are stitched in the scan stage, on the legal places of the timing-driven placement. Each chain holds the
flops of one clock, and the settings give the number of chains of each clock and the scan port bit of each chain.
The top's clk_core flops are cut into five chains on bits 0, 1, 20, 21 and 22, so that none holds more than the
partition's 965 flops, while bits 4 to 19 pass through the partitions. The flops of each clock are cut into strips
side by side along the north edge, where the scan pins are, the westmost strip to the lowest bit, and each strip is
walked away from its pin along one half and back along the other, in bands of 20 um. A chain never ends on the first
stage of a synchronizer. The tie and buffer that the RTL puts on scan_out give way to the chain's last flop. scan_en
reaches the scan enables through a tree of buffers with at most 8 loads a net. Where placement has not already
buffered it (the partition's functional constraints hold scan_en at 0, and repair leaves such a net alone), the scan
stage builds the tree from sg13g2_buf_4 by location.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Flops
   * - partition
     - scan_in[0] to scan_out[0] ... scan_in[3] to scan_out[3]
     - clk_core
     - 965, 965, 965, 962 (layout run 69)
   * - top
     - scan_in[0] to scan_out[0], scan_in[1] to scan_out[1], scan_in[20] to scan_out[20] ... scan_in[22] to
       scan_out[22]
     - clk_core
     - 933, 933, 933, 933, 932 (layout run 71)
   * - top
     - scan_in[2] to scan_out[2]
     - clk_adc
     - 101
   * - top
     - scan_in[3] to scan_out[3]
     - clk_ring
     - 280

Placement results
-----------------

Timing is at slow_1p08V_125C with ideal clocks, 5% derates and 0.19 ns of setup uncertainty, from the functional
constraints, on layout runs 53 (partition) and 54 (top). Hold is reported as found, before any hold repair.
Utilization counts the standard cells without the spare cells, and the next column with them.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst slack (ns)
     - Total negative slack (ns)
     - Worst hold slack (ns)
     - Utilization
     - With spare cells
     - Congested gcell edges
   * - partition
     - 0.12
     - 0.00
     - -0.56
     - 61.0% (60.96%)
     - 62.7%
     - 848
   * - top
     - 0.91
     - 0.00
     - 0.19
     - 63.0% (63.00%)
     - 64.4%
     - 4

The partition's worst paths run from the SRAMs' clock to the read-data registers at their pins (5.44 ns of access
time). Its hold misses are SRAM data inputs, which the clock tree stage repairs. The partition's utilization lies
0.04 point below the band of 61% to 63%, because it lost 78 repeated write registers after RTL freeze, and the
top's lies at its upper end, with repair buffers on the register and residual buses that reach the port blocks over
their partitions. Both outlines stay as frozen. The congested gcell edges come from a trial global route of the
placed design, without clock nets.

In the top, four module regions hold u_port0 to u_port3 for global placement in 90 um of strip over their own
partition, the way the port budgets assume. Placed freely, all four sat by the register decoder in the east
(x about 2,740 um), and the register and residual buses of u_port0 and u_port1 crossed the strip to their pins.
The refinement stage removes the regions again.

Refinement
----------

Placement leaves work that is cheaper to do on legal places than to steer in global placement. A refinement stage
after placement does it, in this order:

* Each register that an SRAM output feeds is put at that pin, without the buffers and inverter pairs that
  placement repair put in front of it. The SRAM Liberty limits A_DOUT to 6.4e-14 pF, which no wire meets, so
  repair would otherwise string buffers on every read path; the read nets are kept from further repair.
* A gate that feeds several SRAMs from inputs with a fanout of 4 or more is copied once for each SRAM and placed by
  its pins, so that only its inputs cross the corridor.
* Every tie net is rebuilt from its end loads with one tie cell for at most eight of them. The placement stage
  does this once before its repair too, which would otherwise grow the two tie cells of synthesis into buffer trees
  across the block (one of them ran from u_map1 to all six SRAMs).
* The scan chains are reordered on the new places: each keeps its flops, ports and last flop, and is walked from
  its input to the nearest flop left, then shortened by reversing stretches. A chain that runs through a hardened
  block is left to it. The placement stage walks the chains once before its repair as well, so that repair buffers
  no link of the first order across an SRAM.
* Every port but the clocks gets a buffer, also inputs that case analysis holds.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a later change can be made in the metal layers alone. A cluster
holds these cells, 252.2 um2 in all:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - sg13g2_sdfrbpq_1 (scan flop)
     - 2
   * - sg13g2_mux2_1
     - 1
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
   * - sg13g2_inv_2, sg13g2_buf_2, sg13g2_buf_4
     - 1 each
   * - sg13g2_tielo
     - 4

Every input but the clock is tied low, by tie cells of at most eight loads each, so a spare flop is held in reset
and its output stays 0. No output of a spare drives a net. The combinational spares, the tie cells and the tie nets
are dont_touch. The flops are left free, because a dont_touch flop stops the tree builder. They hang on the clock
net with the most registers (the gated core clock behind u_root_gate in the partition, u_scu's gated clock in the
top), so they sit on the tree with a balanced clock. A change that needs another clock moves the flop's clock pin to
a nearby leaf net.

A cluster serves the registers of each 160 um square of the core that holds any. It is placed on the free sites
nearest to their centroid, at the end of the placement stage after repair, so no placed cell moves for it and the
corridor and channels get their own clusters where their registers are. A cell that lands in a module region's box
joins the region's group, and none straddles a region's edge. The pitch follows from two aims, the usual share of
2 to 3% of the standard-cell area and a cluster within reach of every register group:

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare area (um2)
     - Share of the cell area
     - Farthest register from a spare flop (um)
   * - partition
     - 52
     - 13,114
     - 2.8%
     - 158.3 (u_replay)
   * - top
     - 43
     - 10,845
     - 2.3%
     - 178.5 (u_scu)

The figures are from layout runs 53 (partition) and 54 (top). The distance is Manhattan, from each register to the
nearest spare flop. The corridor beside the epoch SRAMs and the top's port blocks have clusters of their own.

The spares stay out of the synthesis cell count, since they are added in layout. Utilization is judged without them
and reported with them (see Placement results). Equivalence of each level's final netlist with its RTL proves with
the spares in place. The floorplan check fails on a spare output that drives a net or a spare input that is not
tied low, and the floorplan and scan shift checks count the spare flops apart from the chains.

Clock tree
----------

Each clock gets a tree below its root gates, which stay the idle gating: the tree builder copies no gate.
From release 1.3 the leaf gates of the specification (Clock gating) sit below the root gates, 14 kinds in a
partition (17 + TAPS gates, 25 at TAPS = 8, with the read-data, snapshot and register banks), 4 in each part_port
and one in reg_decode at the top. Each leaf gate is placed by the global placer among the registers that it clocks, since its output net
pulls it there, and the tree builder then builds one tree from the root gate to the leaf gates' clock pins and to
the registers that stay on the root clock, and one below each leaf gate. The tree balances a leaf gate's registers
against the root clock's own registers through the gate's delay, so a register's insertion delay does not depend
on whether it is gated. Skew and insertion delay of every gated and ungated group are measured on the final
layout by the project's clock tree script (scripts/clock_tree), and not only by the sign-off's clock figures,
which read the spread over all registers at once.
Leaves drive at most eight sinks within 50 um (Liberty's fanout limit of 8 holds on clock nets too), the root is
sg13g2_buf_16, and the tree uses sg13g2_buf_4, 8 and 16. The tree's own skew is bounded at 0.15 ns. After the tree
the constraints are read again with the tree marked as built, so that port budgets count from the mean clock
arrival, and repair then meets slew, capacitance (with 20% of each limit in hand), setup (0.05 ns in hand) and hold
at both corners. Hold is repaired to 0.1 ns at the fast corner, as the SRAM inputs need about 0.35 ns of hold
there. The table is from the outline of the first synthesis (runs 26 and 27).

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Sinks
     - Latency at the slow corner (ns)
     - Skew (ns)
   * - partition
     - clk_core
     - 3,928
     - 1.60 to 1.75
     - 0.15, 0.18 at sign-off
   * - top
     - clk_core
     - 4,607
     - 0.73 to 2.50
     - 0.31 at sign-off
   * - top
     - clk_adc
     - 97
     - 0.42
     - 0.01
   * - top
     - clk_ring
     - 281
     - 0.74 to 0.76
     - 0.02

The top's clk_core tree counts each partition's own tree at the partition's clock pin, from the clock tree path in
the partition's timing views, and reaches those pins about 1.8 ns before its own registers. part_port's boundary
registers and the partitions' registers are then clocked together, at their mean arrival at the fast corner.

The builder alone would balance the top's registers to the view's longest clock tree path, which is the partition's
latest register, on an estimate without the 12% more capacitance that extraction gives at the slow corner. In layout
run 65 the top's registers came 0.28 ns (slow) and 0.16 ns (fast) after the partitions' registers on average,
through seven to nine buffers of fanout one on the trunk (1.0 to 1.3 ns), and in flat timing of both levels the
register nearest the mean clock arrival was a partition register, earlier than the top's own reference. Each
partition view session therefore records the mean arrival of the partition's registers from its clock pin, with the
pin driven by sg13g2_buf_16, and after the builder the top's tree stage takes out fanout-one buffers of the trunk that
all the top's own registers share, until these registers meet the partitions' mean at the fast corner, where hold is
judged. In layout run 68 two of the four trunk buffers go.

The flat reference is still a partition register. It shares only the clock root with the top's registers and lies
up to 0.05 ns from the top's own reference, so the top's clk_core inputs and outputs keep 0.1 ns more hold in the
layout's own constraints, which sign-off does not read.

At the top, clock nets that reach no register route on Metal3 to Metal5, and only the clock root keeps the tree
builder's double-spacing rule. The builder would space every level above the leaves, since the partitions cover most
of the core, and in a strip where all signals run east and west that put 601 gcell edges over capacity on the
partition of release 1.4. On those routes the global route's estimate set the top's registers 0.27 to 0.51 ns
(fast corner) later than the placement estimate, which the extraction matched, and repair at global route added
902 hold buffers that routing did not need. Layout run 70 overflows on 6 edges and adds 463 (run record: Top clock
routing of release 1.4).

.. list-table:: clk_core arrival at the slow corner, midway between early and late (ns)
   :header-rows: 1

   * - Sinks
     - Runs 64 and 65
     - Runs 67 and 68
   * - partition clock pins, at the top
     - 0.823 to 0.885
     - 0.768 to 0.829
   * - partition registers, from the pin
     - 1.858 to 2.084 (mean 1.959)
     - 1.776 to 1.989 (mean 1.894)
   * - top registers
     - 3.005 to 3.168 (mean 3.094)
     - 2.510 to 2.632 (mean 2.567)

The partition's SRAMs reach from the west edge of the core to the corridor and block Metal1 to Metal5, so a clock
wire from one SRAM channel into another is routed round through the corridor, far longer than the tree builder
prices it. With the leaf gates of release 1.3 the root gate's tree reaches gates, registers and SRAMs in every
channel, and in layout run 60 that left 0.414 ns of register skew at the slow corner. The tree stage therefore puts
a sg13g2_buf_8 where each gated or root clock net enters a channel from the corridor, before the builder runs, so
that each net it builds lies in one channel or in the corridor. After the builder the stage takes the buffers that
drive a long net inside a channel (100 um or more) to sg13g2_buf_16, because wires there run among the SRAM pin
wires and come out slower than estimated, and gives each SRAM's clock pins a sg13g2_buf_2, because the builder
clocks the SRAMs about 70 ps ahead of their registers. A sg13g2_buf_16 at each channel mouth shortened the latest
branches by 0.2 ns in the stack of release 1.3 (run 67), but in the stack of release 1.4 the mouths are the most
crowded places of the partition, and there it raised the global-route overflow from 10 to 118 gcell edges, so the
mouths keep sg13g2_buf_8. Layout run 69 reads 1.956 to 2.164 ns at the slow corner (skew 0.208 ns) and 0.825 to
0.922 ns at the fast corner (0.098 ns) over its 3,983 clock sinks (run records: Clock insertion delay of release 1.4,
Partition floorplan of release 1.4).

Routing
-------

Signals route on Metal1 to Metal5 at both levels; the partition's grid holds TopMetal1 and the top adds TopMetal2.
The global route reduces the capacity of Metal2 by 65%, of Metal3 by 50% and of Metal4 and Metal5 by 15%, which
leaves the lower layers to the router's pin access and puts long wires higher, and is judged on its overflow before
any repair. Repair on the global routes follows at both corners. The incremental route that ends the repair can
detour a net round a crowded gcell after repair has met it, so setup is repaired once more on the new routes when
it is negative (in the partition, one memory test address net at -1.128 ns). Antenna repair follows with
sg13g2_antennanp diodes and 10% margin on the ratios. At the top, a diode is placed beside each partition input and
beside each gate that a partition output drives before the global route, because the partitions' LEF abstract gives
the router no view of the wire inside them.

The detailed route runs to zero violations, and antennas that it leaves get diodes and a second pass. The decap
cells go in before it (see Decoupling capacitance), and the fill after it is sg13g2_fill_1 and sg13g2_fill_2 only.
An ECO stage then repairs on
extracted wires, or on sign-off's parasitics when a folder of them is given, whatever setup, hold, slew and
capacitance is left: it reroutes the nets whose pins changed, fills again and extracts again, for up to three
rounds. It writes final.odb and final.def, and the GDS is merged from the final DEF with the kit's cell and SRAM
GDS, and at the top with the partition's GDS. The partition's pins are drawn on the metal layers themselves, so the
top's wires meet them without a copy to another datatype.

Extraction uses the kit's nominal rules, with capacitance 12% higher at the slow corner and 12% lower at the fast
one.

Decoupling capacitance
----------------------

Both levels fill the free stretches of their rows with decap cells before the detailed route, each on the rails of
its own level: VDD_MON and VSS in the partition (its VDD and VSS pins), VDD and VSS in the top.

The amount starts from the charge that a level draws in one clock cycle at sweep power, Q = P / (V f), and the
capacitance that it switches, C = P / (V^2 f), at 1.2 V and 155 MHz. P is the sign-off sweep power of layout runs 69
and 71 (release 1.4.1) at the typical corner, a partition's 2.8% above that of release 1.3, which the clock gates brought down by a
quarter from release 1.2's.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Power (mW)
     - Charge a cycle (pC)
     - Switched capacitance (pF)
   * - one partition
     - VDD_MON
     - 41.854 (40.710 in release 1.3, 54.697 in release 1.2)
     - 225.0
     - 187.5
   * - top's own cells
     - VDD
     - 25.358 (24.870, 39.663)
     - 136.3
     - 113.6

Holding the droop of a whole cycle's charge to 5% of the supply would take Q / 0.06 V, about 3.6 nF a partition,
several times what its whitespace can hold. The decap cells therefore take all of the whitespace that the router can
spare, and the chip's grid and package supply the rest.

The kit's Liberty gives the decap cells no capacitance. Each holds an NMOS with its gate on VDD and a PMOS with its
gate on VSS, both in inversion. Their oxide capacitance follows from the drawn gate area in the kit's cell netlist and
Cox = epsroxo x epsilon0 / toxo of the kit's model cards at the typical corner (15.41 fF/um2 for sg13_lv_nmos at
toxo 2.2404 nm, 17.52 fF/um2 for sg13_lv_pmos at 1.9704 nm). An AC simulation of each cell with the kit's models at
1.2 V and 25 C gives about three quarters of that, because the models add the depletion of the gate polysilicon and
the depth of the inversion layer in series with the oxide. The simulated figure is used.
``scripts/decap_capacitance --simulate DIR`` prints this table from the kit's files.

.. list-table::
   :header-rows: 1

   * - Cell
     - Width (sites)
     - Gate area (um2)
     - Oxide (fF)
     - Simulated at 1.2 V (fF)
     - Leakage, typ_1p20V_25C (pW)
   * - sg13g2_decap_4
     - 4
     - 1.42
     - 24.00
     - 17.92
     - 395.59
   * - sg13g2_decap_8
     - 7
     - 2.84
     - 48.00
     - 35.47
     - 791.20

The cells go in after the global route and its repairs, and before the detailed route, so that the router sees
their Metal1 and the fill that follows the route is fill cells alone. The flow's insert_decap fills every free
stretch of four sites or more. The decap cells in the gcells whose edges the global route found over capacity, and
in a margin of one gcell (7.2 um) round them, are taken out again, so that fill cells leave Metal1 and the pin tracks
there to the router. The ECO stage keeps the decap cells in place and repairs in the sites that are left.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - decap_8, decap_4
     - Capacitance (pF)
     - Ratio to switched capacitance
     - Kept out for routing (pF)
     - Leakage (uW)
   * - one partition
     - VDD_MON
     - 14,063, 3,652
     - 564.6
     - 3.01
     - 45.6, in 131 gcells
     - 12.6
   * - four partitions
     - VDD_MON
     - 56,252, 14,608
     - 2,258.4
     - 3.01
     - 182.4
     - 50.3
   * - top's own cells
     - VDD
     - 14,750, 3,438
     - 585.2
     - 5.15
     - 6.3, in 43 gcells
     - 13.0

The figures are from layout runs 69 (partition) and 71 (top), counted in the final databases. VSS carries the sum
of both rails, 2,843.6 pF. The kept-out capacitance is what the cells taken out of the congested gcells would have
held, under a tenth of the partition's and almost none of the top's. The partition's stack of release 1.4 leaves
fewer congested gcells than that of release 1.3 (481.6 pF a partition, 126.7 pF kept out in 1,468 gcells), so it
holds more decap for a power 2.8% higher. The release 1.2 layouts held 519.7 pF a partition
and 563.0 pF in the top, 2.17 and 3.29 times the switched capacitance of their power. The clock gates and the
repair buffers of release 1.3 took some of the partition's whitespace, while the switched capacitance fell by a
quarter, so the ratio rose at both levels and no level needs more decap than its whitespace holds. The leakage is the Liberty's at the typical corner,
and the idle power check counts it with the other cells. The intrinsic capacitance of the cells that do not switch,
of the SRAMs and of the grid adds to these figures and is not counted.

Partition abstract
------------------

The top reads each partition as a LEF abstract of the final partition and as one Liberty view a corner (slow,
typical, fast). Each view is written in a session of its own with only that corner's libraries loaded, from the
functional constraints without their input driving cells, on the partition's own tree and its extracted wires. The
slow view of layout run 67 gives a clock tree path of 1.76 to 1.98 ns for a rising edge with 0.1 ns of slew at the
clock pin. Beside each view the session writes the mean clock arrival of the partition's registers from the pin,
which the top's tree stage balances to.

Layout results
--------------

Setup is at slow_1p08V_125C and hold at fast_1p32V_m40C, on extracted wires from the detailed route on. The figures
are those of the outline at RTL freeze (runs 29 and 30).

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup (ns)
     - Hold (ns)
     - Overflow
     - Router violations
   * - partition
     - clock tree
     - 0.315
     - 0.100
     - 
     - 
   * - partition
     - global route
     - 0.279
     - 0.100
     - 2,227
     - 
   * - partition
     - detailed route
     - 0.169
     - 0.075
     - 
     - 0
   * - partition
     - ECO
     - 0.196
     - 0.134
     - 
     - 0
   * - top
     - clock tree
     - 0.686
     - 0.100
     - 
     - 
   * - top
     - global route
     - 0.774
     - 0.100
     - 460
     - 
   * - top
     - detailed route
     - 0.476
     - 0.091
     - 
     - 0
   * - top
     - ECO
     - 0.476
     - 0.140
     - 
     - 0

The partition's global route overflows on 2,227 gcell edges of the reduced capacity, most of them in the corridor
beside u_epoch0 and u_epoch1 and at the east end of channels A and C, but the detailed route closes. The top's
overflow of 460 edges lies in the strip above the partitions. Sign-off's timing has not yet read these layouts. On
the outline of the first synthesis it read setup at the top up to 0.2 ns worse than the flow's own extraction, so
the top's ECO stage can be run again on sign-off's parasitics of the routed top (ECO_PARASITICS_jamuna_vsm names
their folder).

Pictures
--------

The pictures show the final levels of layout runs 69 (partition) and 71 (top), filler cells and wires left out.
Macros are dark grey, cells outside the named units light grey. ``make layout-pictures`` draws them from the final
DEF files.

.. list-table::
   :header-rows: 1

   * - Colour
     - Partition
     - Top
   * - red
     - taps
     - u_scu
   * - green
     - u_replay
     - u_trk_intake
   * - yellow
     - u_power_calc
     - u_res_pipe
   * - blue
     - u_ctrl
     - part_port (u_port0 to u_port3)
   * - orange
     - u_search
     - u_ring_bridge
   * - purple
     - u_power
     - u_alarm
   * - cyan
     - u_read_a, u_read_b
     - u_reg_decode
   * - magenta
     - u_mbist
     - u_smp_cdc
   * - lime
     - 
     - u_pwr_ctrl

.. image:: vsm_partition.png
   :alt: final partition

.. image:: jamuna_vsm.png
   :alt: final top

Flow
----

Each level runs in stages, one session each, and every stage writes its database and a DEF of it under
build/LEVEL/STAGE: floorplan (outline, tracks, macros, halos, blockages, pins, the scan swap and the regions for
global placement), grid, scan (timing-driven global placement, legalization, stitching and the scan_en tree), place
(electrical and setup repair, detailed placement, reports and the trial global route), refine, cts, grt (global
route, repair and antennas), route (detailed route), finish (fill) and eco, which writes final.odb and final.def;
the GDS follows. The partition then writes its abstract and its three views from the final database. A stage runs
again only when the content of one of its inputs changes: its scripts, the level's settings, the constraints, the
netlist or the database of the stage before. ``make layout-partition`` and ``make layout-top`` run the levels,
``make route-partition`` and ``make route-top`` run them to the detailed route and print its violation count and
slack, ``make handoff`` writes the hand-off views to build/handoff/LEVEL with a manifest of them (``make
handoff-partition`` and ``make handoff-top`` write one level's views without it), and ``make check-floorplan`` runs
the floorplan check on both. Options that only the team's router takes, such as the bound on the tree's skew, come
from a hook file that the tools' make include names.

Checks and open items
---------------------

The floorplan check holds the placed design and the flow's settings to the targets above: utilization over the rows
within 1 point of 62%, the halos, pin edges and layers and the order of the partition's pin groups, SRAM orientation
(R0 or MX) and the west edge, the channels faced by SRAM pins (30 um or more), the corridor width and its track
table, the signal and supply layers, the top's 2:1 die and partition row, the spare cells (outputs free, inputs tied
low), the chains traced from each scan_in to its scan_out with one clock each and at most 1,000 flops, and the
scan_en tree. Utilization leaves the spare cells out. It exits non-zero on any miss.

These targets are not met on layout runs 69 (partition) and 71 (top):

* The global route exceeds the reduced capacity on 128 gcell edges in the partition, in the east corridor, channel
  B and the mouth of the map channel, and on 49 in the top. Detailed routing closes both with no violation.

The layouts' sign-off, with static IR drop, DRC and LVS of the merged GDS, is made by ``make signoff`` (see the
README).

Integration notes
=================

Jamuna-VSM is delivered as one hard block, jamuna_vsm, of 3,515.44 x 1,757.72 um. Four copies of the hardened
partition vsm_partition (u_part0 to u_part3, from west to east) lie in a row along the south edge and run on the
switched supply VDD_MON. The top level's own cells fill a strip along the north edge and run on VDD. The chip sees
the block's signal pins, its supply taps and its hand-off views. Nothing of the chip may be routed over the block,
because the block uses every layer from Metal1 to TopMetal2 and its LEF view obstructs each of them.

Pins and supply taps
--------------------

The signal pins lie on three edges in groups, two on the west edge 40.74 um apart and four on the north edge
67.2 um apart. Every signal pin is a shape of 0.72 x 0.2 um, at a pitch of 1.26 um on the west and east edges
and 0.96 um on the north edge, alternating between the two layers given. The supply taps are 10 um stretches of
TopMetal2. Positions are pin centres from the die's lower left corner. The table was counted in the top's LEF view
of layout run 65 (release 1.3), and its north edge in the final layout with the six scan pins of the new chains.
Those pins move each of the 66 earlier north-edge pins by 1.44 to 4.32 um along the edge, and put scan_out[19:0]
on the other layer.

.. list-table::
   :header-rows: 1

   * - Place
     - Ports, in order
     - Pins
     - Layers
     - Position (um)
   * - west edge
     - clk_adc, rst_adc_n, smp_i, smp_q, then epoch_strobe, trk_data, trk_ready, trk_valid
     - 77
     - Metal3 (39), Metal5 (38)
     - y = 1,575.42 to 1,711.92
   * - east edge
     - rpt_data, rpt_ready, rpt_valid
     - 34
     - Metal3 (17), Metal5 (17)
     - y = 1,622.88 to 1,664.46
   * - north edge
     - clk_core, clk_ring, rst_core_n, rst_ring_n, then ring_in_* and ring_out_*, then pwr_down_req and
       pwr_good, then scan_en, scan_in, scan_out and test_mode
     - 72
     - Metal2 (36), Metal4 (36)
     - x = 1,623.84 to 1,890.72
   * - VDD taps, north edge
     - VDD
     - 5
     - TopMetal2, 10 x 4 um
     - y = 1,749.78, x = 351.545, 1,054.63, 1,757.72, 2,460.81 and 3,163.895
   * - VSS taps, north edge
     - VSS
     - 2
     - TopMetal2, 10 x 4 um
     - y = 1,736.445, x = 878.86 and 2,636.58
   * - VDD_MON landing sites, one on each partition's spine
     - VDD_MON
     - 4
     - TopMetal2, 50 x 50 um
     - y = 764.78, x = 395.08, 1,276.84, 2,158.60 and 3,040.36
   * - VSS landing sites, one on each partition's spine
     - VSS
     - 4
     - TopMetal2, 50 x 50 um
     - y = 764.78, x = 475.08, 1,356.84, 2,238.60 and 3,120.36

The block's TopMetal2 straps run east and west across the whole die at a pitch of 20 um, so no TopMetal2 wire from
outside can reach the eight spine taps. The chip reaches each of them from above, with a bump on its landing site.
A site is a 50 um square of TopMetal2 on the tap's net, with room for the kit's copper pillar pad of 35 um inside
7.5 um of TopMetal2 (rules Padc.a and Padc.c). Within 4 um of a site the block draws no TopMetal2 of another net.
The two sites of a partition lie 80 um apart, centre to centre, so their pads keep the 40 um that rule Padc.b asks
for. Each site carries the kit's copper pillar pad marker (layer 41, datatype 35) over its square, which exempts it
from the TopMetal2 slit rule. The chip draws the passivation opening and the pillar or bump. The block's LEF shows
each site as a pin shape.
The floorplan document (Top, Power grid) describes the straps, spines and sites.

.. image:: landing_sites.png
   :width: 400

The landing sites of u_part0 in the top's GDS of layout run 65, VDD_MON on the left and VSS on the right, with
TopMetal2 in orange and TopMetal1 in blue, 180 um square (``scripts/site_picture.py build/jamuna_vsm/final.gds
doc/landing_sites.png --centre 435.08 764.78``).

Supplies
--------

The block has three supply ports. VDD feeds the top level and is always on, VDD_MON feeds the four partitions and
is switched off by the chip in holdover, and VSS is the ground of both. VDD and VDD_MON are specified from 1.08 to
1.32 V (1.2 V nominal). VDD_MON is one net in metal across the four partitions, so its four taps must be fed
together from one switched supply. VSS is one net as well, and all six of its taps must be connected. The block
has no power switch, level shifter or retention of its own.

The block holds its static drop within 2% of 1.2 V on each net at 1.25 times its sweep power, the power of the
testbench's workload while all four partitions correlate. Sign-off shares this as 1.0% for the top and 0.6% for a
partition at the sweep power itself. The figure that counts is the analysis of both levels as one grid, fed at
the block's taps alone. Both that analysis and sign-off's take each tap as an ideal source over its whole pin
shape, so they assume that the chip's bump holds a whole landing site, and its wire a whole north-edge tap, at the
supply voltage. The chip's grid may use the rest of the 2% to bring each net to the taps. The currents
are average currents over the sweep window at the typical corner (typ_1p20V_25C), taken as power over 1.2 V.

Power comes from sign-off 1.6d on layout runs 69 (partition) and 71 (top) of release 1.4.1. The drop of each level
alone comes from the same runs, and the drop of both levels as one grid from the combined IR analysis on those
layouts, the worse of its two solvers.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VDD_MON
     - VSS
   * - taps
     - 5, north edge
     - 4, the landing sites on the partitions' spines
     - 2 on the north edge, 4 landing sites on the spines
   * - sweep power (mW)
     - 25.358
     - 167.415, 41.854 for each partition
     - 192.774
   * - current at sweep power (mA)
     - 21.1
     - 139.5, 34.9 for each tap
     - 160.6
   * - current at 1.25 times sweep power (mA)
     - 26.4
     - 174.4, 43.6 for each tap
     - 200.8
   * - drop of the top alone (%, limit 1.0)
     - 0.160
     - 0.137
     - 0.225
   * - drop of a partition alone (%, limit 0.6)
     - none
     - 0.124, on the partition's VDD
     - 0.071
   * - drop of both levels as one grid (mV, limit 19.2)
     - 2.062 (0.172%)
     - 6.050 (0.504%)
     - 7.330 (0.611%)
   * - the same at 1.25 times sweep power (mV, limit 24)
     - 2.58 (0.21%)
     - 7.56 (0.63%)
     - 9.16 (0.76%)
   * - left to the chip's grid at 1.25 times sweep power (mV)
     - 21.4 (1.79%)
     - 16.4 (1.37%)
     - 14.8 (1.24%)

The drop maps of every net are part of the hand-off. Dynamic drop and current density were not analysed, and
every partition draws the same sweep power.

Power-down and power-up
-----------------------

pwr_ctrl switches the partitions off and on through a handshake with the chip's supply switch. pwr_down_req is a
static level from a register. While it is high the chip may switch VDD_MON off, and while it is low the chip must
switch VDD_MON on. pwr_good tells the block that VDD_MON is within its range. It is asynchronous and enters
pwr_ctrl through a two-flop synchronizer and a filter, which takes a new level only after PWR_FILTER cycles in a
row at that level. Every wait for pwr_good ends after PWR_TIMEOUT x 64 cycles.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Block
     - Chip
   * - after rst_core_n
     - pwr_down_req low, partitions clamped and in reset (UP_WAIT)
     - switches VDD_MON on and raises pwr_good
   * - power-up (PWR_CMD bit 1, taken in OFF)
     - pwr_down_req falls. Once pwr_good is seen high, the partition clocks start, their resets release 4 cycles
       later and the clamps open 4 cycles after that (ON)
     - switches VDD_MON on and raises pwr_good
   * - power-down (PWR_CMD bit 0, taken in ON)
     - every partition is aborted and waited for (ABORT). Then the clamps close, the resets assert 4 cycles later,
       the clocks stop 4 cycles after that, and pwr_down_req rises 4 cycles later again (CLAMP)
     - switches VDD_MON off and lowers pwr_good. OFF follows once pwr_good is seen low
   * - supply loss in ON or ABORT
     - one synchronized low cycle of pwr_good closes the clamps, asserts the resets and stops the clocks in the
       same cycle, and raises pwr_down_req (OFF with the supply-loss bit). ABORT then no longer waits for the
       partitions
     - may switch VDD_MON off. Power returns only after a new PWR_CMD
   * - time-out of a wait
     - OFF with the up or down time-out bit, pwr_down_req high
     - none required

The filter applies to the waits only, so pwr_good must not dip while the partitions are on. With the reset values
(PWR_FILTER 255, PWR_TIMEOUT 0xFFFF) pwr_good is seen after 255 cycles (1.645 us) at a level, and a wait times
out after 4,194,240 cycles (27.06 ms). PWR_STATUS gives the state and the three status bits, as the interface
specification (Register map) describes.

While the partitions are off, the clamps in part_port hold every partition output at 0 before it reaches a top
register, and part_port holds every partition input at 0.

.. list-table::
   :header-rows: 1

   * - Partition pins
     - Value while the clamps are closed
   * - reg_ack, reg_rdata, rpt_valid, rpt_data, idle
     - 0 at part_port (clamp enable clamp_pass)
   * - scan_out
     - 0 while test_mode is low (clamp enable test_mode)
   * - res_*, reg_req, reg_we, reg_addr, reg_wdata, rpt_ready, scan_in, scan_en
     - held at 0
   * - clk_core, rst_core_n
     - clock stopped by its gate in part_port, reset asserted

The block's own outputs stay driven from VDD. A register access to a partition that is not in ON is answered with
the error flag and data 0, and report words already in the alarm FIFO are still sent.

The UPF of the block gives the domain PD_TOP on VDD and one domain for each partition (PD_MON_0 to PD_MON_3) on
VDD_MON, with VSS shared. Its power states are func (VDD and VDD_MON on) and monoff (VDD_MON off). The isolation
strategies describe the clamps above, which the RTL already contains (iso_clamp in part_port, on VDD). They clamp
to 0 while u_pwr_ctrl/clamp_pass is low and, for scan_out, while test_mode is low, and the UPF names their cell as
sg13g2_and2_1. No isolation cell is to be added. The router, reading the file before its floorplan, added none but
counted the 284 clamped outputs as crossings without isolation, because the library marks no cell as an isolation
cell. All supplies share one voltage range, so no level shifter is needed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Period, func and monoff (ns)
     - Period, shift (ns)
   * - clk_core
     - core clock, 155 MHz
     - 6.451
     - 40.0
   * - clk_adc
     - ADC sample clock, 16.368 MHz
     - 61.09
     - 40.0
   * - clk_ring
     - control ring clock, 20 MHz
     - 50.0
     - 40.0

The three clocks are asynchronous to one another, and every path between them is bounded at 6.0 ns inside the
block. The block is timed with 0.19 ns of setup and 0.05 ns of hold uncertainty on every clock and 5% derates,
setup at slow_1p08V_125C and hold also at fast_1p32V_m40C. Each reset port (rst_core_n, rst_adc_n, rst_ring_n) is
active low, may be asserted at any time and is released inside the block through a synchronizer in the one domain
that it resets. The modes are func (all on), monoff (VDD_MON off, clamps closed) and shift (scan).

Port budgets
~~~~~~~~~~~~

An input budget is the latest arrival of the input after the clock edge, and an output budget is the time that
the chip needs from the pin to its capturing register, setup included. Both count from the mean clock arrival at
the block's port registers, which the block's timing views carry. The minimum of every budget is 0 ns, for hold.
Every input is timed with an sg13g2_buf_4 driving it and every output with a load of 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - func and monoff (ns)
     - shift (ns)
   * - smp_i, smp_q
     - in
     - clk_adc
     - 27.0
     - 27.0
   * - trk_valid, trk_data, epoch_strobe, rpt_ready
     - in
     - clk_core
     - 3.2
     - 3.2
   * - trk_ready, rpt_valid, rpt_data
     - out
     - clk_core
     - 2.9
     - 2.9
   * - ring_in_data, ring_in_frame
     - in
     - clk_ring
     - 20.0
     - 20.0
   * - ring_out_data, ring_out_frame
     - out
     - clk_ring
     - 20.0
     - 20.0
   * - scan_in[1:0], scan_in[22:4]
     - in
     - clk_core
     - 3.2
     - 10.0
   * - scan_out[1:0], scan_out[22:4]
     - out
     - clk_core
     - 2.9
     - 10.0
   * - scan_in[2], scan_out[2]
     - in, out
     - clk_adc
     - 10.0
     - 10.0
   * - scan_in[3], scan_out[3]
     - in, out
     - clk_ring
     - 10.0
     - 10.0
   * - rst_core_n, rst_adc_n, rst_ring_n
     - in
     - none
     - 6.0 to the registers it reaches, no hold check
     - held high
   * - pwr_good
     - in
     - none
     - 6.0 to the synchronizer, no hold check
     - same
   * - pwr_down_req
     - out
     - none
     - 6.0 from its register, no hold check
     - same
   * - test_mode, scan_en
     - in
     - static
     - held low, not timed
     - held high, not timed

The scan ports keep a budget in functional modes, because the kit's scan flops check their scan data whatever
scan_en holds. The timing views do not carry the exceptions that end on a port, so pwr_down_req appears in them
as a clk_core clock-to-output arc.

Control ring and bring-up
-------------------------

The block is node 0x4A on the control ring. The ring master must keep at most one request to this node
outstanding and leave at least one idle cycle between frames. The delay of passing frames and the first clk_ring
edge at which the node is ready after rst_ring_n are given in the interface specification (Control ring).

After rst_core_n the block powers the partitions up by itself once pwr_good is seen high. Software then programs
TARGET and the partition registers and arms the partitions with CTRL.start. Tracking updates are sent for all
eight channels, and epoch_strobe commits them. Cancellation and capture start at that commit.

Scan
----

The block has 23 scan chains, seven in the top and four in each partition. Each partition's scan_out passes a
clamp in part_port that opens only while test_mode is high, and each of the top's passes an AND gate with
test_mode. The top's clk_core flops are spread over five chains, so that no chain of the block is longer than a
partition's. The lengths below come from the scan shift check on the final netlists, with the top laid out on
five clk_core chains beside the partition of layout run 64 (run record: Scan chains of release 1.4).

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops in each
   * - top 0, 1, 20, 21 and 22
     - scan_in[k] to scan_out[k] for chain k
     - clk_core
     - 933, 933, 933, 933 and 932 (2,305 and 2,304 on chains 0 and 1 alone in release 1.3)
   * - top 2
     - scan_in[2] to scan_out[2]
     - clk_adc
     - 101
   * - top 3
     - scan_in[3] to scan_out[3]
     - clk_ring
     - 280
   * - u_part0 to u_part3, chains 0 to 3
     - scan_in[4n + 4 + k] to scan_out[4n + 4 + k] for partition n and chain k (bits 7:4 for u_part0, 19:16 for
       u_part3)
     - clk_core
     - 965, 965, 965 and 962

The chains shift at 25 MHz (40 ns) on all three clock ports, with test_mode and scan_en high and the three resets
held released (high). A full load takes as many cycles as the longest chain has flops, 965 (2,305 in release
1.3). These rules apply to test_mode:

* test_mode and scan_en are low in functional operation. Neither is timed, so each must settle before the clocks
  run and hold while they run.
* test_mode forces pwr_down_req low, the clamps open, the input hold off, the partition clocks on and the
  partition resets to follow rst_core_n. VDD_MON must therefore be on with pwr_good high whenever test_mode is
  high.
* While test_mode is low, every bit of scan_out reads 0.
* Shifting loads every register, those of pwr_ctrl included. The block must therefore be reset through all three
  reset ports before test_mode falls, so that pwr_down_req cannot rise from a shifted value.

Capture cycles with test_mode high were neither timed nor simulated, and no test patterns were generated for the
block.

Memory BIST
-----------

Each partition tests its six SRAMs with March C-, all six together, once with all-zero and once with all-one
words, in 5,127 cycles (about 33 us). The test is started and read through the control ring. The partition must
be in ON (PWR_STATUS reads 2) and in IDLE, and the four partitions may test at once. Partition n's registers lie
at 0x0100 x (n + 1) plus the offset, so CTRL of u_part2 is 0x0300 and its STATUS is 0x0301.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Frame for u_part2 (bytes 0 to 7)
     - Result
   * - start
     - write 0x0000_0010 to CTRL (bit 4 BIST start, bits 7:5 no fault injection)
     - 4A 01 03 00 00 00 00 10
     - STATUS bits 3:0 read 7 (BIST), and bits 13:7 are cleared
   * - poll
     - read STATUS until bits 3:0 read 0 (IDLE)
     - 4A 00 03 01 00 00 00 00
     - bit 7 (BIST done) set
   * - result
     - STATUS bits 13:8
     - (same read)
     - one fail bit for each SRAM: 8 to 11 u_epoch0 to u_epoch3, 12 u_map0, 13 u_map1. All 0 is a pass

A value k of 1 to 6 in CTRL bits 7:5 inverts one expected bit of SRAM k - 1, so the test must then report that
SRAM alone as failing. This checks the comparators. A test clears the partition's map valid flag, and a start
while the partition is not in IDLE is ignored.

What the block leaves to the chip
---------------------------------

These checks were not run on the block, or were run only in part. The chip's own checks must cover them.

.. list-table::
   :header-rows: 1

   * - Check
     - State at block level
   * - metal density
     - not checked at either level (sign-off notes that density was not checked), because the chip fills. The
       block's fill is decap cells (sg13g2_decap_4 and sg13g2_decap_8), and sg13g2_fill_1 and sg13g2_fill_2 in
       the gaps and the congested gcells
   * - bumps on the landing sites
     - the block draws the landing sites and their pillar-pad marker only. The passivation openings, the pillars
       or bumps and the copper pillar rules that need them (Padc.a, Padc.b, Padc.d) are the chip's
   * - the kit's other density rules
     - not checked, for the same reason
   * - antenna ratios of nets that cross a partition's edge
     - the top's antenna check reads each partition as its LEF view, which has no antenna values, and the kit's
       stricter antenna rules on the merged GDS, which see the gates inside the partition, were not run. The
       layout places an sg13g2_antennanp diode beside every partition input and every gate that a partition
       output drives
   * - DRC and LVS of the merged GDS as one
     - not run. The top's DRC and LVS took each partition as a black box, signed off in its own run, and the
       partition's took the kit's SRAMs as black boxes
   * - well rules with the SRAM layouts in place
     - run on the partition's GDS only (well rules record), not on the top's
   * - timing across the hierarchy
     - not judged by sign-off, which times each partition through its views. The flat timing check on layout
       runs 69 and 71 passes at the slow and fast corners and does not time the typical one
   * - crosstalk
     - not analysed in any run
   * - dynamic IR drop and current density
     - not analysed
   * - scan capture and test patterns
     - not run. The shift simulation has no delays, and shift timing comes from the shift mode
   * - memory BIST at speed
     - the SRAM models have no timing. BIST through a power cycle and during a map were not run
   * - power sequence corner cases
     - programmed PWR_FILTER and PWR_TIMEOUT values, a power-down with a busy partition or an outstanding access,
       and the ABORT time-out were not simulated. Metastability of the pwr_good synchronizer was not modeled
   * - power with VDD_MON off
     - not measured. Leakage was taken at the typical corner only
   * - UPF against the layout
     - the UPF check read the synthesized netlist, not the supply pins of the placed cells
   * - equivalence in scan mode
     - the netlists were compared with scan_en at 0, and scan_out was left out of the comparison

Open items
----------

Release 1.4.1 signs off layout runs 69 (partition) and 71 (top) at both levels. The sign-off's pending list
(signoff/pending) holds the following, none a sign-off check.

* The global route exceeds the reduced capacity on 128 gcell edges in the partition and on 49 in the top. Detailed
  routing closes both levels with no violation.
* Sweep power is 41.854 mW a partition and 192.774 mW for the block, above release 1.3.1's figures plus 1% (40.710
  and 187.71 mW).

Spare cells and decap cells
---------------------------

Both levels hold clusters of spare cells for changes in the metal layers alone: 60 in each partition and 42 in
the top, each of two scan flops (sg13g2_sdfrbpq_1), a multiplexer, an AOI and an OAI, two NAND2, two NOR2, an
inverter and two buffers, with four tie-low cells. Their instances are named spare_N_CELL_I, and their inputs are
tied low (the flops' RESET_B too) with no output connected. The flops are clocked from the core clock's largest
branch. Every register lies within 160 um (partition) or 180 um (top) of a spare flop. The floorplan document
(Spare cells) lists the cells and their placement.

Decap cells (sg13g2_decap_4 and sg13g2_decap_8) fill the free row stretches of both levels: 2,258.4 pF on VDD_MON
(564.6 pF a partition) and 585.2 pF on VDD, against a switched capacitance of 187.5 pF a partition and 113.6 pF for
the top's own cells at the sweep power of release 1.4.1. Their leakage, 63.3 uW in all at the typical corner, is
counted in the power figures above.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final layouts to build/handoff/, one folder a level,
and lists them in build/handoff/MANIFEST.tsv with each file's size, sha256, source, layout runs and commit. The
runs are those of LAYOUT_RUN_vsm_partition and LAYOUT_RUN_jamuna_vsm in flow/layout.mk, layout runs 69 and 71 of
release 1.4.1. The manifest is not written, and the target fails, when a view is missing or empty or when the folder
holds a file that no view names. The last column names the sign-off run or check that the view, or the layout
that it was written from, has passed.

.. list-table::
   :header-rows: 1

   * - View
     - vsm_partition
     - jamuna_vsm
     - Passed
   * - GDS
     - vsm_partition.gds
     - jamuna_vsm.gds, with the partition's layout in each instance
     - sign-off 1.6d on layout runs 69 and 71 (drc and lvs pass; SRAMs and, at the top, the partition as a black
       box), and the well rules on the partition with the SRAMs in place
   * - abstract
     - vsm_partition.lef
     - jamuna_vsm.lef
     - the partition's is read by the top's sign-off on layout run 65; the top's is read by no run
   * - timing views
     - vsm_partition_{slow,typ,fast}.lib
     - jamuna_vsm_{slow,typ,fast}.lib
     - the partition's are read by the top's sign-off on layout run 65; the top's are read by no run
   * - netlist
     - vsm_partition.v
     - jamuna_vsm.v, with vsm_partition as a cell
     - sign-off 1.6d (equivalence, gate-level simulation) on the same layouts, and layout equivalence
   * - netlist for LVS
     - vsm_partition_supplies.v, on VDD and VSS
     - jamuna_vsm_supplies.v, on VDD, VDD_MON and VSS, each partition's VDD pin on VDD_MON
     - none; no run reads it
   * - parasitics
     - vsm_partition_{slow,typ,fast}.spef
     - jamuna_vsm_{slow,typ,fast}.spef, top nets only
     - none; the layout's own extraction, while sign-off extracts its own
   * - constraints
     - vsm_partition.{func,shift}.sdc
     - jamuna_vsm.{func,monoff,shift}.sdc
     - sign-off 1.6d (sdc, constrained and slack in each mode) on the project's constraint files, of which these
       are written
   * - power intent
     - none
     - jamuna_vsm.upf
     - UPF check on the synthesized netlist
   * - static IR drop maps
     - ir_maps/ir_partition_{vdd,vss}.png
     - ir_maps/ir_top_{vdd,vdd_mon,vss}.png, and ir_maps/ir_combined_{vdd,vdd_mon,vss}.png for both levels as
       one grid
     - sign-off 1.6d (ir) on layout runs 69 and 71, and the combined IR analysis of those runs

Neither netlist holds the filler cells, which have no devices. The parasitics are extracted from the final
database with the flow's extraction rules for SG13G2, with capacitance 12% higher at the slow corner and 12% lower
at the fast one.

The constraints of each mode are written by the timer from the final tree with its extracted wires. The project's
constraint files set the port budgets from the mean clock arrival through a helper of the sign-off command, which
an integrator's timer lacks, so the written files hold plain SDC. Each budget names its reference pin, the clocks
are propagated, and the driving cell is the slow library's sg13g2_buf_4.

Each timing view is written in a session with its corner alone, from the functional constraints without their
driving cells. The top's views leave out the exceptions that end on a port, so pwr_down_req, a static level that
the block bounds at 6 ns, appears as a clk_core clock-to-output arc.

Release 1.2
-----------

Release 1.2 adds bit 5 of ALARM_CTRL, the error alarm, which makes error words alarms (interface specification,
Top registers). It was made in metal alone on the top of release 1.1, layout run 54, as layout run 55. The chip
sees these changes:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 against 1.1
   * - masks
     - Metal1 to Metal5 and Via1 to Via4 change. Every base layer, TopVia1, TopMetal1, TopVia2 and TopMetal2 (the
       grid and the landing sites) are unchanged.
   * - cells
     - none added, removed, moved or resized. Six spare cells of the top are connected (a scan flop, a
       multiplexer, two AOI cells and two inverters), and the leaf clock buffer that served the used flop alone now
       drives nothing.
   * - netlist
     - 26 nets of the top rerouted, 6 of them new; the partition's netlist is unchanged
   * - pins and LEF view
     - no pin changes; the top's LEF view is the same as release 1.1's
   * - timing views
     - the top's Liberty changes by at most 2.9 ps on some port arcs
   * - scan
     - top chain 1 holds 2,302 flops, one more, as many as chain 0, so a full load still takes 2,302 cycles
   * - software
     - a write of ones to the unused bits of ALARM_CTRL now sets bit 5, and ALARM_CTRL then reads 0x3F where it
       read 0x1F
   * - power and drop
     - unchanged: 258.451 mW, and the drop figures of release 1.1

The run record of the metal change gives the spare cells, the nets and the checks. ``make handoff-1.2`` writes the
views of release 1.2 to build/handoff_1.2/ with the manifest build/handoff_1.2/MANIFEST.tsv. The top's GDS, LEF,
timing views, netlists, parasitics and constraints there come from layout run 55, and the manifest names run 55 in
its top_run column and 1.2 in its release column. The partition's views are those of release 1.1, rebuilt by
its frozen scripts, and the manifest names them with release 1.1 and its commit (1.1/2ae4668). Rebuilt in this
way, each equals the view of the release 1.1 hand-off byte for byte, except the GDS, which holds the time at which
it was streamed from the same DEF. The
drop maps of the top and of both levels as one grid are drawn again from the sign-off of run 55.


Release 1.3
-----------

Release 1.3 is a new revision of every layer of the block (layout runs 64 and 65), with clock gates that cut the
sweep power by 27.4%. The register map, the ports and the function are those of release 1.2. The chip sees these
changes:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 against 1.2
   * - masks
     - every layer changes, base layers included
   * - outline and supply taps
     - the die (3,515.44 x 1,757.72 um), the five VDD taps and the two north-edge VSS taps are unchanged. The
       eight landing sites on the partitions' spines lie 1.89 um lower, at y = 764.78 um, with the same x
   * - signal pins
     - the same ports, edges, layers and order. The 66 north-edge pins are unchanged; the 77 west-edge pins lie
       1.26 to 2.52 um lower (y = 1,575.42 to 1,711.92 um) and the 34 east-edge pins 1.68 um lower (y = 1,622.88
       to 1,664.46 um), because the partitions are one row shorter and the north strip one row taller
   * - power per supply at sweep power
     - VDD 24.870 mW (39.663 in release 1.2), VDD_MON 162.840 mW, 40.710 for each partition (218.788), VSS
       187.710 mW (258.451)
   * - drop of both levels as one grid
     - VDD 0.168%, VDD_MON 0.513%, VSS 0.620% at sweep power (0.241%, 0.755% and 0.718%)
   * - idle power
     - 8.269 mW of standard cells with VDD_MON on and nothing scheduled (18.899 mW)
   * - timing views and constraints
     - new views of both levels; the budgets at the block's ports are unchanged
   * - scan
     - chains 0 and 1 of the top hold 2,305 and 2,304 flops and every partition chain 962, so a full load takes
       2,305 cycles (2,302)
   * - software and registers
     - none

The hand-off views of release 1.3 are those that ``make handoff`` writes from layout runs 64 and 65 (Hand-off
views). Power and drop figures of release 1.2 stand in the run record of its metal change.

Release 1.4
-----------

Release 1.4 is a new revision of every layer of the block (layout runs 69 and 70). The register map and the
function are those of release 1.3.1. The chip sees these changes:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 against 1.3.1
   * - masks
     - every layer changes, base layers included
   * - outline and supply taps
     - the die, the supply taps and the landing sites are unchanged
   * - signal pins
     - scan_in and scan_out are 23 bits wide: bits 20 to 22 are three more clk_core chains, on six new pins in the
       north edge's scan group. The 66 earlier north-edge pins move by 1.44 to 4.32 um along the edge, and
       scan_out[19:0] change between Metal2 and Metal4 (Pins and supply taps). The west- and east-edge pins are
       unchanged
   * - clocks at the ports
     - the mean clock arrival at the top's clk_core port registers is 2.786 ns from the clk_core pin at the slow
       corner (3.094 ns in release 1.3.1) and 1.199 ns at the fast corner. The port budgets count from that mean and
       are unchanged, so the chip's launch and capture of trk_, epoch_strobe, rpt_ and trk_ready move with it
   * - scan
     - 23 chains: the top's five clk_core chains hold 932, 932, 932, 932 and 929 flops, every partition chain 962
       or 965, so a full load takes 965 cycles (2,305 in release 1.3.1). The shift-mode constraints cover the new
       ports
   * - power sequence
     - a supply loss (pwr_good low) while pwr_ctrl waits in ABORT now closes the clamps and ends in OFF with the
       supply-loss bit, as in ON
   * - power per supply at sweep power
     - VDD_MON 41.854 mW for each partition, the block 192.986 mW (187.71 in release 1.3.1)
   * - drop of both levels as one grid
     - VDD 0.188%, VDD_MON 0.504%, VSS 0.619% at sweep power (0.168%, 0.513% and 0.620%)
   * - idle power
     - 8.444 mW of standard cells with VDD_MON on and nothing scheduled (8.269 mW)
   * - timing views and constraints
     - new views of both levels
   * - software and registers
     - none

The hand-off views of release 1.4 are those that ``make handoff`` writes from layout runs 69 and 70 (Hand-off
views).

Release 1.4.1
-------------

Release 1.4.1 changes the top's RTL in ring_bridge and smp_cdc, so that each end of the ring handshake and of the
sample FIFO is reset by its own domain's reset alone (interface specification, Reset of one domain). The top is laid
out again as run 71, and the partition stays at run 69. The chip sees these changes:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4.1 against 1.4
   * - masks
     - every layer of the top changes, base layers included. The partition's layout is unchanged
   * - outline, pins and supply taps
     - unchanged, all 186 signal pins in the same places and layers
   * - clocks at the ports
     - the mean clock arrival at the top's clk_core port registers is 2.876 ns from the clk_core pin at the slow
       corner (2.786 ns in release 1.4) and 1.209 ns at the fast corner (1.199 ns). The port budgets count from
       that mean and are unchanged
   * - resets
     - a reset port clears only its own domain. A request pending at the node when rst_core_n falls is answered
       with an error. After a core reset the node takes requests again from the clk_ring edges that the
       interface specification gives (Control ring, the row of a request while the node sees the core domain in
       reset), which changed from release 1.4. After any reset of either end the sample FIFO restarts with a
       sample gap
   * - control ring
     - a register access takes 6 clk_ring cycles from the last request byte to the first answer byte for a top
       register and 8 for a partition register, one more than in release 1.4
   * - scan
     - the top's five clk_core chains hold 933, 933, 933, 933 and 932 flops, its clk_adc chain 101 and its clk_ring
       chain 280. The longest chain of the block is still a partition's 965
   * - power per supply at sweep power
     - VDD 25.358 mW (25.570 mW), VDD_MON unchanged at 41.854 mW a partition, the block 192.774 mW
   * - drop of both levels as one grid
     - VDD 0.172%, VDD_MON 0.504%, VSS 0.611% at sweep power
   * - idle power
     - 8.595 mW of standard cells with VDD_MON on and nothing scheduled
   * - timing views and constraints
     - new views of the top; the partition's views are unchanged
   * - software and registers
     - none

The hand-off views of release 1.4.1 are those that ``make handoff`` writes from layout runs 69 and 71 (Hand-off
views).

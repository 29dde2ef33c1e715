Integration notes
=================

Jamuna-VSM is delivered as one hard block (jamuna_vsm) that contains four instances of one hardened partition
(vsm_partition). The chip sees only the block's ports, its supply taps and its hand-off views.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Feeds
     - Taps on TopMetal2
   * - VDD
     - the top level (always on)
     - five along the north edge
   * - VDD_MON
     - the four partitions
     - one over the centre of each partition
   * - VSS
     - both, shared
     - two along the north edge, one over the centre of each partition

VDD_MON is switched outside the block. The chip must switch it only as pwr_down_req asks: off only after
pwr_down_req has risen, and on again only after it has fallen. pwr_good must follow the switched supply and may be
slow or glitch. The block filters it and times out every wait.

Clocks and resets
-----------------

clk_core, clk_adc and clk_ring are asynchronous to one another. Each reset port may be asserted at any time and is
released inside the block through a synchronizer. The ADC must deliver one sample per clk_adc cycle, with smp_i and
smp_q stable 27 ns before the clk_adc edge that captures them.

Control ring
------------

The block is node 0x4A on the control ring. The ring master must keep at most one request to this node outstanding
and leave at least one idle cycle between frames. Frames for other nodes pass with a delay of one clk_ring cycle,
and briefly more while an answer is inserted.

Bring-up sequence
-----------------

After rst_core_n the block powers the partitions up by itself once pwr_good is seen high. Software then programs
TARGET, the partition registers, and arms the partitions with CTRL.start. Tracking updates are sent for all eight
channels, and epoch_strobe commits them. Cancellation and capture start at that commit.

Test
----

In scan test, test_mode and scan_en are driven by the tester, every clock port gets 25 MHz, and the twenty chains
are reached through scan_in[19:0] and scan_out[19:0] (bits 3:0 the top, bits 4n+7 to 4n+4 partition n).
test_mode holds the partitions powered, unclamped and out of reset, so VDD_MON must be on during scan test.
With test_mode low every scan_out bit reads 0.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final layouts to build/handoff/, one folder a level,
and lists them in build/handoff/MANIFEST.tsv with each file's size, sha256, source, layout runs and commit. The
runs are those of LAYOUT_RUN_vsm_partition and LAYOUT_RUN_jamuna_vsm in flow/layout.mk, the signed-off runs 34
and 36 unless the make command gives others. The manifest is not written, and the target fails, when a view is
missing or empty or when the folder holds a file that no view names.

.. list-table::
   :header-rows: 1

   * - View
     - vsm_partition
     - jamuna_vsm
   * - GDS
     - vsm_partition.gds
     - jamuna_vsm.gds, with the partition's layout in each instance
   * - abstract
     - vsm_partition.lef
     - jamuna_vsm.lef
   * - timing views
     - vsm_partition_{slow,typ,fast}.lib
     - jamuna_vsm_{slow,typ,fast}.lib
   * - netlist
     - vsm_partition.v
     - jamuna_vsm.v, with vsm_partition as a cell
   * - netlist for LVS
     - vsm_partition_supplies.v, on VDD and VSS
     - jamuna_vsm_supplies.v, on VDD, VDD_MON and VSS, each partition's VDD pin on VDD_MON
   * - parasitics
     - vsm_partition_{slow,typ,fast}.spef
     - jamuna_vsm_{slow,typ,fast}.spef, top nets only
   * - constraints
     - vsm_partition.{func,shift}.sdc
     - jamuna_vsm.{func,monoff,shift}.sdc
   * - power intent
     - none
     - jamuna_vsm.upf
   * - static IR drop maps
     - ir_maps/ir_partition_{vdd,vss}.png
     - ir_maps/ir_top_{vdd,vdd_mon,vss}.png, and ir_maps/ir_combined_{vdd,vdd_mon,vss}.png for both levels as
       one grid

Neither netlist holds the filler cells, which have no devices. The parasitics are extracted from the final
database with the flow's extraction rules for SG13G2, with capacitance 12% higher at the slow corner and 12% lower
at the fast one.

The constraints of each mode are written by the timer from the final tree with its extracted wires. The project's
constraint files set the port budgets from the mean clock arrival through a helper of the sign-off command, which
an integrator's timer lacks, so the written files hold plain SDC. Each budget names its reference pin, the clocks
are propagated, and the driving cell is the slow library's sg13g2_buf_4.

Each timing view is written in a session with its corner alone, from the functional constraints without their
driving cells. The top's views leave out the exceptions that end on a port, so pwr_down_req, a static level that
the block bounds at 6 ns, appears as a clk_core clock-to-output arc (3.6 ns at the slow corner).

The drop maps are the committed ones, from the sign-off runs on partition run 34 and top run 35, and the manifest
names these runs for them. Run 36 is run 35 with its north supply taps on the 5 nm grid, and its sign-off gave the
same drop.

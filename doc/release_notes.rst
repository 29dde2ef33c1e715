Release notes
=============

1.4.1
-----

Release 1.4.1 mends the reset crossings of the top and changes the testbench's SRAM models, on the partition of
release 1.4 (layout run 69) and a new layout of the top (run 71). The die, pins, limits, register map and function
are those of release 1.4. Both levels give SIGNOFF PASS in a whole run with ``--record``, and every own check passes
(run record: Reset crossings). The release commit is 3a1002c, and its release run from a fresh clone gave SIGNOFF
PASS at both levels under the release bars (run record: Release 1.4.1).

* Reset crossings. Each end of the ring handshake and of the sample FIFO is reset by its own domain's reset alone and
  learns of the other end's reset from that end's up flag through a synchronizer, so no reset clears a register
  between the edges of another domain. Before, a reset of one domain could leave a ring request pending for good,
  answer an access that the core never made, start a top register write on a cut clock pulse or make trk_ready
  metastable. A register access now takes 6 clk_ring cycles (top register) or 8 (partition register), one more
  than before.
* Checks. ``make check-reset-crossings`` lists every register that a reset port clears in another clock domain and
  simulates the synthesized netlists, four-state, with each reset asserted at the other domains' edges. It fails
  on release 1.4 and passes now. The idle power check allows the sweep's activity to end up to half a clk_core
  period short of its window.
* Testbench. The SRAM models judge the read count only of a memory test that ran to its end, so an abort or a core
  reset in March C-'s last element no longer stops a run. The restart run cuts two memory tests there, and
  reset_core and reset_ring gain the cases that reach the new branches of ring_bridge.
* Documents. The figures that the design did not meet as written are corrected (MAP_CYCLES, TIMEOUT 0 and 1, the
  memory test's 5,127 cycles, the ring's latencies and reset edges, the clock gates in reset), and the register,
  ring and port rules that a reader had to guess are stated.
* Layout. The top's setup slack is +0.450 ns and its hold slack +0.107 ns, flat hold in shift mode is back at
  +0.101 ns, and the block draws 192.774 mW at sweep power.

Open with release 1.4.1, none a sign-off check, each a row of signoff/pending:

* The global routes overflow on 128 gcell edges in the partition and 49 in the top. Detailed routing is clean at
  both levels.
* Sweep power is 41.854 mW a partition and 192.774 mW for the block, above release 1.3.1's plus 1%.

1.4
---

Release 1.4 is a new revision of every layer of both levels, layout runs 69 (vsm_partition) and 70 (jamuna_vsm),
with the same die, limits, register map and function as release 1.3.1. Both levels give SIGNOFF PASS in a whole
run with ``--record`` and every own check passes (run record: Sign-off of release 1.4). The release commit is 19d08bc,
and its release run from a fresh clone gave SIGNOFF PASS at both levels under the release bars (run record:
Release 1.4).

* Partition floorplan. The epoch SRAMs stand in facing pairs from the south edge and the map SRAMs above them by
  the tap region, so that the power and search results and the search configuration stay north of the epoch SRAMs.
  Each channel holds the pin logic of its two SRAMs. The corridor beside the epoch SRAMs carries 39 to 46% of its
  tracks at placement, against 62 to 66%, and the global route overflows on 128 gcell edges, against 1,415 (run
  record: Partition floorplan of release 1.4).
* Partition RTL. The epoch read select and memory test are grouped by SRAM pair (u_read_a and u_group_a for
  u_epoch0 and u_epoch1, u_read_b and u_group_b for u_epoch2 and u_epoch3). The map read-data gates open only in the
  cycle after a read (review row RV-2). power_calc loses its unreachable hold at a map start, so branch coverage is
  100% again, and ``make check-calc-gate`` is retired. power_calc keeps SHIFT beside its shifter and feeds its
  squarer from two registers.
* Top RTL. scu selects the slot's channel with a one-hot register and steps each channel from its own register,
  alarm grants its round robin one-hot and res_pipe marks the lowest matching channel one-hot (review row RV-3).
  None adds a cycle. pwr_ctrl takes a supply loss in ABORT as it does in ON (review row R4-5).
* Clock trees. The top's registers are balanced to the partitions' mean register, 2.71 to 2.89 ns from the clock
  pin at the slow corner (3.01 to 3.17 ns before), the flow keeps 0.1 ns of hold on the top's clk_core ports
  instead of 0.25 ns on its inputs, only the clock root is double-spaced and the clock trunks route on Metal3 to
  Metal5. The top's global route overflows on 15 gcell edges (29 before, 601 on the new partition with the old
  spacing).
* Scan. The top's clk_core flops form five chains on scan ports 20 to 22 (scan_in and scan_out are 23 bits wide),
  so the longest chain in the block holds 965 flops and a full load takes 965 cycles instead of 2,305.
* Checks. The four-state simulation gains the loss in ABORT, and a property check (``make
  check-res-pipe-frequency``) covers the top's mutant in res_pipe's lowest-match marking that the bench cannot see.
* Design review. The changed plan was reviewed (rows R4-1 to R4-11), and RV-2 and RV-3 are closed.

Open with release 1.4, none a sign-off check, each a row of signoff/pending:

* The global routes overflow on 128 gcell edges in the partition and 15 in the top. Detailed routing is clean at
  both levels.
* Sweep power is 41.854 mW a partition and 192.986 mW for the block, above release 1.3.1's plus 1%.
* Flat hold in shift mode is +0.058 ns on scan_out[20], below release 1.3.1's +0.100 ns.

1.3.1
-----

Release 1.3.1 signs off the layouts of release 1.3, runs 64 (vsm_partition) and 65 (jamuna_vsm), which it
rebuilds byte for byte from the same RTL, constraints and flow. It changes only the testbench and the documents.
Both levels give SIGNOFF PASS in whole runs with ``--record``, and every figure of release 1.3 stands (run record:
Bench change of release 1.3.1). The release commit is b3c1e9c, and its release run from a fresh clone gave SIGNOFF
PASS at both levels under the release bars (run record: Release 1.3.1).

* The bench's SRAM models stop a run at a memory enable that comes with neither a read nor a write enable, the rule
  that the specification now states for every SRAM (Memories). The check catches the partition's mutant that kept
  release 1.3 open, so the partition's mutant check catches 26 of 30 and 17 of 20.
* The partition's branch-coverage row names an assertion check of its claim, ``make check-calc-gate``, which
  ``make signoff`` runs: u_calc_gate is closed at every map start of the bench's runs.
* The design review gains rows RV-1 to RV-3. RV-2 (the map read-data gates also open after each write-back) and
  RV-3 (flat setup slack of 0.066 ns) stay open until the next change of the RTL or the layout.

Open with release 1.3.1, none a sign-off check, each a row of signoff/pending:

* Three corridor segments of the partition carry 62 to 66% of their tracks at placement, and the global routes
  overflow on 1,415 gcell edges in the partition and 29 in the top. Detailed routing is clean at both levels.
* Branch coverage is 99.69% in the partition and 98.11% in the block (100% and 98.2% in 1.2), because power_calc's
  hold at the start of a map can no longer be reached in functional mode.

1.3
---

Release 1.3 is a new base-layer revision of both levels, layout runs 64 (vsm_partition) and 65 (jamuna_vsm), that
draws 27.4% less power in the sustained sweep than release 1.2 on the same workload. Clock gates below the root
gates stop every unit and register bank that has no work in the current state (specification, Clock gating). The
function, the register map, the ports, the throughput and every unit's size are those of release 1.2, whose error
alarm is now part of the sources. The release commit is e9e8a6c. It is not signed off: under the release bars both
levels fail on the partition's mutant check (run record: Release 1.3). Release 1.3.1 signs off the same layouts.

* 25 gates in each partition and 17 in the top, all sg13g2_slgcp_1 behind clock_gate with test_mode on the scan
  enable, so that scan shift and capture are as before.
* The partition is one row shorter (860.16 x 1,519.56 um) and the top's north strip one row taller, so that both
  levels stay at 62% within 1 point. The die and its north-edge pins and taps are unchanged. The west and east pins
  lie 1.26 to 2.52 um lower and the eight landing sites 1.89 um lower (integration notes, Release 1.3).
* The partition's clock tree has buffers where its clock nets enter the SRAM channels, which keeps its register
  skew at 0.226 ns.
* The top's clk_core inputs get 0.25 ns more hold in the layout's own constraints, because the partitions' gated
  trees clock their registers before the top's at the fast corner.
* Each partition's scan chains hold 962 flops, and the top's chains 0 and 1 hold 2,305 and 2,304, so a full load
  takes 2,305 cycles.
* The testbench, its SRAM models and its cases are locked from this release on.
* The design review gains rows CG-1 to CG-8.

.. list-table:: Release 1.2 against 1.3
   :header-rows: 1

   * - Figure
     - 1.2 (runs 53 and 55)
     - 1.3 (runs 64 and 65)
   * - sweep power of a partition
     - 54.697 mW
     - 40.710 mW (-25.6%)
   * - sweep power of the block
     - 258.451 mW
     - 187.71 mW (-27.4%)
   * - idle standard-cell power
     - 18.899 mW, 9.6% of full load
     - 8.269 mW, 5.5% of full load
   * - worst setup slack in sign-off, partition and top
     - 0.277 and 0.219 ns
     - 0.249 and 0.107 ns
   * - worst hold slack in sign-off, partition and top
     - 0.097 and 0.109 ns
     - 0.098 and 0.100 ns
   * - flat timing across both levels, setup and hold
     - 0.173 and 0.087 ns
     - 0.066 and 0.100 ns
   * - static drop of both levels as one grid, VDD, VDD_MON and VSS
     - 0.241%, 0.755% and 0.718%
     - 0.168%, 0.513% and 0.620%
   * - standard-cell area after the ECO stage, partition and top
     - 494,734 and 526,573 um2
     - 506,766 and 534,883 um2
   * - map time
     - 1,024.2 cycles a pass
     - 1,024.2 cycles a pass
   * - sign-off verdict
     - SIGNOFF PASS at both levels
     - SIGNOFF OPEN at both levels (partition mutants)

Open with release 1.3, each a row of signoff/pending:

* The partition's mutant check catches 25 of 30 against 26. Its new survivor changes no output by the reasoning in
  the bench document, and the bench is locked, so the partition's sign-off is open and the release bars fail at
  both levels.
* Three corridor segments of the partition carry 62 to 66% of their tracks at placement (one, 62%, in 1.2), and the
  global routes overflow on 1,415 gcell edges in the partition and 29 in the top (1,203 and 9).
* Branch coverage is 99.69% in the partition and 98.11% in the block (100% and 98.2% in 1.2): power_calc's hold at
  the start of a map can no longer be reached, since the unit's gate is closed then.

1.2
---

Release 1.2 adds ALARM_CTRL bit 5, the error alarm: while it is set, an error word (a capture that ended without an
epoch) is sent with the alarm bit and counts in ALARM_COUNT. With the bit clear every port, register and word is
as in release 1.1. The change was made in metal alone on the top of release 1.1 (layout run 55 on run 54), on six of
its spare cells, with no cell added, removed or moved. The partition of release 1.1 (layout run 53) is unchanged.
The changed top passes the sign-off command (signoff 1.6d) with its own configuration, the locked limits of the top
and a frozen table, and the project's own checks pass on it. The release commit is e147c52, and the run records of the metal change and of release 1.2 hold the verdicts.

* The RTL, testbench and model change are patches in eco/, which make applies to a copy. The frozen tree still
  builds release 1.1 and its figures.
* Masks Metal1 to Metal5 and Via1 to Via4 change. The base layers, TopMetal1 and TopMetal2 do not.
* Top scan chain 1 grows by one flop to 2,302, as long as chain 0.
* Software that wrote ones to the unused bits of ALARM_CTRL now sets the error alarm.
* The design review gains rows ER-1 to ER-9 for the change.

.. list-table:: Release 1.1 against 1.2, top
   :header-rows: 1

   * - Figure
     - 1.1 (run 54)
     - 1.2 (run 55)
   * - setup, slow corner, func / shift (ns)
     - 0.220 / 1.020
     - 0.219 / 1.020
   * - hold, fast corner, every mode (ns)
     - 0.109
     - 0.109
   * - flat across both levels, setup / hold (ns)
     - 0.173 / 0.087
     - 0.173 / 0.087
   * - power of the block (mW)
     - 258.451
     - 258.451
   * - IR drop as one grid, VDD / VDD_MON / VSS (%)
     - 0.241 / 0.755 / 0.718
     - 0.241 / 0.755 / 0.718
   * - idle power (share of full load)
     - 9.6% (18.894 mW)
     - 9.6% (18.899 mW)
   * - nets rerouted, cells added, removed, moved
     - none
     - 26, 0, 0, 0

The items of signoff/pending stand as in release 1.1, since neither level's base layers changed.

1.1
---

Release 1.1 is a new base-layer revision of both levels, the layouts of run 53 (vsm_partition) and run 54
(jamuna_vsm), with the RTL of release 1.0. Both levels pass the sign-off command (signoff 1.6d) in whole runs with
its release bars, partition first, and the project's own checks pass on the same layouts. The release commit is
2ae4668, and the run record of release 1.1 holds the verdicts.

Changes since release 1.0:

* Decap cells fill the free row stretches of both levels before the detailed route, each on its level's rails,
  except in the gcells that the global route found over capacity (design review, IM-20). The floorplan document
  derives the amount.
* Clusters of spare cells (scan flops, a multiplexer, AOI and OAI, NAND2, NOR2, an inverter and two buffers, with
  their tie cells) lie within 160 um of every register at the partition and 180 um at the top, for changes in the
  metal layers alone (IM-21).
* Each spine tap of the top is a 50 um landing site for a copper pillar pad with the kit's pad marker, and the
  other nets' TopMetal2 keeps 4 um clear of it (IM-22).
* The flow extracts with the technology LEF's via resistance, so its hold repair sees what sign-off sees. Release
  1.0's top read its port hold 70 ps better in the flow than at sign-off (IM-23).
* The bench watches pwr_down_req with test_mode high, and the scan shift simulation watches it through every
  shift (DR-7). A map with accumulate set after a PRN change is checked fresh against the reference model (SR-2).

.. list-table:: Release 1.0 against 1.1
   :header-rows: 1

   * - Figure
     - 1.0 (runs 43 and 44)
     - 1.1 (runs 53 and 54)
   * - setup, partition / top / flat (ns)
     - 0.348 / 0.436 / 0.261
     - 0.277 / 0.220 / 0.173
   * - hold, partition / top / flat (ns)
     - 0.127 / 0.058 / 0.027
     - 0.097 / 0.109 / 0.087
   * - power, partition / block (mW)
     - 53.474 / 252.107
     - 54.697 / 258.451
   * - IR drop of the partition alone, VDD / VSS (%)
     - 0.149 / 0.067
     - 0.132 / 0.074
   * - IR drop of the top alone, VDD / VDD_MON / VSS (%)
     - 0.207 / 0.204 / 0.354
     - 0.212 / 0.174 / 0.283
   * - IR drop as one grid, VDD / VDD_MON / VSS (%)
     - 0.245 / 0.772 / 0.756
     - 0.241 / 0.755 / 0.718
   * - idle power (share of full load)
     - 9.9% (18.939 of 191.496 mW)
     - 9.6% (18.894 of 196.437 mW)
   * - logic cells over both levels, spare cells apart
     - 115,216, no spares
     - 115,216, and 4,016 spare cells
   * - utilization at placement, partition / top, without spares
     - 60.96% / 62.97%
     - 60.96% / 63.00%
   * - the same with spares
     - no spares
     - 62.7% / 64.4%
   * - corridor beside u_epoch0 to u_epoch3 at placement
     - 58%, 62%, 58%, 57%
     - 58%, 62%, 58%, 57%
   * - global-route overflow, partition / top (gcell edges)
     - 1,367 / 26
     - 1,203 / 9
   * - decap, VDD_MON / VDD / VSS (pF)
     - none
     - 2,078.9 / 563.0 / 2,641.9

Still listed (signoff/pending), none a sign-off check:

* the corridor segment beside u_epoch1 at 62% of its tracks, against 60%;
* the partition's utilization at placement, 60.96% against 61% to 63%, spare cells left out;
* global-route overflow of 1,203 gcell edges in the partition and 9 in the top, with detailed routing clean.

Left to the chip: metal density fill and its check, DRC and LVS of the merged GDS with the SRAM and partition
layouts in place, the passivation openings and pillars on the landing sites, and the other items that the
integration notes list.

1.0
---

Release 1.0 hands the block to chip integration as the layouts of run 43 (vsm_partition) and run 44 (jamuna_vsm),
built from the RTL and flow of the release commit, 7fea51c. Both levels pass the sign-off
command (signoff 1.6d) in whole runs with its release bars, partition first, and the project's own checks pass on
the same layouts. The run record of release 1.0 holds the verdicts and report excerpts, and the integration notes
name the sign-off run that each hand-off view passed.

Changes since RTL freeze (commit f7ed302):

* pwr_ctrl clears good_seen on a supply loss, so that a power-up request right after a loss waits for pwr_good to
  be seen high again (design review, IM-9).
* The epoch SRAMs' wrapper decodes the write mask from the 4-bit nibble index, and the map SRAMs' wrapper repeats a
  16-bit write value under the mask of a 2-bit lane. The partition's ports and function are unchanged, and 78
  repeated registers are gone (design review, IM-11 and IM-13).
* The layout flow gives each SRAM its own tie cells and walks the scan chains before placement repair, keeps four
  edge rows on each side of channel A, holds the top's port blocks over their partitions during global placement,
  and keeps each synchronizer's stages together in its scan chain (design review, IM-10, IM-12, IM-14 and IM-19).

Still listed (signoff/pending), none a sign-off check:

* the corridor segment beside u_epoch1 at 62% of its tracks, against 60%;
* the partition's utilization at placement, 60.96% against 61% to 63%;
* global-route overflow of 1,367 gcell edges in the partition and 26 in the top, with detailed routing clean.

Left to the chip: metal density fill and its check, DRC and LVS of the merged GDS with the SRAM and partition
layouts in place, and the other items that the integration notes list. The eight supply taps on the partitions'
spines lay under the block's own TopMetal2 straps, with no settled way for the chip to reach them (settled in 1.1).

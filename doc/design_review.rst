Design review
=============

The plan was reviewed twice before design work, first against the requirements and the plan, and later from the
plan alone. Each finding of these reviews came with a failing case and was fixed in the specification before the
RTL was written. No requirement was eased. The third table lists the changes that runs showed during
implementation.

Each row names the test, run record or sign-off check that covers it on the final layouts, and its state. A bench
run is the testbench run of that name, which sign-off 1.6d runs on the synthesized and the final netlists in its
gate-level simulation, from four start states, on layout runs 43 (partition) and 44 (top). The four-state, scan
shift, memory BIST, idle power and flat timing checks and the IR analysis of both levels as one grid ran on the
final layouts of runs 43 and 44. The states are:

* closed: the named tests show the failing case fixed on the final layouts, and pass. A part of the fix that they
  do not run is named beside them.
* open: part of the failing case is run by no test, as stated.
* listed as pending: the miss stands in the sign-off's pending list (signoff/pending).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 30 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered on the layouts by
     - State
   * - DR-1
     - The partition's root clock gate was ahead of every register, the pin registers and the gate's own enable
       included. Once closed, a start write was never sampled and the partition could not start again.
     - serious
     - An ungated wake stage (reg\_ and res\_ pin registers, command and state registers, gate enable) sits ahead
       of the root gate, which opens on a register request, in every busy state and during BIST.
     - bench run restart (register access and a start to every partition after it has gone idle, an abort early
       in a replay and a start at once)
     - closed
   * - DR-2
     - An epoch SRAM between the interface band and the tap region forced about 245 nets through the east corridor,
       against 208 Metal2 and Metal4 tracks at 50 um.
     - serious
     - The tap region lies directly south of the band. Words are packed, SRAMs addressed and BIST patterns made
       beside each SRAM pair, so only the residual, one read word, one result and a few control lines cross.
     - floorplan check on the placed partition of layout run 43 (corridor table of the floorplan document, East
       corridor): 58%, 62%, 58% and 57% of the tracks beside the four epoch SRAMs, over 60% beside u_epoch1. The
       partition routes with no router violation and passes the sign-off routing check on run 43
     - listed as pending (corridor beside u_epoch1)
   * - DR-3
     - A register access to a partition that was off, in reset or clamped waited for ever for reg_ack, which the
       clamp held at 0, and the ring hung with the power-up command behind it.
     - serious
     - part_port answers such an access itself with data 0 and the error flag, and the clamps close only when no
       access is outstanding.
     - bench run power (partition access refused in every state but ON)
     - closed
   * - DR-4
     - An update sent between epoch_strobe and the commit at the next sample boundary was committed with the old
       epoch's set, mixing epochs and the strongest-first order.
     - serious
     - trk_ready is low from the cycle after the strobe until the commit. An update accepted in the strobe cycle
       belongs to that commit.
     - bench run strobe (updates offered in every cycle around the strobe)
     - closed
   * - DR-5
     - A stale or glitching pwr_good let power-up open the clamps onto a dead supply, a fall while on was ignored,
       and a missing pwr_good hung pwr_ctrl. Unknown values reached rpt\_ and the ring.
     - serious
     - The off state is entered only after pwr_good is seen low, power-up needs it high for PWR_FILTER cycles, an
       unrequested fall closes the clamps at once, and every wait has a time-out and a status bit.
     - bench run power, and the four-state simulation's late, glitch, missing and stale cases on the final
       netlists of layout runs 43 and 44. The ABORT time-out, which does not wait on pwr_good, is not run (four-state
       simulation record, Not covered)
     - closed
   * - DR-6
     - Each end of the sample FIFO and of the ring handshake had its own reset. A core reset alone replayed the last
       access, a ring reset alone made a spurious access, and an ADC reset alone moved the Gray pointer by three
       bits and re-delivered old samples.
     - serious
     - A reset of either domain resets both ends of every crossing it touches, released through each side's own
       synchronizer, and neither side passes traffic until the other's reset has ended.
     - bench runs reset_core, reset_adc and reset_ring
     - closed
   * - DR-7
     - In shift mode the power controller's flops shifted, so the input hold toggled a partition's scan_en and
       scan_in and pwr_down_req toggled. In functional mode open clamps passed unreset scan_out as X.
     - serious
     - test_mode forces the clamps open, the hold off, the clocks on, the resets released and pwr_down_req low.
       The scan_out clamps open only with test_mode high.
     - scan shift simulation of all 20 chains on the final netlists of layout runs 53 and 54, through the
       partitions' input gates and scan_out clamps, with pwr_down_req watched at both edges of every shift cycle
       and at every change. Bench run power holds test_mode high through a power-down that times out, a power-up,
       a supply loss and 600 cycles of scan_en and scan_in toggling, with pwr_down_req low at every core edge and
       change. Partition scan_out is checked at 0 with test_mode low in every bench run and in the four-state
       simulation
     - closed
   * - DR-8
     - Two 596 um map SRAMs cannot both face the interface band of an 845 um partition.
     - minor
     - The map SRAMs sit at the south end, and u_map1 faces a channel that opens east of them.
     - floorplan check on the placed partition of layout run 43 (SRAM orientation, west edge, channels faced by
       SRAM pins at 30 um or more), and sign-off drc and lvs on run 43
     - closed
   * - DR-9
     - res_prn[4:0] cannot carry PRN 32.
     - minor
     - res_prn[5:0], PRN 1 to 32.
     - bench runs prn32 (two maps of PRN 32 on partition 3) and strobe (PRN 32 captured from its epoch)
     - closed
   * - DR-10
     - Power-down waited for partitions to finish, for ever on an untracked PRN or a report port held not ready.
     - minor
     - An abort ends any partition state within 4 cycles, and ARMED ends after TIMEOUT cycles without an epoch.
     - bench runs untracked (epoch time-outs, power-down with rpt_ready held low) and power (power-down of an
       armed partition). The bound of 4 cycles is not measured, since the bench reads STATUS over the ring
     - closed
   * - DR-11
     - Leaving part_port and trk_intake ungated kept about 16% of the registers clocked in idle, close to the 15%
       idle power target.
     - minor
     - Root gates on trk_intake, res_pipe and part_port as well.
     - idle power check on layout runs 43 and 44, 10.2% of full load against 15% (idle power record)
     - closed
   * - DR-12
     - The sign-off command's utilization counts macros and partitions, so 62% held on it fails by construction.
     - minor
     - 62% is measured on row area by the project's own check, and the outline is fixed at RTL freeze.
     - floorplan check on the placed databases of layout runs 43 and 44: 60.96% (partition) and 62.97% (top),
       against 62% within 1 point, with the outline as frozen at RTL freeze
     - listed as pending (utilization of the partition)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 30 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered on the layouts by
     - State
   * - SR-1
     - While scu was stopped the FIFO kept eight stale samples, so a commit's code phase was applied eight samples
       late, half a chip off, and the commit itself waited for a sample boundary of a stopped scu.
     - serious
     - The FIFO is drained while cancellation is stopped, a commit proceeds while it is stopped, and the strobe
       marks the sample that its state refers to, carried through the FIFO.
     - bench run workload (every map where the reference model puts it)
     - closed
   * - SR-2
     - The map was never cleared, so a new map for another PRN added to the old one and could report a stale
       reflection.
     - serious
     - A map is fresh unless accumulate is set and the previous map is valid for the same PRN. Reset, BIST, abort,
       error and a PRN change clear the valid flag.
     - bench runs workload (first map fresh with accumulate set), prn32 (a map accumulated on one of the same
       PRN, valid cleared by an abort, and on partition 0 a map of PRN 7 with accumulate set after a valid map of
       PRN 5, fresh against the reference model), bist (valid cleared by BIST) and ring (reset values)
     - closed
   * - SR-3
     - scu stopped when the last capture ended, so the sign-off power window never had all eight channels
       cancelled while four partitions replayed.
     - serious
     - scu runs while any partition is busy, and stops only when nothing is scheduled.
     - bench run workload (SCU_STATUS reads cancelling at both ends of the sweep window)
     - closed
   * - SR-4
     - A partition's single VDD_MON and VSS taps feed only the TopMetal2 strap they touch. The IR figures of the two
       levels leave out the path to the other straps.
     - serious
     - A TopMetal2 spine joins each net's straps over a partition to its tap, in the top's grid and analysis.
     - IR analysis of both levels as one grid, fed at the top's taps alone, on layout runs 43 and 44 (static IR
       drop record), which stops when one copy's TopMetal1 or TopVia1 is left out. The sign-off grid check of
       the top on layout run 44 finds every net fed and connected
     - closed
   * - SR-5
     - An ADC reset during capture joined two pieces of signal into one epoch with good status.
     - serious
     - smp_cdc signals a sample gap after a reset or overflow. Captures in progress end with an error, and
       cancellation restarts only at the next commit.
     - bench run reset_adc (an ADC reset during a capture ends it with the gap error)
     - closed
   * - SR-6
     - A register answer could collide with a frame passing on the ring, and a second frame for the block was lost
       while the handshake was busy.
     - serious
     - Frames are eight bytes with at least one idle cycle between them. The node buffers passing frames while an
       answer is inserted, and answers a second request in place with the busy flag.
     - bench run ring (passing frames, the busy answer, frames buffered around an answer)
     - closed

Changes found during implementation
-----------------------------------

These changes to the plan came from runs, not from a review. Each failing case was shown by a run.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 30 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered on the layouts by
     - State
   * - IM-1
     - When VDD_MON and pwr_good fell together, the partition drove unknown values for the cycles before pwr_ctrl
       saw pwr_good low. An unknown report word entered the alarm FIFO and rpt\_ stayed unknown.
     - serious
     - part_port passes partition outputs through five stages that empty when the clamps close.
     - four-state simulation, sudden loss, on the final netlists of layout runs 43 and 44
     - closed
   * - IM-2
     - The last report word of a burst stayed in the alarm FIFO until another word arrived.
     - serious
     - The FIFO presents its head as soon as it holds a word.
     - bench runs workload and prn32 (every block word of each map counted and compared)
     - closed
   * - IM-3
     - A frame that began in the first ring cycle after rst_ring_n rose left the node as a six-byte fragment.
     - serious
     - The node drops a frame under way whole and is ready from the clk_ring edge that the interface specification
       gives (Control ring).
     - bench run reset_ring (a frame from the first ring cycle after the reset answered in full or ignored)
     - closed
   * - IM-4
     - A 2:1 die with both levels at 62% leaves no partition narrow enough for a corridor of 40 to 60 um.
     - minor
     - The corridor is 69.92 um, derived from the outline in the floorplan document (Partition, Outline), and the
       partitions stand 21.6 um apart. The floorplan check holds the corridor to the derived width.
     - floorplan check on the placed partition of layout run 43 (east corridor 69.9 um against 69.92 within one
       site)
     - closed
   * - IM-5
     - The top drove the low byte of res_freq at 0, so 32 partition pins and their flops were constant and the
       timing check found them unconstrained.
     - minor
     - res_freq carries the 24 bits of the NCO word, and the partition appends the zero byte.
     - sign-off constrained check (no unconstrained endpoint) on layout runs 43 and 44
     - closed
   * - IM-6
     - On the final netlists the top's scan_out[3:0] came straight from each chain's last flop, which need not
       have a reset, so they read unknown in functional operation.
     - minor
     - The layout puts an and2 with test_mode between each of the top's last flops and its port.
     - four-state simulation on the final netlists of layout runs 43 and 44 (scan_out known and 0 with test_mode
       low), and scan shift simulation through the gates on the same netlists
     - closed
   * - IM-7
     - A timing repair after refinement removed the port buffer of scan_in[19].
     - minor
     - Port buffers are do-not-touch from refinement on.
     - sign-off electrical check (port buffers) on layout runs 43 and 44
     - closed
   * - IM-8
     - Summed level by level, the static drop leaves out the spread of each partition's current over its strap
       crossings, which is largest at a partition's north corners (0.64% combined against 0.28% summed on
       VDD_MON).
     - minor
     - No change: both levels solved as one grid from the top's taps stay within 1.6% at sweep power.
     - IR analysis of both levels as one grid on layout runs 43 and 44, worst 0.785% on VDD_MON against 1.6%
       (static IR drop record)
     - closed
   * - IM-9
     - A power-up request within PWR_FILTER cycles of a supply loss in ON found the filtered pwr_good still high,
       so UP_WAIT passed to ON with the supply off and the clamps opened for one cycle.
     - serious
     - A supply loss in ON also sets the filtered pwr_good low, so the request waits for pwr_good to be seen
       high again.
     - four-state simulation, stale case, on the final netlists of layout runs 43 and 44
     - closed
   * - IM-10
     - Placement repair grew the two tie cells of synthesis into buffer trees across the partition. One ran from a
       tie cell near u_map1 to the constant pins of all six SRAMs, with about 20 buffers in the corridor (layout
       run 34).
     - minor
     - The placement stage rebuilds every tie net from its end loads, at most eight a tie cell, before its repair.
     - floorplan check and congestion map on layout run 43 (no tie net crosses an epoch SRAM's corridor segment)
     - closed
   * - IM-11
     - The write-mask decoder, shared by the four epoch SRAMs, sent its 64 outputs along the corridor.
     - minor
     - sram_256x64 decodes the mask from the 4-bit nibble index beside the macro (RTL change after freeze).
     - sign-off 1.6d on layout run 43 (bench, coverage, mutants, equiv, rtl) and the corridor table of that run
     - closed
   * - IM-12
     - 18 of u_epoch1's 64 read-data registers found no room in channel A's three edge rows under the channel's
       density cap and were placed north of u_epoch0, so their nets passed it.
     - minor
     - Channel A keeps four edge rows on each side of its placement group.
     - floorplan check on layout run 43 (no u_epoch1 read-data net crosses the segment beside u_epoch0)
     - closed
   * - IM-13
     - power_rmw's 48-bit write data and mask, three copies of one 16-bit value and a lane decode, and the map
       SRAMs' read data shared the 44 um mouth of channel C, the densest spot of the partition's global route.
     - minor
     - power_rmw sends a 16-bit value and a 2-bit lane, which sram_256x48 repeats and decodes beside the macro
       (RTL change after freeze); 78 repeated registers are gone.
     - sign-off 1.6d on layout run 43 (bench, coverage, mutants, equiv, rtl), and the congestion map of run 43
       (80 gcell edges at the mouth, 146 in run 34)
     - closed
   * - IM-14
     - The top's four port blocks were placed by the register decoder in the east, and the buses of u_port0 and
       u_port1 crossed the strip to their partitions' pins (431 gcell edges over capacity in layout run 40).
     - minor
     - Module regions hold each port block over its own partition for global placement.
     - congestion map and global route of layout run 44 (26 gcell edges over capacity, all with free tracks)
     - closed
   * - IM-15
     - After the fixes above the partition's global route still exceeds the reduced capacity on 1,367 gcell
       edges, in the corridor beside u_epoch0 and u_epoch1, at the east end of channel A and in the die margin
       west of the SRAMs, and the top's on 26.
     - minor
     - None further. Detailed routing closes both levels with no violation.
     - global route and detailed route of layout runs 43 and 44 (record of the corridor and global-route
       congestion)
     - listed as pending (global-route overflow of both levels)
   * - IM-16
     - The first row north of u_map0, flipped, brought its cells' well to 1.79 um of the SRAM's well, against
       1.8 um (NW.b1).
     - serious
     - The floorplan cuts every row site whose cells' well would come closer than 1.8 um to an SRAM.
     - sign-off drc on layout run 43, and the well rules with the SRAM layouts in place on the same GDS
     - closed
   * - IM-17
     - Four of the five north VDD taps were centred off the kit's 5 nm grid (topmetal2_pin_Offgrid, layout run
       35).
     - minor
     - The grid stage rounds each tap's centre to the technology's manufacturing grid.
     - sign-off drc on layout run 44
     - closed
   * - IM-18
     - A new checkout streamed the partition's GDS again because a script was newer than it, so the file no longer
       matched the partition's sign-off run, which the top's lvs binds to it.
     - minor
     - The GDS rules go by the content of their inputs, like the stages.
     - sign-off lvs and levels of the top on layout run 44, after the partition's run on the same GDS
     - closed
   * - IM-19
     - The chain walk before placement repair put u_ctrl/hold_q[1] ahead of the reset synchronizer's second
       stage, and the equivalence check of the final partition netlist stopped on its control rule (layout run
       41).
     - minor
     - The chain walk keeps each synchronizer's second stage right after its first.
     - equivalence of the final netlists with the RTL on layout runs 43 and 44, and the scan shift simulation
       of all 20 chains on the same netlists
     - closed
   * - IM-20
     - Neither level had decoupling capacitance. The fill after routing held fill cells alone, because decap cells
       placed there break Metal1 spacing.
     - serious
     - Decap cells take the free row stretches before the detailed route, on each level's own rails, outside the
       gcells that the global route found over capacity. The floorplan document derives the amount.
     - sign-off drc of both levels on layout runs 53 and 54, with the kit's extra rules, and the counts in their
       final databases
     - closed
   * - IM-21
     - Neither level had spare cells, so any change after tape-out would need every mask.
     - serious
     - 52 clusters in the partition and 43 in the top, on free sites after placement repair, with every input
       tied low and no output connected. The combinational spares are dont_touch, the flops are on the tree.
     - floorplan check (spares) and equivalence of both final netlists with the RTL on layout runs 53 and 54, and
       the scan shift simulation, which counts the spare flops apart
     - closed
   * - IM-22
     - The eight spine taps lay under the block's own TopMetal2 straps, and the chip had no settled way to reach
       them.
     - serious
     - Each spine tap is a 50 um landing site for a copper pillar pad, 80 um from its neighbour, with the other
       nets' TopMetal2 kept 4 um clear and the kit's pillar-pad marker over it, without which the site broke the
       TopMetal2 slit rule (first sign-off of layout run 54). The drop analyses feed each net over its taps' whole
       shapes.
     - sign-off drc, lvs and ir of the top on layout run 54, and the combined drop analysis on runs 53 and 54
     - closed
   * - IM-23
     - The flow's extraction gave each via a tenth of the technology LEF's resistance, from the platform's wire
       values, so the flow read the top's worst port hold 70 ps better than sign-off (0.129 against 0.058 ns on
       trk_data[8], layout run 44) and repaired none of it.
     - serious
     - The flow extracts with the LEF's cut resistance, and the ECO stage takes the port budgets on extracted
       wires.
     - sign-off hold on layout runs 53 and 54 against the ECO stage's own figure at each level
     - closed
   * - IM-24
     - Sign-off's extraction read one spare tie net (spare_35_tie_1) from the partition's DEF in two parts, and its
       parasitics check failed (layout run 51).
     - minor
     - The ECO stage routes the nets that a sign-off parasitics check names afresh.
     - sign-off parasitics of the partition on layout run 53
     - closed
   * - IM-25
     - Spare clusters legalized before placement repair moved their neighbours, and the corridor beside u_epoch1
       rose from 179 to 185 nets (layout run 46). The ECO stage also removed every decap cell with the fill (run
       45).
     - minor
     - The clusters take free sites after repair, and the ECO stage removes fill cells alone and holds the decap
       cells in place.
     - floorplan check on layout run 53 (the corridor as in run 43) and the decap counts of the final databases
     - closed
   * - IM-26
     - The congestion maps carried two unlabelled figures, and the release record of 1.0 named a tag that a clone
       does not carry.
     - minor
     - The maps label their caption, and releases are named by commit.
     - the congestion maps of runs 43 and 44 and the release notes
     - closed

Review of the release 1.2 change
--------------------------------

ALARM_CTRL bit 5 (error alarm) changes the register map and the alarm function after the base layers of release
1.1 were frozen. Its plan (the register, the RTL change, the collisions, and the metal-only change on spare cells)
was reviewed from the requirements and that plan alone before the patch was written. Each finding came with a
failing case. The rows are covered on the changed top of layout run 55 with the partition of run 53: sign-off of
the changed top, whose gate-level simulation runs every bench run of the patched bench on the patched synthesis
and on the final netlist, and the own checks on that layout.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 30 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered on the layouts by
     - State
   * - ER-1
     - The register's output runs from reg_decode to the alarm unit. Without repeaters a long wire on a
       sg13g2_sdfrbpq_1 output could break the slew and capacitance limits.
     - moderate
     - The spare cells are taken nearest to the gates they change, so the net spans clusters 38 to 40 of the top,
       about 325 um from end to end, and needs no repeater.
     - sign-off electrical (slew, capacitance and fanout) and slack on run 55
     - closed
   * - ER-2
     - A stitched register makes its chain one flop longer, and the chain lengths of release 1.1 no longer hold.
     - moderate
     - The register is stitched into a clk_core chain of the top. The integration notes give the chain lengths
       and the cycles of a full load (Scan).
     - scan shift simulation of all 20 chains on run 55
     - closed
   * - ER-3
     - A scan neighbour on another clock branch could break shift hold, and a metal-only change has no delay
       cell to spare.
     - moderate
     - The register follows u_reg_decode/access_ack and precedes u_ring_bridge/core_answer_data[12], all three on
       the clk_core leaf that clocks the forward bit.
     - sign-off slack in the shift mode at the fast corner on run 55, and the scan shift simulation
     - closed
   * - ER-4
     - The tests left out a read of ALARM_CTRL during and after a core reset, a write in the first ring cycles
       after it, and the ring and ADC resets with bit 5 set.
     - moderate
     - The patched bench adds them to the prn32 run. An error word cannot reach the filter in the first cycle
       after a core reset, because rst_core_n also resets every partition, and the earliest comes 3.4 us later.
     - bench run prn32
     - closed
   * - ER-5
     - If the filter held a word under back-pressure, a write during that wait would meet the word in a later
       cycle than the rule names.
     - minor
     - The filter judges each word in the cycle after part_port gives it and never holds it (a word is taken
       only while the FIFO has room for it), which the interface specification now states.
     - bench run prn32 (the sweep, without back-pressure); bench run backpressure for the filter under
       back-pressure with bit 5 clear
     - closed
   * - ER-6
     - The wrap of ALARM_COUNT on an error alarm, and its write collision, were stated but not tested.
     - minor
     - The prn32 run checks the wrap from 0xFFFF and sweeps the collision one core cycle a step.
     - bench run prn32
     - closed
   * - ER-7
     - Software that writes ones to the unused bits of ALARM_CTRL turns error alarms on from release 1.2 and reads
       0x3F where release 1.1 read 0x1F.
     - minor
     - The interface specification and the integration notes say so. The ring run expects 0x3F.
     - bench run ring
     - closed
   * - ER-8
     - The read-back assumed an ALARM_CTRL address decode in the 1.1 netlist, which synthesis might have merged
       into per-bit gates.
     - minor
     - The change takes the decode that reads forward onto bit 4 (u_reg_decode/_1051_, pin A) and stops if that
       gate no longer reads forward.
     - sign-off equiv and rtl on run 55, and equivalence of the final netlist with the patched RTL
     - closed
   * - ER-9
     - The plan left out how make rebuilds the change, where its patches stand, the bound on rerouted nets, and
       how equivalence pairs a spare flop with the new register.
     - minor
     - make signoff builds the change on the top that make rebuilds. The patches stand in eco/. The bound of 30
       rerouted nets comes from the first layout of the change (25). The spare flop keeps its name, and both
       equivalence checks pair it with u_reg_decode/error_alarm by its function.
     - sign-off frozen, goals, equiv and rtl on run 55
     - closed

Review of the release 1.3 clock gating
--------------------------------------

Release 1.3 adds clock gates below the root gates of both levels to cut the sweep power by at least 15%. Its plan
(the specification's Clock gating section and the floorplan's Clock tree section) was reviewed from the
requirements, the specification and that plan alone, before the layouts of release 1.3 were run. The reviewer
worked the cases below through the plan by hand and reported seven findings with failing cases. CG-8 was found by
a testbench run before the review's report came back. The rows were first covered on layout runs 56 (partition)
and 57 (top), and the table gives their state on the release's runs 64 and 65.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 30 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered on the layouts by
     - State
   * - CG-1
     - The plan's rule clocks a unit on the edges inside its states and on the edge that leaves them, but not on
       the edge that enters them. A load on that edge (copies taken on a start, a search set up on its first
       edge, an error word loaded as REPORT is entered, the first pass of a replay) would be lost, for example
       a time-out count left from an aborted map.
     - serious
     - No unit loads on the entering edge. Every start reaches its unit as a registered pulse in the first cycle
       of the new state (arm_q, replay_start, search_start, report_start with report_error, bist_start), and the
       copies taken at arming load at the end of the first ARMED cycle. The specification now states this.
     - bench runs workload, restart and prn32 (continuous mode, re-arming, a PRN change, an accumulating map),
       untracked (epoch time-out), reset_adc (gap error), power (abort), on the RTL and the final netlists
     - closed
   * - CG-2
     - If the request gate in part_ctrl took its enable from the reg_req pin register, the access fields would
       load one edge late and a write would repeat the previous address and data.
     - serious
     - The enable is the reg_req port itself, which part_port drives from a register, so the fields load on the
       edge on which reg_req is seen, as before. The path from the port to the gate is timed under the
       partition's input budget.
     - bench runs ring and prn32 (register reads and writes to every partition, back to back), sign-off slack
       of the partition
     - closed
   * - CG-3
     - After a sudden supply loss the request gate in part_port takes an unknown enable from the clamped
       acknowledge. The read data becomes unknown and, if the answer data did too, the ORed answers of the four
       ports would make every later ring reply unknown.
     - serious
     - The answer data loads the read data only with the qualified acknowledge, which the stages keep known, and
       0 otherwise, so an unknown clock edge leaves it 0. The read data is used only after a later qualified
       acknowledge has loaded it again. The specification states both.
     - four-state power sequence on the final netlists (sudden, late and glitching pwr_good)
     - closed
   * - CG-4
     - Idle power stays while full load falls, so the idle share rises by at least 1 / 0.85 unless idle power
       falls too.
     - moderate
     - The idle share of release 1.2 was 9.6%, so it stays under 15% even with no idle saving. The new gates in
       the wake stage, part_port and reg_decode also cut idle power.
     - idle power check on the final layouts
     - closed
   * - CG-5
     - A mutant that holds a gate's enable at 1 changes only power, so no test can kill it.
     - moderate
     - The sign-off's mutant check replaces a mutant that a proof shows to change no output, which covers such
       enables. A mutant that closes a gate breaks its unit and is killed by the bench. The bench is locked, so
       no assertion on closed gates is added to it.
     - sign-off mutants at both levels. In release 1.3 the partition caught 25 of 30 against 26, its new
       survivor a chip enable of u_map0 that by reasoning changes no output. From release 1.3.1 the bench's memory
       enable check catches it (RV-1), and the partition catches 26 of 30
     - closed
   * - CG-6
     - The floorplan counted 24 partition gates, which holds only at TAPS = 8.
     - minor
     - The floorplan states 16 + TAPS gates, 24 at TAPS = 8, which is the frozen value.
     - floorplan document
     - closed
   * - CG-7
     - Each gated register has one more gate in its clock path, so the partition's insertion delay grows and the
       top's tree, balanced to the partition's views, must reach the partition pins earlier.
     - minor
     - The top's tree reads the insertion delay from the new partition's timing views. Insertion delay and skew of
       every gate group are measured on the final layouts.
     - clock tree check and flat timing on the final layouts: flat timing passes on runs 64 and 65. The
       partition's register skew of run 60 (0.414 ns) was over the check's bound of 0.25 ns; buffers where the
       clock nets enter the SRAM channels bring it to 0.226 ns in run 64 (floorplan document, Clock tree)
     - closed
   * - CG-8
     - A gate in front of registers with an asynchronous reset gave them no clock edge in reset. In the two-state
       testbench, which starts with the reset low and sees no reset edge, the partition's configuration registers
       and reg_decode's kept their random start values (ring run: DOPPLER_STEP read 0 after reset).
     - serious
     - Those gates are also open in reset (the partition's configuration gate, reg_decode's configuration gate and
       part_port's request gate, whose answer data is reset). At the top the reset net first went straight into the
       gates' enables, and sign-off's crossing check then failed the reset scheme in monoff mode, so there a register
       set by the reset opens the gate.
     - bench runs ring, power, prn32 and restart, sign-off gatesim from random and all-one starts, sign-off
       crossings at the top
     - closed

Review of release 1.3
---------------------

Release 1.3 was reviewed on its layouts, runs 64 and 65, and on its sign-off reports. RV-1 came from the
partition's surviving mutant and was fixed in the bench of release 1.3.1, on the same layouts. RV-2 and RV-3 change
the RTL or the layout, so they wait for the next release that changes either.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 30 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered on the layouts by
     - State
   * - RV-1
     - power_rmw with the idle value of men's bit 0 inverted (the partition's mutant 9) keeps u_map0 enabled in
       every cycle with neither a read nor a write, and u_map0's read-data gate then opens in every cycle. That is
       a power loss of the kind that release 1.3 removed, and every bench run passed with it.
     - moderate
     - The specification states the rule that the gating relies on for every SRAM (Memories): a memory enable
       comes only with a read or a write enable of the same port, and each read-data gate opens in the cycle after
       the enables listed there. The bench's SRAM models stop a run at any memory enable without either, on the RTL
       and on every netlist.
     - every bench run in sign-off's bench and gatesim at both levels (1.3.1), and sign-off mutants of the
       partition, which catches mutant 9 in the reset_ring run
     - closed
   * - RV-2
     - The read-data gate of a map SRAM also opens in the cycle after every write-back, because its enable takes
       power_rmw's men, which is set for the write-back too. The bank reloads the held word and gains nothing.
     - minor
     - At the next RTL change the gate takes power_rmw's read alone, together with the removal of power_calc's
       hold branch that can no longer be reached (signoff/pending, coverage rows).
     - release 1.4: the gate takes power_rmw's memory enable with its read enable (run record "Map read-data
       gates of release 1.4"); the bench's memory enable check and sign-off's bench and gatesim on runs 69 and 70
     - closed
   * - RV-3
     - Flat timing across both levels leaves 0.066 ns of setup (u_scu's slot_channel to pick_epoch), about 1% of
       the period and the least of any path in the block.
     - minor
     - The next change of RTL or speed looks at that path first.
     - release 1.4: a one-hot select beside slot_channel, and the next flat paths fixed the same way in scu,
       alarm, res_pipe and power_calc (run record "Flat timing across the hierarchy"); flat setup on runs 69 and
       70 is +0.213 ns (func), +0.217 ns (monoff) and +0.998 ns (shift)
     - closed

Review of release 1.4
---------------------

The changed plan of release 1.4 (the partition's SRAM stack and channels, the read select and memory test grouped
by SRAM pair, the map read-data gates, power_calc without its hold at a map start, scu's one-hot select, the top's
tree balanced to the partitions' mean register with the flow's hold allowance, and five clk_core scan chains) was
reviewed from the requirements and the plan documents alone. The figures in the last column come from layout runs
69 (partition) and 70 (top).

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 30 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered on the layouts by
     - State
   * - R4-1
     - The flat reference for the block's port budgets is a partition register, which shares only the clock root
       with the top's port registers. Balanced at the fast corner only, it lies 0.10 to 0.16 ns from the top's own
       reference at the slow corner by the plan's figures, and with 5% OCV on both unshared branches an output's
       hold would need more than the flow's allowance of 0.1 ns.
     - serious
     - The layouts are held to flat timing at both corners in every mode, and the floorplan document gives the
       offset as measured. On layout runs 69 and 70 scan_out[20] in shift mode fell short of release 1.3.1's
       margin (+0.058 ns), because its gate closes the path in the functional mode that the flow repairs. On layout
       run 71 that path no longer binds, although the flow still repairs hold in the functional mode only, so a
       later layout can bring it back.
     - check-flat on runs 69 and 71: hold +0.101 ns (func), +0.107 ns (monoff), +0.101 ns (shift), setup at least
       +0.213 ns; sign-off's top hold +0.107 ns
     - closed (layout run 71)
   * - R4-2
     - The chip-facing changes of release 1.4 (23 scan bits, six new pins and the moves of the others, the new
       clock arrival at the port registers) were not in the integration notes, which still cited runs 64 and 65.
     - moderate
     - A Release 1.4 section in the integration notes, with the drop, flat timing and hand-off views of runs 69
       and 70.
     - integration notes, Release 1.4; the whole sign-off, drop maps and hand-off of runs 69 and 70
     - closed
   * - R4-3
     - The corridor text said the traffic of both pairs passes u_epoch0, which the 107 nets of the table could not
       hold, and the count leaves out repeated wires and the grid's vias.
     - moderate
     - The floorplan states what passes each segment (replay's read word already holds both pairs' words) and
       what the count leaves to the global route.
     - floorplan check: 39 to 46% beside the epoch SRAMs; global-route overflow (signoff/pending)
     - closed
   * - R4-4
     - The buffer on each SRAM's clock pins might take the SRAM read path, the partition's worst, to 0.05 to
       0.13 ns.
     - moderate
     - No change: sign-off reads the SRAM read paths at +0.264 ns, the partition's worst setup.
     - sign-off slack of the partition
     - closed
   * - R4-5
     - A supply loss during ABORT left the clamps open onto an unpowered partition until the ABORT time-out, so
       unknown values could reach rpt_ and pwr_down_req.
     - moderate
     - The supply-loss rule of ON holds in ABORT too (one branch after the state case), with a four-state case
       that failed on the old RTL (10,364 errors on its netlist) and passes on the new.
     - check-fourstate, seven cases on the final netlists; the bench and mutants of the top
     - closed
   * - R4-6
     - The documents did not say how the reset synchronizers behave in scan shift, where a shifted 0 could reset
       a domain.
     - moderate
     - The specification states that every rst_sync passes its reset input in test mode, as the RTL does.
     - check-scan through every chain on the final netlists
     - closed
   * - R4-7
     - MAP_CYCLES cannot be checked without the pipeline's latency.
     - moderate
     - The specification gives MAP_CYCLES with the pipeline's latency after the last read pass (Sizing).
     - bench workload run: 196,655 cycles for 192 passes
     - closed
   * - R4-8
     - The specification's outline and parts of the floorplan still gave the old stack and channels.
     - minor
     - Both documents give the stack of release 1.4.
     - floorplan check on run 69
     - closed
   * - R4-9
     - u_mbist/u_group_c's port registers sit east of the map SRAMs, up to 600 um from the pins they drive.
     - minor
     - No change: placing the group in the map channel raised the global-route overflow from 10 to 224 edges
       (trial 13 of the floorplan record), and the memory test's paths meet timing.
     - sign-off slack of the partition; check-bist on the final netlists
     - closed
   * - R4-10
     - The chain lengths of the scan change came from release 1.3's netlists.
     - minor
     - The scan shift check is run on the final netlists of runs 69 and 70, and the documents give its lengths.
     - check-scan on runs 69 and 70
     - closed
   * - R4-11
     - The specification said test_mode holds the partition resets released, the integration notes that they
       follow rst_core_n.
     - minor
     - Both say that they follow rst_core_n, as the RTL does.
     - four-state and scan shift checks
     - closed

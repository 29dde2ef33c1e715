Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again later
from a reading of the plan alone. Each finding below came with a failing case and was fixed in the specification
before the RTL was written. No requirement was eased. The last column names the testbench run, script or layout
run that covers the finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The partition's root clock gate was ahead of every register, the pin registers and the gate's own enable
       included. Once closed, a start write was never sampled and the partition could not start again.
     - serious
     - An ungated wake stage (reg_ and res_ pin registers, command and state registers, gate enable) sits ahead of
       the root gate, which opens on a register request, in every busy state and during BIST.
     - bench run restart
   * - DR-2
     - An epoch SRAM between the interface band and the tap region forced about 245 nets through the east corridor,
       against 208 Metal2 and Metal4 tracks at 50 um.
     - serious
     - The tap region lies directly south of the band. Words are packed, SRAMs addressed and BIST patterns made
       beside each SRAM pair, so only the residual, one read word, one result and a few control lines cross.
     - corridor table of the floorplan document (over 60% beside the epoch SRAMs, a listed miss); the partition
       routes with no router violation (layout run 29)
   * - DR-3
     - A register access to a partition that was off, in reset or clamped waited for ever for reg_ack, which the
       clamp held at 0, and the ring hung with the power-up command behind it.
     - serious
     - part_port answers such an access itself with data 0 and the error flag, and the clamps close only when no
       access is outstanding.
     - bench run power
   * - DR-4
     - An update sent between epoch_strobe and the commit at the next sample boundary was committed with the old
       epoch's set, mixing epochs and the strongest-first order.
     - serious
     - trk_ready is low from the cycle after the strobe until the commit. An update accepted in the strobe cycle
       belongs to that commit.
     - bench run strobe
   * - DR-5
     - A stale or glitching pwr_good let power-up open the clamps onto a dead supply, a fall while on was ignored,
       and a missing pwr_good hung pwr_ctrl. Unknown values reached rpt_ and the ring.
     - serious
     - The off state is entered only after pwr_good is seen low, power-up needs it high for PWR_FILTER cycles, an
       unrequested fall closes the clamps at once, and every wait has a time-out and a status bit.
     - bench run power; four-state power sequence with late, glitching, missing and stale pwr_good on the RTL, the
       synthesized and the final netlists (runs/fourstate.rst)
   * - DR-6
     - Each end of the sample FIFO and of the ring handshake had its own reset. A core reset alone replayed the last
       access, a ring reset alone made a spurious access, and an ADC reset alone moved the Gray pointer by three
       bits and re-delivered old samples.
     - serious
     - A reset of either domain resets both ends of every crossing it touches, released through each side's own
       synchronizer, and neither side passes traffic until the other's reset has ended.
     - bench runs reset_core, reset_adc, reset_ring
   * - DR-7
     - In shift mode the power controller's flops shifted, so the input hold toggled a partition's scan_en and
       scan_in and pwr_down_req toggled. In functional mode open clamps passed unreset scan_out as X.
     - serious
     - test_mode forces the clamps open, the hold off, the clocks on, the resets released and pwr_down_req low.
       The scan_out clamps open only with test_mode high.
     - scan shift simulation of all 20 chains (runs/scan_shift.rst); idle output values checked in every bench run
   * - DR-8
     - Two 596 um map SRAMs cannot both face the interface band of an 845 um partition.
     - minor
     - The map SRAMs sit at the south end, and u_map1 faces a channel that opens east of them.
     - floorplan script and layout picture
   * - DR-9
     - res_prn[4:0] cannot carry PRN 32.
     - minor
     - res_prn[5:0], PRN 1 to 32.
     - bench run prn32
   * - DR-10
     - Power-down waited for partitions to finish, for ever on an untracked PRN or a report port held not ready.
     - minor
     - An abort ends any partition state within 4 cycles, and ARMED ends after TIMEOUT cycles without an epoch.
     - bench runs untracked, power
   * - DR-11
     - Leaving part_port and trk_intake ungated kept about 16% of the registers clocked in idle, close to the 15%
       idle power target.
     - minor
     - Root gates on trk_intake, res_pipe and part_port as well.
     - idle power check on the workload's idle window: 10.8% of full load (runs/idle_power.rst)
   * - DR-12
     - The sign-off command's utilization counts macros and partitions, so 62% held on it fails by construction.
     - minor
     - 62% is measured on row area by the project's own check, and the outline is fixed at RTL freeze.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - While scu was stopped the FIFO kept eight stale samples, so a commit's code phase was applied eight samples
       late, half a chip off, and the commit itself waited for a sample boundary of a stopped scu.
     - serious
     - The FIFO is drained while cancellation is stopped, a commit proceeds while it is stopped, and the strobe
       marks the sample that its state refers to, carried through the FIFO.
     - bench run workload (the map lies where the model puts it)
   * - SR-2
     - The map was never cleared, so a new map for another PRN added to the old one and could report a stale
       reflection.
     - serious
     - A map is fresh unless accumulate is set and the previous map is valid for the same PRN. Reset, BIST, abort,
       error and a PRN change clear the valid flag.
     - bench runs workload and prn32 (second map)
   * - SR-3
     - scu stopped when the last capture ended, so the sign-off power window never had all eight channels
       cancelled while four partitions replayed.
     - serious
     - scu runs while any partition is busy, and stops only when nothing is scheduled.
     - bench run workload (SCU_STATUS read at both ends of the window)
   * - SR-4
     - A partition's single VDD_MON and VSS taps feed only the TopMetal2 strap they touch. The IR figures of the two
       levels leave out the path to the other straps.
     - serious
     - A TopMetal2 spine joins each net's straps over a partition to its tap, in the top's grid and analysis.
     - top power grid script; a combined IR analysis of both levels has not been run (listed in signoff/pending)
   * - SR-5
     - An ADC reset during capture joined two pieces of signal into one epoch with good status.
     - serious
     - smp_cdc signals a sample gap after a reset or overflow. Captures in progress end with an error, and
       cancellation restarts only at the next commit.
     - bench run reset_adc
   * - SR-6
     - A register answer could collide with a frame passing on the ring, and a second frame for the block was lost
       while the handshake was busy.
     - serious
     - Frames are eight bytes with at least one idle cycle between them. The node buffers passing frames while an
       answer is inserted, and answers a second request in place with the busy flag.
     - bench run ring

Changes found during implementation
-----------------------------------

These changes to the plan came from runs, not from a review. Each row gives the run that showed the failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - IM-1
     - When VDD_MON and pwr_good fell together, the partition drove unknown values for the cycles before pwr_ctrl
       saw pwr_good low. An unknown report word entered the alarm FIFO and rpt_ stayed unknown.
     - serious
     - part_port passes partition outputs through five stages that empty when the clamps close.
     - four-state simulation, sudden supply loss (runs/fourstate.rst)
   * - IM-2
     - The last report word of a burst stayed in the alarm FIFO until another word arrived.
     - serious
     - The FIFO presents its head as soon as it holds a word.
     - bench runs workload and prn32
   * - IM-3
     - A frame that began in the first ring cycle after rst_ring_n rose left the node as a six-byte fragment.
     - serious
     - The node is ready at the fourth clk_ring edge after the release and drops a frame under way whole.
     - bench run reset_ring
   * - IM-4
     - A 2:1 die with both levels at 62% leaves no partition narrow enough for a corridor of 40 to 60 um.
     - minor
     - The corridor is 69.9 um, and the partitions stand 17 um apart. The derivation is in the floorplan document.
     - floorplan check (listed miss)
   * - IM-5
     - The top drove the low byte of res_freq at 0, so 32 partition pins and their flops were constant and the
       timing check found them unconstrained.
     - minor
     - res_freq carries the 24 bits of the NCO word, and the partition appends the zero byte.
     - early sign-off of the top
   * - IM-6
     - On the final netlists the top's scan_out[3:0] came straight from each chain's last flop, which need not
       have a reset, so they read unknown in functional operation.
     - minor
     - The layout puts an and2 with test_mode between each of the top's last flops and its port.
     - four-state simulation on the final netlists (runs/scan_gates.rst)
   * - IM-7
     - A timing repair after refinement removed the port buffer of scan_in[19].
     - minor
     - Port buffers are do-not-touch from refinement on.
     - electrical check of the top's sign-off
   * - IM-8
     - Summed level by level, the static drop leaves out the spread of each partition's current over its strap
       crossings, which is largest at a partition's north corners (0.64% combined against 0.28% summed on
       VDD_MON).
     - minor
     - No change: both levels solved as one grid from the top's taps stay within 1.6% at sweep power.
     - IR analysis of both levels as one grid (runs/ir_drop.rst)
   * - IM-9
     - A power-up request within PWR_FILTER cycles of a supply loss in ON found the filtered pwr_good still high,
       so UP_WAIT passed to ON with the supply off and the clamps opened for one cycle.
     - serious
     - A supply loss in ON also sets the filtered pwr_good low, so the request waits for pwr_good to be seen
       high again.
     - four-state simulation, stale case (runs/fourstate.rst)

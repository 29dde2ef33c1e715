Design specification
====================

Jamuna-VSM watches the GPS C/A signals of a timing receiver for multipath and spoofing. The top level removes up to
eight tracked signals from the ADC sample stream by successive cancellation and passes the 2-bit residual to four
partitions. Each partition records one code epoch of residual for one satellite, correlates it against that
satellite's code over 96 delay bins and 16 Doppler bins, and reports the two strongest cells away from the authentic
peak. The top filters the reports into alarms. The partitions (vsm_partition, instances u_part0 to u_part3) sit on
VDD_MON, which the chip switches off in holdover; the top (jamuna_vsm) stays on VDD.

Ports, registers and word formats are in the interface specification. The floorplan, power grid and their
derivations are in the floorplan document. This page fixes the function, bit for bit, and the pipeline. The
reference model follows it exactly.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
   * - clk_core
     - 6.451 ns
     - every unit except smp_cdc's write side, the strobe crossing's ADC side and ring_bridge's ring side; all of
       each partition
   * - clk_adc
     - 61.09 ns
     - smp_cdc write side, strobe crossing ADC side
   * - clk_ring
     - 50.0 ns
     - ring_bridge ring side

The three clocks are asynchronous. Each reset port is asserted asynchronously and released through a reset
synchronizer (rst_sync), in its own domain only. The far end of each crossing learns of a reset from the near end's
up flag, as the interface specification states (Reset of one domain). Every crossing path is bounded by a maximum
delay of 6.0 ns. There is no clock mux and no divided clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - Conditions
     - Timed at
   * - func
     - all domains on, test_mode = 0, scan_en = 0
     - top and partition
   * - monoff
     - VDD_MON off: clamps closed, partition clocks stopped, partition inputs held at 0
     - top
   * - shift
     - 25 MHz on every clock port, test_mode = 1, scan_en = 1
     - top and partition

Setup uncertainty is 0.19 ns and hold uncertainty 0.05 ns on every clock in every mode. Timing is signed off at
slow_1p08V_125C with 5% OCV, and hold also at fast_1p32V_m40C.

Top pipeline
------------

Sample FIFO (smp_cdc)
~~~~~~~~~~~~~~~~~~~~~

An asynchronous FIFO of 8 words of 9 bits (smp_i, smp_q and the commit mark) with Gray-coded pointers, each bit
through a two-flop synchronizer and one more register. The read side shows the head word without a read cycle, so
scu loads and pops in the same cycle. The write side writes one word on every clk_adc edge while both ends are up.
A write into a full FIFO is dropped and raises an overflow, which the read side reports as a sample gap. The read
side also reports a gap in its first cycle after a restart, which follows a reset of either end. While cancellation
is stopped the read side pops every word that it shows, except a marked word, which waits for scu.

Tracking intake (trk_intake)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each accepted update is written to its channel's shadow registers. For the code phase, the shadow C/A generator
state (G1 and G2, 10 bits each) of chip code_phase[13:4] is computed by jumping both registers from the all-ones
state of chip 0 by that number of steps, one power-of-two step per cycle (ten cycles), while trk_ready is low. The
strongest-first order is recomputed from the shadow registers after each update. Order key: enabled channels
before disabled ones, then amplitude descending, then channel number ascending.

At a commit the shadow state and order are copied into scu's active state at the marked sample.

Cancellation (scu)
~~~~~~~~~~~~~~~~~~

scu processes one sample in nine cycles: one load, then one subtraction for each of the eight channels in the
committed order. The residual registers (10-bit signed, I and Q, in units of 1/16 input LSB) are the only loop;
the load and the subtract select are one cycle. Regenerated values come from a pipeline ahead of the loop, one
channel a cycle, and the whole scu stalls together when no sample is at the head of the FIFO at the load slot.
The load of sample n+1 happens in the same cycle as the output of residual n.

For sample n and channel c in slot k (k = 0 to 7 in the committed order):

* Code chip: ``chip_c = G1[10] xor G2[t1] xor G2[t2]`` for the channel's PRN, with G1 = 1 + x^3 + x^10 and
  G2 = 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10 (stage numbering 1 to 10, output at stage 10), both all ones at chip
  0, and the G2 tap pair (t1, t2) of the GPS interface specification for PRN 1 to 32.
* Carrier sector: ``sec_c = phase_c[23:20]`` of the channel's 24-bit phase accumulator.
* Regenerated value: ``vI = s * ((A * COS16[sec]) >>> 3)`` and ``vQ = s * ((A * SIN16[sec]) >>> 3)``, with s = +1 for
  chip 0 and -1 for chip 1, A the 8-bit amplitude, >>> an arithmetic shift (floor), and the tables
  COS16 = 8, 7, 4, 2, -2, -4, -7, -8, -8, -7, -4, -2, 2, 4, 7, 8 and
  SIN16 = 2, 4, 7, 8, 8, 7, 4, 2, -2, -4, -7, -8, -8, -7, -4, -2 (index 0 first). A disabled channel gives 0.
* Loop: ``rI = 16 * smp_i`` at the load, then ``rI = sat10(rI - vI)`` for each slot in order, likewise for Q.
  sat10 clamps to -512 and 511.
* Advance: after its slot, each channel's phase grows by its frequency modulo 2^24, and its code position by one
  sample (sub-chip 0 to 15; at 16 the chip advances, G1 and G2 step once, and after chip 1022 comes chip 0).
* Epoch: sample n starts an epoch of channel c when the channel's code position is 0 (chip 0, sub-chip 0) at
  sample n, before the advance.
* Output: the final residual of sample n is requantized as the interface specification gives (magnitude bit when
  r >= RES_THRESH or r <= -RES_THRESH).

A commit loads every channel's state at the marked sample, which is then processed with the new state. scu
cancels from a commit while any partition is busy or a commit is pending. When it stops, its state is no longer
valid and it produces no residual until the next commit. A sample gap stops it at once.

Residual pipeline (res_pipe)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each residual sample res_pipe builds, for partition p, the epoch flag (some enabled channel whose PRN equals
TARGET[p] starts an epoch at this sample), res_prn (TARGET[p]) and res_freq (the 24-bit frequency of the lowest
numbered enabled channel with that PRN; 0 if none). Sample, gap pulse and per-partition fields move west
to east through one register stage per partition, so partition p sees a sample p + 1 cycles after partition 0's
stage is loaded.

Partition datapath
------------------

Sequence
~~~~~~~~

IDLE, then on a start ARMED, CAPTURE, REPLAY, DRAIN, SEARCH, REPORT and back to IDLE, or to ARMED again when
continuous is set. A BIST start runs BIST from IDLE. An abort returns to IDLE from any state. In ARMED, TIMEOUT
cycles without the satellite's epoch (310,000 after reset, two epochs) end the map with an epoch time-out. A sample gap in
ARMED or CAPTURE ends the map with a gap error. Either error goes to REPORT, which sends one error word, and
continuous re-arms after it as after a map.

Capture
~~~~~~~

The sample with res_epoch set is sample 0. Samples 16w to 16w + 15 form word w (sample j in bits 4j + 3 to 4j),
w = 0 to 1022, written to epoch SRAM w[9:8] at address w[7:0]. res_prn and res_freq are latched at sample 0.

Replay and correlation
~~~~~~~~~~~~~~~~~~~~~~

With T taps, a map has P = 1536 / T passes and G = 96 / T delay groups. Pass p covers Doppler bin f = p / G and
delay bins b = (p mod G) * T + t for tap t = 0 to T - 1. Each pass reads words 0 to 1022 in order, one a cycle,
and the next pass starts one cycle after the last read.

* Doppler increment: ``F_f = 256 * res_freq + (f - 8) * DOPPLER_STEP`` modulo 2^32.
* Carrier of sample k = 16w + j: ``phi_k = k * F_f`` modulo 2^32, sector ``q = phi_k[31:29]``.
* Sample values: I = (1 - 2 * sign) * (magnitude ? 3 : 1), likewise Q.
* Wipe-off: ``I' = I * COS8[q] + Q * SIN8[q]``, ``Q' = Q * COS8[q] - I * SIN8[q]`` with
  COS8 = 2, 1, -1, -2, -2, -1, 1, 2 and SIN8 = 1, 2, 2, 1, -1, -2, -2, -1.
* Code: h_i = c[(w + 1 - i) mod 1023] for i = 0 to 6 are the chips around word w. Delay bin b gives
  d = b - 16 samples, m = floor(d / 16) and s = d mod 16. Sample j of word w takes chip h[1 + m] when j >= s and
  h[2 + m] otherwise, and contributes (1 - 2 * chip) times I' and Q'.
* Accumulators: 20-bit signed sums over the pass, I and Q per tap, snapshotted when the pass ends.

The authentic signal, at the tracked code phase, lies in delay bin 16 and Doppler bin 8.

Power and map
~~~~~~~~~~~~~

For each tap snapshot: ``P = min(65535, (I^2 + Q^2) >> SHIFT)``. Cell (f, b) lives in map SRAM f / 8 at address
(f mod 8) * 32 + b / 3, bits 16 * (b mod 3) + 15 to 16 * (b mod 3). The cell becomes P in a fresh map and
min(65535, old + P) in an accumulating one. A map is fresh unless accumulate is set and map valid is set; map valid
is cleared by reset, BIST, an abort, an error and a PRN different from the last map's, and set when a map is
searched. Updates are serialized and each read-modify-write takes at most 6 cycles, so no two overlap on a word.

Peak search
~~~~~~~~~~~

After the last update the search reads map 0 addresses 0 to 255, then map 1, and visits the three cells of each
word in lane order, so cells come in order of f, then b. A cell is excluded when abs(b - 16) <= EXCL.delay and
abs(f - 8) <= EXCL.doppler. Two places, best and second, start at power 0, delay 0, Doppler 0. A cell with power
greater than best moves best to second and takes best; otherwise one greater than second takes second. MAP_SUM is
the sum of all cells, excluded ones too.

Report
~~~~~~

The partition sends the rank 0 word (best), then the rank 1 word (second), and holds each until it is sent.

Alarm filter
------------

The alarm unit takes words from the four part_port buffers in round-robin order, one a cycle, into a 4-word FIFO
that drives rpt_. A word reaches rpt_ one cycle after the filter when nothing is ahead of it. For partition p a persistence count is kept. A rank 0 word sets the count to 0 on an error or
power below ALARM_THRESH, else increments it up to 15; the map is in alarm when the count is at least the
persistence (at least 1). A rank 0 word is sent with the alarm bit when its map is in alarm. A rank 1 word is sent
with the alarm bit when its map is in alarm and its power is at least ALARM_THRESH. Error words are always sent.
With forward every word set, all words are sent, with the alarm bit as above. From release 1.2, while the error
alarm bit (ALARM_CTRL bit 5) is set, error words are sent with the alarm bit as well, because a monitored satellite
whose epoch does not come can mean jamming or spoofing. An error word still sets its count to 0. Each sent word with
the alarm bit counts in ALARM_COUNT.

Power sequencing (pwr_ctrl)
---------------------------

pwr_good passes through sync_bit and a filter: it is seen high (low) after PWR_FILTER cycles in a row at that
level. A supply loss in ON or ABORT also sets the filtered level low at once, so a power-up requested right after
the loss waits in UP_WAIT until pwr_good is seen high again.

.. list-table::
   :header-rows: 1

   * - State
     - Outputs
     - Leaves when
   * - UP_WAIT (after reset, or power up from OFF)
     - pwr_down_req 0, clamps closed, partition resets asserted, partition clocks stopped
     - pwr_good seen high: start clocks, then release resets after 4 cycles, then open clamps after 4 more, to ON.
       Time-out: OFF with the up time-out bit
   * - ON
     - clamps open, resets released, clocks running
     - power down: ABORT. Synchronized pwr_good low for one cycle: clamps close and resets assert in that cycle,
       to OFF with the supply-loss bit
   * - ABORT
     - part_port writes abort to each partition and waits for idle and no outstanding access
     - synchronized pwr_good low for one cycle: as in ON, clamps close and resets assert in that cycle, to OFF with
       the supply-loss bit. Otherwise all idle: CLAMP. Time-out: CLAMP anyway
   * - CLAMP
     - clamps close, then resets assert, then clocks stop, one step every 4 cycles
     - DOWN_WAIT
   * - DOWN_WAIT
     - pwr_down_req 1
     - pwr_good seen low: OFF. Time-out: OFF with the down time-out bit
   * - OFF
     - pwr_down_req 1, clamps closed, resets asserted, clocks stopped, inputs held at 0
     - power up: UP_WAIT

test_mode forces the clamps open, the input hold off, the partition clocks on and pwr_down_req low, and the
partition resets then follow rst_core_n. Every reset synchronizer (rst_sync) passes its reset input straight to its
output while test_mode is high, so that the tester holds each domain's reset and a shifted value never resets a
domain. The clamps on a partition's scan_out open only while test_mode is high.

Clock gating
------------

Idle clock trees stop at their root. Each partition has one root clock gate after an ungated wake stage (the reg_
and res_ pin registers, part_ctrl's command and state registers and the gate's enable flop). The gate is open while
a register request is in flight, in every state but IDLE, and for 8 cycles after. In the top, trk_intake, scu,
res_pipe, alarm and each part_port's own registers sit behind root gates; smp_cdc, ring_bridge, pwr_ctrl and the
register decode stay clocked. Each partition's clock comes from a gate in part_port that is closed only while the
partition is off. Clock gates are sg13g2_slgcp_1 behind the wrapper clock_gate, with test_mode on the scan enable,
so that every gate is open in scan shift and capture.

From release 1.3, gates below the root gates stop the units and register banks that have no work in the current
state. The root gates stay the idle gating, and every new gate sits on the clock of its unit, below the root gate
where the unit has one. Each enable comes from registers of the same clock domain, or from an input port that is
registered on the other side of the boundary, with no timing exception, so it is timed like any other path into
a register.

.. list-table:: Partition gates below the root gate
   :header-rows: 1

   * - Gate
     - Clocks
     - Open while
   * - u_capture_gate
     - capture
     - ARMED or CAPTURE, IDLE, or a capture write or done pulse is still set
   * - u_correlator_gate
     - replay, code_gen, the taps
     - REPLAY or DRAIN, or IDLE
   * - u_read_gate
     - u_read_a and u_read_b, the read select in the epoch channels
     - as u_correlator_gate
   * - u_calc_gate
     - power_calc
     - a snapshot is ready, a tap is being fed or a power result is in its pipeline, or IDLE
   * - u_rmw_gate
     - power_rmw
     - a map starts, a snapshot is ready, a power result arrives, a read-modify-write is in any of its cycles or
       its done pulse is set, or IDLE
   * - u_search_gate
     - peak_search, search_result
     - SEARCH or IDLE
   * - u_report_gate
     - report_out
     - REPORT or IDLE
   * - u_bist_gate
     - mbist
     - BIST or IDLE
   * - g_epoch_data[k].u_data_gate
     - the 64-bit read-data register of u_epochk
     - the cycle after replay reads u_epochk, and throughout BIST
   * - g_map_data[k].u_data_gate
     - the 48-bit read-data register of u_mapk
     - the cycle after power_rmw or peak_search reads u_mapk, and throughout BIST
   * - u_snapshot_gate in each tap
     - the tap's two 20-bit snapshot registers
     - the cycle that ends a pass
   * - u_request_gate in part_ctrl
     - reg_we, reg_addr and reg_wdata pin registers (ungated wake stage)
     - the reg_req port is high, which is the cycle in which these registers load
   * - u_config_gate in part_ctrl
     - DOPPLER_STEP, EXCL, SHIFT and TIMEOUT
     - a register write is in its decode cycle, or the partition is in reset
   * - u_arming_gate in part_ctrl
     - the copies taken at arming, the time-out count and the fresh flag
     - ARMED, or a replay starts

A unit gate is open in IDLE so that clear (which is IDLE) still reaches its unit, and in reset, where IDLE is the
state. The state flags that open the gates are registers that equal the state register's decode, so a unit is
clocked on every edge that ends a cycle of its states, including the edge that leaves them, but not on the edge
that enters them. No unit needs that edge, because every start (arming, sample 0 of a capture, replay, search,
report with or without an error, BIST) reaches its unit as a registered pulse in the first cycle of the new state,
and the copies taken at arming load at the end of the first ARMED cycle. Each unit's last
pulses (a done flag, a write enable, a result valid) are cleared on that edge or are named in its enable. A closed
unit keeps its register values, and a unit's data registers are loaded together with the valid flags that qualify
them, so a value that a closed gate leaves stale is never read. The read-data registers at the SRAM pins load in the
cycle after a read, which is the cycle in which the release 1.2 design used them, so every consumer sees the same
data. A bank gate whose registers keep their load enable in the RTL changes nothing but power.

.. list-table:: Top gates below the root gates
   :header-rows: 1

   * - Gate
     - Clocks
     - Open while
   * - u_stage_gate in each part_port
     - the five 32-bit report stages after the clamps
     - the clamped rpt_valid is high, or a word is in the first four stages
   * - u_buffer_gate in each part_port
     - the four-word report buffer's data
     - a word leaves the stages, the buffer holds a word, or the clamps are closed
   * - u_residual_gate in each part_port
     - res_data, res_prn and res_freq boundary registers
     - res_valid is high
   * - u_request_gate in each part_port
     - the forwarded access's write, address and data, the read data and the answer data
     - an access is forwarded or outstanding, an abort is issued, the partition acknowledges, an answer is in its
       cycle, or the core domain is in reset
   * - u_config_gate in reg_decode
     - the configuration registers
     - a write to the top's registers is in its cycle, or the core domain is in reset

Not every gate is open in reset. The root gates of trk_intake and of each part_port (u_port_gate, in front of
u_request_gate and answer_data) have no reset term in their enables. A two-state simulation must therefore run the
clocks with the resets released until the reset synchronizers' outputs are high before it first asserts a reset.
Where a top gate's enable does include the reset, a register that the reset sets (resetting in reg_decode and
part_port) opens it, so that the reset net reaches registers only at their reset pins.

After a sudden supply loss the clamped partition outputs can be unknown for up to three cycles before the clamps
close. The stage and read-data gates then take an unknown enable and their registers become unknown, which they
would have been anyway, since they sample the same outputs. Every flag that qualifies them is cleared when the
clamps close, and the report buffer's data is cleared with them. The answer data takes the read data only with a
qualified acknowledge, which the stages keep known, and is loaded with 0 otherwise, so it stays 0 through an
unknown clock edge. Nothing unknown leaves part_port.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Holds
   * - u_epoch0 to u_epoch3
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - epoch words 256k to 256k + 255
   * - u_map0, u_map1
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - Doppler bins 0 to 7 and 8 to 15

The wrappers sram_256x64 and sram_256x48 tie A_DLY to 1 and bring out the BIST port. sram_256x64 takes the 4-bit
nibble index of a write and decodes its bit mask beside the macro, and sram_256x48 takes the 16-bit value and the
lane of a write and repeats the value across the word under the lane's mask. Read data is registered right at the
macro's pins. mbist runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) with all-zero and all-
one words on all six SRAMs together and records pass or fail for each.

A memory enable is high only in a cycle in which the read or the write enable of the same port is high too. This
holds on the functional port (A_MEN with A_REN or A_WEN) and on the BIST port while A_BIST_EN selects it (A_BIST_MEN
with A_BIST_REN or A_BIST_WEN), because a macro that is enabled with neither still draws access power. The converse
is not required. The two map SRAMs share power_rmw's read and write enables, and the one whose memory enable is low
ignores them.

.. list-table:: Memory enables and read-data gates
   :header-rows: 1

   * - SRAM
     - Memory enable
     - Read enable
     - Write enable
     - Read-data gate open
   * - u_epochk
     - capture writes or replay reads u_epochk
     - replay reads u_epochk
     - capture writes u_epochk
     - in the cycle after each replay read of u_epochk, and in every cycle from the one after mbist's enable of
       u_epochk rises to the one after it falls
   * - u_mapk
     - power_rmw reads or writes back a cell of u_mapk, or peak_search reads u_mapk
     - power_rmw reads a cell of either map, or peak_search reads u_mapk
     - power_rmw writes back a cell of either map
     - in the cycle after each read of u_mapk by power_rmw or peak_search, and in every cycle from the one after
       mbist's enable of u_mapk rises to the one after it falls
   * - either, BIST port
     - mbist reads or writes the SRAM
     - mbist reads
     - mbist writes
     - as above

A write leaves the macro's output word as it was, so neither a write-back into a map SRAM nor a capture write into
an epoch SRAM opens the read-data gate. A map SRAM's gate takes power_rmw's memory enable only together with its
read enable.

Sizing
------

T (parameter TAPS of vsm_partition) divides 96, so it is 4, 6, 8, 12 or 16. It is set at the first synthesis to
the value that brings a partition nearest 26,000 cells. A map takes P passes of 1,024 cycles, 131,072 cycles at
T = 12. MAP_CYCLES, from the first replay read to the last map write, reads P x 1,024 + 4T + 15 cycles. The 4T + 15
cycles after the last read pass the read select, replay's read word register, the taps, power_calc, which takes
four cycles for each tap, and the read-modify-write of the last pass (196,655 at T = 8, P = 192).

Outline
-------

The outline follows from the netlists of the RTL freeze (commit f7ed302) at 62% utilization at both levels,
utilization being the standard-cell area at placement over the area that rows serve, with a die twice as wide as
it is tall. The floorplan document (Partition, Outline; Top, Outline) gives every term of the sums below.

* Partition width, from its SRAM stack: 784.48 um of epoch SRAM against the west edge of the core and an east
  corridor of 69.92 um beside it make a core 854.40 um wide (1,780 sites of 0.48 um); with core margins of 2.88 um
  the partition is 860.16 um wide.
* Partition height, from its cell area: 396,737 um2 after synthesis, less 10,387 um2 of synthesis buffers, plus
  56,844 um2 for 3,916 scan flops, 89 um2 of kept buffers and 28,071 um2 of repair gives 471,354 um2 at placement,
  which asks 760,248 um2 of rows for 62%. 401 rows of 3.78 um give 761,422 um2 (61.9%), a core 1,515.78 um tall, and
  with margins of 3.78 um a partition 1,523.34 um tall.
* Die: the four partitions lie in a row 5 um from the south, west and east edges and 21.6 um (45 sites) apart, so
  the die is 4 x 860.16 + 3 x 21.6 + 2 x 5 = 3,515.44 um wide and, at 2:1, 1,757.72 um tall.
* Top rows: the north strip from the first row clear of the partitions' 10 um halo (1,538.46 um) to 1,753.92 um
  holds 57 rows of 13,265.1 um2, 756,109 um2, against the top's 470,135 um2 at placement (62.2%).
* Channels: 21.6 um between neighbouring partitions, whose 1.6 um between halos holds no rows; in the partition,
  the east corridor of 69.92 um beside the epoch SRAMs, and from release 1.4 58.88 um between u_epoch3 and u_epoch2
  (channel B), 89.10 um between u_epoch1 and u_epoch0 (channel A) and 62.66 um between u_map1 and u_map0
  (channel C). The outline stands, and the floorplan check holds the utilization to 62% within 1 point.

From release 1.3 the partition is one row shorter (400 rows, a core 1,512.00 um and a partition 1,519.56 um tall)
and the north strip one row taller (58 rows), because the clock gates put the top at 63.02% on the old outline; the
floorplan document (Top, Release 1.3 outline) gives the figures. Earlier layouts kept this outline. Layout run 34 cuts one more partition row over the width of u_map0 for the well
spacing (759,159 um2 of rows), and the top's netlist grew to 21,074 cells with the pwr_ctrl change after the
freeze, which the floorplan check reads as 62.2% (partition) and 62.7% (top) at placement in runs 34 and 35.

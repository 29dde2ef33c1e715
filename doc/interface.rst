Interface specification
=======================

Jamuna-VSM is seen by the rest of the chip through its block ports: the ADC sample bus, the tracking update port,
the epoch strobe, the report port, the control ring, two power handshake pins and the scan ports. This page gives
every port, every register, the word formats, and the outcome wherever two requests meet on one address or
resource. The algorithms behind the results are in the design specification (sections Cancellation, Partition
datapath and Alarm filter).

Conventions
-----------

All buses are little-endian, bit 0 is the least significant. "Cycle" means a cycle of clk_core unless a clock is
named. A valid/ready transfer happens at a rising edge at which both are high. Register fields not listed read 0 and
ignore writes. Reset values apply after the reset of the domain that holds the register.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
   * - clk_core
     - in
     - 1
     - own
     - north
     - core clock, 155 MHz (6.451 ns)
   * - clk_adc
     - in
     - 1
     - own
     - west
     - ADC sample clock, 16.368 MHz (61.09 ns)
   * - clk_ring
     - in
     - 1
     - own
     - north
     - control ring clock, 20 MHz (50 ns)
   * - rst_core_n
     - in
     - 1
     - async
     - north
     - core domain reset, active low
   * - rst_adc_n
     - in
     - 1
     - async
     - west
     - ADC domain reset, active low
   * - rst_ring_n
     - in
     - 1
     - async
     - north
     - ring domain reset, active low
   * - smp_i, smp_q
     - in
     - 4 + 4
     - clk_adc
     - west
     - one complex sample per clk_adc cycle, two's complement (-8 to 7)
   * - trk_valid, trk_data
     - in
     - 1 + 64
     - clk_core
     - west
     - tracking update (format below)
   * - trk_ready
     - out
     - 1
     - clk_core
     - west
     - update accepted when trk_valid and trk_ready are high
   * - epoch_strobe
     - in
     - 1
     - clk_core
     - west
     - one-cycle pulse: commit the tracking state
   * - rpt_valid, rpt_data
     - out
     - 1 + 32
     - clk_core
     - east
     - block report word (format below), held unchanged until it is taken. A core reset drops it
   * - rpt_ready
     - in
     - 1
     - clk_core
     - east
     - report word accepted when rpt_valid and rpt_ready are high
   * - ring_in_data, ring_in_frame
     - in
     - 8 + 1
     - clk_ring
     - north
     - control ring input, one byte a cycle while ring_in_frame is high
   * - ring_out_data, ring_out_frame
     - out
     - 8 + 1
     - clk_ring
     - north
     - control ring output
   * - pwr_down_req
     - out
     - 1
     - none
     - north
     - high: the chip may switch VDD_MON off
   * - pwr_good
     - in
     - 1
     - async
     - north
     - high: VDD_MON is up
   * - scan_in, scan_out
     - in, out
     - 23 + 23
     - shift
     - north
     - scan chains: bits 3:0 and 22:20 serve the top, bits 4n+7:4n+4 serve partition n
   * - scan_en, test_mode
     - in
     - 1 + 1
     - static
     - north
     - scan shift enable, test mode (both 0 in functional operation)

Every output comes straight from a register, except scan_out in shift mode. rpt_data is 0 in every cycle in which
rpt_valid is low, and ring_out_data is 0 in every cycle in which ring_out_frame is low. Likewise at the partition
pins, rpt_data is 0 while rpt_valid is low and reg_rdata is 0 while reg_ack is low. Port budgets (slow corner, against the
mean clock arrival at the port registers): smp_ inputs 27 ns after clk_adc; trk_, epoch_strobe and rpt_ready 3.2 ns
after clk_core; trk_ready and rpt_ outputs 2.9 ns before clk_core; ring ports 20 ns each way; scan ports 10 ns each
way in shift mode. pwr_good is asynchronous and pwr_down_req is a static level.

Tracking updates
----------------

One transfer carries the whole state of one regeneration channel at the sample that the next commit refers to.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:61
     - channel
     - regeneration channel, 0 to 7
   * - 60
     - enable
     - 1: the channel is cancelled and can mark epochs
   * - 59:55
     - prn
     - PRN minus 1 (PRN 1 to 32)
   * - 54:47
     - amplitude
     - signal amplitude in 1/16 of an input LSB, unsigned
   * - 46:33
     - code_phase
     - position in the code period in samples, chip x 16 + sub-chip, 0 to 16367; 16368 and above are reduced by 16368
   * - 32:9
     - frequency
     - carrier NCO increment per sample, unsigned, in units of 2^-24 cycle
   * - 8:1
     - phase
     - carrier phase in units of 2^-8 cycle; the lower 16 phase bits start at 0
   * - 0
     - reserved
     - write 0

An update is accepted into the shadow state of its channel. A later update of the same channel before the commit
replaces it. rst_core_n disables every channel's shadow state. After each accepted update trk_ready stays low for
at most 12 cycles while the code generator state of the new code phase is computed.

Epoch strobe and commit
-----------------------

A pulse on epoch_strobe commits the shadow state of all eight channels. The commit applies to one marked sample.
epoch_strobe is registered at the port (edge T0) and toggles a flop at the next edge (T1). The ADC side passes the
toggle through a two-flop synchronizer and one more flop, and the sample written into the sample FIFO at the first
clk_adc edge at which the last two differ carries the mark. With T1 at least 10 ns before the next clk_adc edge, the
mark goes on the sample captured by the third clk_adc edge after T1, and with T1 closer, by the third or the
fourth. The state in the update is the state at the marked sample: its code phase is the marked sample's position
in the code period.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - update accepted in the same cycle as the strobe
     - belongs to this commit
   * - update offered after the strobe cycle, before the commit
     - not accepted: trk_ready is low from the cycle after the strobe until the commit
   * - second strobe before the commit of the first
     - merged into the pending commit
   * - strobe while cancellation is stopped
     - the commit still happens when the marked sample reaches the head of the FIFO
   * - sample gap while a commit is pending
     - the commit is dropped and trk_ready rises; the shadow state is kept

Samples and the residual
------------------------

Samples enter an eight-word FIFO on clk_adc. While cancellation is stopped the core side discards every sample that
arrives, so the head of the FIFO is never older than one sample when cancellation starts. Cancellation starts at a
commit and runs while any partition is busy (not idle) or a commit is pending; once it stops it restarts only at the
next commit. A sample gap (the FIFO's reset by rst_adc_n or rst_core_n, or a FIFO overflow) stops cancellation,
drops a pending commit and ends every capture in progress with an error.

The residual sample on the partition bus (res_data) is two bits for I and two for Q:

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - I magnitude: 1 when abs(I residual) >= RES_THRESH (value 3), else value 1
   * - 1
     - I sign: 1 negative
   * - 2
     - Q magnitude
   * - 3
     - Q sign

Report words
------------

A partition sends, for each finished map, a rank 0 word (the strongest cell outside the exclusion window) and then a
rank 1 word (the second strongest), or a single error word when its capture failed.

.. list-table::
   :header-rows: 1

   * - Bits
     - Partition report (rpt_data of vsm_partition)
     - Block report (rpt_data of jamuna_vsm)
   * - 15:0
     - power
     - power
   * - 22:16
     - delay bin, 0 to 95
     - delay bin
   * - 26:23
     - Doppler bin, 0 to 15
     - Doppler bin
   * - 27
     - rank
     - rank
   * - 28
     - error: the capture ended without an epoch (fields 27:0 are 0)
     - error
   * - 29
     - 0
     - alarm: the filter raised an alarm on this word
   * - 31:30
     - 0
     - partition number

Report ordering and back-pressure:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - several partitions offer a word in one cycle
     - round robin: the next partition after the last one granted (partition 0 first after reset) wins
   * - rpt_ready held low
     - words wait in the alarm FIFO (4 words), then in part_port (4 words per partition), then in the partition. A
       partition holds its finished report until it is accepted and starts no new capture meanwhile, so a second
       report can never finish while one is held and no report is lost.
   * - power-down while a report is held
     - the partition's report is dropped by the abort; words already in part_port are dropped when the clamps close.
       Words in the alarm FIFO are kept.

Control ring
------------

The ring carries frames of exactly eight bytes, one byte per clk_ring cycle with ring_in_frame high for all eight,
and at least one idle cycle (frame flag low) between frames. Frames not addressed to this block leave on ring_out
one cycle after they arrive, unless answers are being inserted or earlier frames wait in the pass buffer (below).

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Answer
   * - 0
     - node address (this block: 0x4A)
     - copied from the request
   * - 1
     - bit 0: write (1) or read (0); bits 7:1 written 0
     - bit 7: answer (1); bit 6: error; bit 5: busy; bit 0: copied
   * - 2, 3
     - register address, high byte first
     - copied
   * - 4 to 7
     - write data, most significant byte first
     - read data (writes: the written data; errors: 0)

A frame whose byte 1 has bit 7 set is an answer and always passes. With byte 0 = 0x4A it passes 3 cycles after it
arrives while no request to this block is pending and the node sees the core domain up, and 1 cycle otherwise. A
request for node 0x4A is taken off the ring and its answer is inserted later. Only one request to this block may be
outstanding. The node's buffering:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - request while another to this block is pending
     - passes in place, one cycle later, turned into an answer with error and busy set
   * - answer ready while a passing frame is on the output or waiting
     - the answer waits for the first cycle in which the output is free and no passing byte waits
   * - frames arriving while an answer is inserted
     - held in a 16-byte pass buffer and sent after the answer, in order
   * - request while the node sees the core domain in reset
     - passes in place, one cycle later, turned into an answer with error set and data 0. After a core reset of at
       least two clk_ring cycles, a request is taken if its first byte is sampled at the fourth clk_ring edge
       after rst_core_n rises or later. After a core reset of at least three clk_ring cycles it is also taken at
       the third, when rst_core_n rises at least 20 ns before a clk_ring edge
   * - request pending when the core domain enters reset
     - answered with error set and data 0, inserted like any answer
   * - ring reset
     - the pass buffer and any pending request are dropped; ring_out_frame is low while in reset
   * - frame under way when the ring reset ends
     - the node is ready from the fifth clk_ring edge after rst_ring_n rises. A frame whose first byte is sampled
       at the fourth edge or earlier is dropped whole, and every later frame passes whole

The ring master may keep at most one request to this block outstanding and must leave one idle cycle between
frames. With these rules the pass buffer holds at most eight bytes. On a ring with no passing frames, the first
answer byte is sampled at the ring output 6 clk_ring cycles (0.30 us) after the last request byte for a top
register and 8 cycles (0.40 us) for a partition register.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_core_n alone
     - all core logic and every partition (through their reset, driven by pwr_ctrl) are reset, with the core ends
       of the sample FIFO and the ring handshake. A request pending at the node is answered with an error, and
       later requests are answered with an error until the node sees the core domain up again (see Control
       ring). The FIFO's core side raises a sample gap when the FIFO restarts, so SCU_STATUS bit 2 reads 1.
       pwr_ctrl starts power-up.
   * - rst_adc_n alone
     - the ADC ends of the sample FIFO and the strobe crossing are reset. Their core ends drop the FIFO's words
       and a pending strobe, and raise a sample gap when the FIFO restarts (see Samples and the residual). Core
       registers keep their values.
   * - rst_ring_n alone
     - ring_bridge's ring side is reset. A register access already passed to the core completes there, and its
       answer is discarded. Core registers keep their values.

Each reset port is asserted asynchronously only in its own domain and released there through a synchronizer. The
far end of the sample FIFO and of the ring handshake learns of the reset from the near end's up flag, which crosses
through a two-flop synchronizer, and clears its own side at its own clock edge. Pointers and toggles cross one
stage later than the up flags, so the far end sees the reset before any change that it causes. After a core reset,
however short, the core ends come up only once the ADC and ring ends have shown that they saw them down. Neither
end passes traffic until both ends are up. While a port's logic is in reset the port accepts nothing: trk_ready,
rpt_valid and ring_out_frame are low and samples are not written.

Register map
------------

Addresses are 16 bits and registers 32 bits. 0x00xx are top registers, and 0x0n00 to 0x0nFF (n = 1 to 4) are the
registers of partition n - 1 at offset xx. Any address not listed reads 0 and ignores writes.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Bits
     - Reset
     - Access
     - Function
   * - 0x00
     - ID
     - 31:0
     - 0x4A56_0001
     - RO
     - block identification
   * - 0x01
     - PWR_CMD
     - 0, 1
     - 0
     - WO
     - bit 0: power down; bit 1: power up. A command is taken only in the state it leaves (ON for down, OFF for
       up), otherwise ignored.
   * - 0x02
     - PWR_STATUS
     - 2:0, 3, 4, 5
     - 0x1
     - RO
     - 2:0 state (0 OFF, 1 UP_WAIT, 2 ON, 3 ABORT, 4 CLAMP, 5 DOWN_WAIT); 3 down time-out; 4 up time-out; 5
       unrequested supply loss (pwr_good low in ON or ABORT). Bits 5:3 clear when the next command is taken.
   * - 0x03
     - PWR_TIMEOUT
     - 15:0
     - 0xFFFF
     - RW
     - time-out of each wait, in units of 64 cycles
   * - 0x04
     - PWR_FILTER
     - 7:0
     - 0xFF
     - RW
     - cycles that pwr_good must be seen at one level in a row (0 acts as 1)
   * - 0x05
     - RES_THRESH
     - 8:0
     - 32
     - RW
     - requantization threshold on the residual
   * - 0x06
     - TARGET
     - 5:0, 13:8, 21:16, 29:24
     - 0
     - RW
     - PRN monitored by partition 0, 1, 2, 3 (1 to 32, 0 none)
   * - 0x07
     - ALARM_THRESH
     - 15:0
     - 0x1000
     - RW
     - power at or above which a cell counts
   * - 0x08
     - ALARM_CTRL
     - 3:0, 4, 5
     - 2, 0, 0
     - RW
     - 3:0 persistence in maps (0 acts as 1); 4 forward every word; 5 error alarm (added in release 1.2): error
       words are sent with the alarm bit and count in ALARM_COUNT
   * - 0x09
     - ALARM_COUNT
     - 15:0
     - 0
     - RW
     - alarm words sent, wrapping. A write and a count in one cycle give the written value plus 1.
   * - 0x0A
     - SCU_STATUS
     - 0, 1, 2
     - 0
     - 0, 1 RO; 2 W1C
     - 0 cancelling; 1 commit pending; 2 a sample gap was seen (a set in the same cycle as the clear wins)

A write to ALARM_CTRL takes effect at the end of its cycle. The alarm filter judges each word in the cycle after
the word is taken from part_port, and never holds a word there. The outcomes of a write that meets a word:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write to ALARM_CTRL in the cycle in which a word is judged
     - the word takes the old persistence, forward and error alarm bits; the next word takes the new ones
   * - error word with bit 5 set, and a write to ALARM_COUNT in the cycle in which its count falls (the cycle
       after the word is judged)
     - the written value plus 1
   * - error word with bit 5 set while ALARM_COUNT is 0xFFFF
     - ALARM_COUNT wraps to 0

Bit 5 of ALARM_CTRL ignored writes and read 0 in release 1.1. Software that writes ones to the unused bits of
ALARM_CTRL (0xFFFFFFFF, say) turns error alarms on from release 1.2 and reads 0x3F where release 1.1 read 0x1F.
rst_core_n clears bit 5 with the rest of ALARM_CTRL, and rst_adc_n and rst_ring_n leave it as it is.

Partition registers
~~~~~~~~~~~~~~~~~~~

The partition holds these behind its reg_ pins. DOPPLER_STEP, EXCL, SHIFT, TIMEOUT and CTRL bit 3 are sampled when
a start is accepted and at each continuous re-arm, so a write during a map applies to the next one.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Access
     - Function
   * - 0x00
     - CTRL
     - 0, 1, 2, 3, 4, 7:5
     - 0
     - 0, 1, 4 W1 pulse; 2, 3, 7:5 RW
     - 0 start (taken only in IDLE); 1 abort; 2 continuous (re-arm after each report, read when the report
       ends); 3 accumulate; 4 BIST start (only in IDLE); 7:5 BIST fault injection (0 none, k = 1 to 6 inverts one
       expected bit of SRAM k - 1)
   * - 0x01
     - STATUS
     - 3:0, 4, 5, 6, 7, 13:8, 31:16
     - 0
     - RO
     - 3:0 state (0 IDLE, 1 ARMED, 2 CAPTURE, 3 REPLAY, 4 DRAIN, 5 SEARCH, 6 REPORT, 7 BIST); 4 epoch time-out; 5
       sample gap; 6 map valid; 7 BIST done; 13:8 BIST fail per SRAM (epoch 0 to 3, map 0, map 1); 31:16 maps
       searched. Bits 5:4 clear when a start is taken, 13:7 when a BIST starts.
   * - 0x02
     - DOPPLER_STEP
     - 31:0
     - 0x0002_0080
     - RW
     - Doppler bin spacing as a 32-bit NCO increment (about 500 Hz)
   * - 0x03
     - EXCL
     - 6:0, 11:8
     - 8, 1
     - RW
     - exclusion half-widths around the authentic peak: delay bins, Doppler bins
   * - 0x04
     - SHIFT
     - 5:0
     - 12
     - RW
     - right shift of I squared plus Q squared before saturation to 16 bits
   * - 0x05
     - MAP_SUM
     - 31:0
     - 0
     - RO
     - sum of all 1,536 cells of the last searched map
   * - 0x06
     - PEAK0
     - 31:0
     - 0
     - RO
     - rank 0 report word of the last searched map
   * - 0x07
     - PEAK1
     - 31:0
     - 0
     - RO
     - rank 1 report word of the last searched map
   * - 0x08
     - PART_ID
     - 31:0
     - 0x5653_00TT
     - RO
     - TT is the number of taps
   * - 0x09
     - TIMEOUT
     - 19:0
     - 310,000
     - RW
     - cycles that ARMED waits for the satellite's epoch (0 and 1 act as 2)
   * - 0x0A
     - MAP_CYCLES
     - 23:0
     - 0
     - RO
     - cycles from the first replay read to the last map write of the last map

Partition register accesses meet the hardware as follows: a start while not IDLE is ignored; an abort moves any
state to IDLE in at most 4 cycles and drops a held report; an abort and a start in one write give an abort.

Register access through part_port
---------------------------------

part_port uses a partition's outputs (report words, register answers and idle) only after they have passed five
core cycles of its own stages with the clamps open. Whatever is in those stages when the clamps close is dropped,
because a partition that loses its supply drives unknown values until pwr_ctrl has seen pwr_good fall. An access
still waiting then is answered with an error and data 0. rpt_ready to the partition stays low while any word is in
the stages.

part_port forwards an access to its partition only while pwr_ctrl is in ON. A partition that is not in ON counts
as idle for scu and for power-down. The abort that pwr_ctrl sends is a write of 0x2 to CTRL, which also clears
continuous, accumulate and the fault injection field. In every other state it answers at once
with data 0 and the error flag. At most one access per partition is outstanding. pwr_ctrl leaves ON only after
every partition's outstanding access has been answered.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk_core, rst_core_n
     - in
     - 1 + 1
     - gated core clock and reset from part_port
   * - res_valid
     - in
     - 1
     - one residual sample in this cycle
   * - res_data
     - in
     - 4
     - residual sample
   * - res_epoch
     - in
     - 1
     - with res_valid: this sample starts a code epoch of the monitored satellite
   * - res_gap
     - in
     - 1
     - one-cycle pulse: samples were lost
   * - res_prn
     - in
     - 6
     - monitored PRN, 1 to 32
   * - res_freq
     - in
     - 24
     - monitored satellite's carrier increment, 2^-24 cycle per sample
   * - reg_req, reg_we, reg_addr, reg_wdata
     - in
     - 1 + 1 + 8 + 32
     - register request: a one-cycle pulse with its address and data. The partition takes requests from the
       third clk_core edge after rst_core_n rises at its pins and ignores earlier ones. part_port sends none
       before pwr_ctrl reaches ON
   * - reg_ack, reg_rdata
     - out
     - 1 + 32
     - one-cycle answer, at most 4 cycles after the request at the pins
   * - rpt_valid, rpt_data
     - out
     - 1 + 32
     - report word: one word for each cycle with rpt_valid high
   * - rpt_ready
     - in
     - 1
     - credit: a word may be sent in a cycle in which the partition's registered copy of rpt_ready is high
   * - idle
     - out
     - 1
     - the partition is in IDLE with no report held
   * - scan_in, scan_out, scan_en, test_mode
     - in, out
     - 4 + 4 + 1 + 1
     - scan

Every partition input and output is registered next to its pin. part_port holds rpt_ready high only while its
report buffer is empty, which leaves room for every word that can be in flight.

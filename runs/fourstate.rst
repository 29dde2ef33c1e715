Four-state simulation
=====================

The four-state testbench (``scripts/fourstate/fourstate_tb.sv``) checks that no block output of jamuna_vsm is
unknown after reset, with the partitions' supply off, on and lost. It drives every input to a known value: the
three clocks at their periods, rpt_ready high, test_mode, scan_en and all data inputs low. The three resets are
asserted together and released in the order ADC, ring, core. While VDD_MON is off, the testbench forces every
partition output (reg_ack, reg_rdata, rpt_valid, rpt_data, idle, scan_out) to X, so only the clamps keep the
unknown values out of the top.

.. list-table::
   :header-rows: 1

   * - Step
     - pwr_good
     - Partition outputs
     - Core cycles
   * - reset
     - low
     - X
     - about 47
   * - supply off
     - low
     - X
     - 300
   * - supply on (filter, then clocks, resets and clamps)
     - low for 20 cycles, then high
     - driven
     - 420
   * - supply loss
     - low
     - X, see below
     - about 203

From the third ADC cycle of reset on, every core cycle checks that rpt_valid, rpt_data, trk_ready, pwr_down_req and
scan_out are known, that scan_out is 0 (test_mode is low) and that rpt_valid is low, since the block has no work.
pwr_down_req must stay low until the loss and rise within 10 cycles of it, which shows that power-up reached ON.
Every ring cycle checks ring_out_data and ring_out_frame. The loss is run in two ways (``+loss=``):

* warned: pwr_good falls ahead of the supply, which collapses once the clamps are closed
* sudden: the supply collapses as pwr_good falls, so the partition outputs are X for the cycles that pwr_good
  takes through its synchronizer

The driver ``scripts/fourstate/run`` builds the file list in ``build/fourstate/LEVEL/files.f``, runs every case
(these two and the three of the section on pwr_good below, or the one that ``--case`` names) and exits 1 unless each
run exits 0 and prints its own pass line. The RTL level reads the files of the design description, the netlist level
(``--netlist``) the synthesized top and partition netlists, each in a library of its own. Both read the kit's cell
models and SRAM models in place, with FUNCTIONAL defined and specify blocks off. The simulator command is taken from
SIMULATOR, else from the tools include. The tools include held none at the time of these runs, so it was given in
the environment.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Warned loss
     - Sudden loss
   * - RTL
     - pass (955 core, 124 ring cycles)
     - pass
   * - synthesized netlists
     - pass (956 core, 124 ring cycles)
     - fail, 400 errors

::

   $ scripts/fourstate/run
   FOURSTATE PASS: warned loss, 955 core and 124 ring cycles with no unknown output
   FOURSTATE PASS: sudden loss, 955 core and 124 ring cycles with no unknown output

   $ scripts/fourstate/run --netlist
   FOURSTATE PASS: warned loss, 956 core and 124 ring cycles with no unknown output
   unknown output at 4974.492 ns: rpt_valid x rpt_data xxxxxxxx trk_ready 1 pwr_down_req 1 scan_out 00000
   report word with no work at 4974.492 ns
   FOURSTATE FAIL: sudden loss, 400 errors in 956 core and 124 ring cycles
   fourstate: netlist, sudden loss failed (exit 1), see build/fourstate/netlist/sudden.log

Sudden loss on the netlist
--------------------------

This run fails and stays in as a miss. pwr_good falls at about 4950 ns, and the clamps close three cycles later.
In the cycle before they close, part_port's copy of rpt_valid and its report buffer take the unknown value. The
clamps then clear them, but the alarm unit has already taken the entry. Its registers are not cleared by a
power-down, so rpt_valid and rpt_data stay unknown to the end of the run, 200 cycles later. Probes of the netlist
(u_port0 and u_alarm) show the order:

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - pwr_good
     - clamp_pass
     - rpt_valid_q
     - report_valid
     - held_valid
     - rpt_valid
   * - 4961.588
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 4968.040
     - 0
     - 1
     - x
     - x
     - 0
     - 0
   * - 4974.492
     - 0
     - 0
     - x
     - x
     - x
     - x
   * - 4980.944
     - 0
     - 0
     - 0
     - 0
     - x
     - x

The RTL passes the same case because it takes an unknown condition of an if statement as false. In silicon the
unknown is a random word from a dying partition, which can be sent on rpt_ as a report after an unrequested supply
loss. Removing it needs a change of the top RTL, for example dropping partition words in the cycles between the fall
of pwr_good at the pin and the closing of the clamps.

Failures on bad input
---------------------

A copy of the top netlist in ``build/fourstate/broken/synth.v`` has the reset pin of pwr_ctrl's down_request flop
tied high (``.RESET_B(1'b1)`` for ``.RESET_B(rst_n)``), so the flop stays unknown from the start::

   $ TOP_NETLIST=build/fourstate/broken/synth.v scripts/fourstate/run --netlist
   unknown output at 96.780 ns: rpt_valid 0 rpt_data 00000000 trk_ready 0 pwr_down_req x scan_out 00000
   pwr_down_req x, expected 0 at 96.780 ns
   FOURSTATE FAIL: warned loss, 1512 errors in 956 core and 124 ring cycles
   FOURSTATE FAIL: sudden loss, 1912 errors in 956 core and 124 ring cycles

Both exit 1. A missing simulator command or input file also stops the driver with exit 1::

   FOURSTATE FAIL: no simulator command (SIMULATOR, or SIMULATOR in tools/tools.mk)
   FOURSTATE FAIL: build/nothing/synth.v is missing

Not checked
-----------

The runs keep test_mode low. Scan shift and random start states are not covered here. The netlists are those in
``build/`` at the time of these runs (top and partition from synthesis).

Final netlists at RTL freeze
----------------------------

The same check on the final netlists of both levels (layout runs 29 and 30), written from the final databases by
``make build/vsm_partition/final.v build/jamuna_vsm/final.v``::

   $ TOP_NETLIST=build/jamuna_vsm/final.v PARTITION_NETLIST=build/vsm_partition/final.v scripts/fourstate/run --netlist
   ERROR: scripts/fourstate/fourstate_tb.sv:101: scan_out 0000X with test_mode low at 96.780 ns
   FOURSTATE FAIL: warned loss, 1912 errors in 956 core and 124 ring cycles
   FOURSTATE FAIL: sudden loss, 1912 errors in 956 core and 124 ring cycles

Every functional output stays known in both cases. The misses are all in scan_out[3:0], the outputs of the top's
own chains (the check prints them as one hex digit), which come straight from each chain's last flop. A last flop
without a reset reads unknown from power-up until its first functional load. The partitions' chains pass through
clamps that open only with test_mode, so scan_out[19:4] stay 0. The miss stays listed in signoff/pending
(fourstate.final_netlist). A fix ends each top chain on a flop with a reset, or gates the top's scan_out ports with
test_mode as the partitions' are, and then needs a new layout of the top.

Late, glitching and missing pwr_good
------------------------------------

With ``+supply=late``, ``glitch`` or ``missing`` the testbench runs whole power sequences in place of a loss. It
requests power-down and power-up by writing PWR_CMD over the control ring, and reads PWR_STATUS after each step, one
request at a time, checking the node, flags and address of every answer. PWR_TIMEOUT and PWR_FILTER keep their reset
values, so each wait times out after 65,535 x 64 = 4,194,240 cycles and pwr_good must hold a level for 255 cycles to
be seen. A late edge comes 4,000,000 cycles (95% of the time-out) after its wait begins. The partition outputs are X
from the reset, and again from each rise of pwr_down_req, until the supply is switched on, which the testbench does
at the rise of pwr_good (20 cycles earlier in the missing case's power-up), so the clamps alone keep them out during
every wait. pwr_good changes 1 ns after a core edge, so a pulse of n cycles is sampled at exactly n edges. The
output checks are those of the loss cases. pwr_down_req is expected low until the step that raises it, and must
reach its new level within the window given in the table.

.. list-table::
   :header-rows: 1

   * - Case
     - Step
     - pwr_good
     - Expected
   * - late
     - reset
     - low for 4,000,000 cycles, then high
     - PWR_STATUS 0x01 (UP_WAIT) halfway, 0x02 (ON) 355 cycles after the rise
   * - late
     - power-down request
     - high for 4,000,000 cycles after pwr_down_req rises, then low
     - pwr_down_req high within 2,000 cycles, 0x05 (DOWN_WAIT) halfway, 0x00 (OFF, no time-out bit) 355 cycles
       after the fall
   * - late
     - power-up request
     - low for 4,000,000 cycles after pwr_down_req falls, then high
     - pwr_down_req low within 2,000 cycles, 0x01 halfway, 0x02 after the rise
   * - glitch
     - reset
     - three trains of ten high pulses (3, 20, 100, 200, 250, 1, 250, 120, 250 and 60 cycles) with low gaps of 2 to
       47 cycles, then a 2 ns runt across a core edge
     - 0x01 during the trains and 355 cycles after the runt
   * - glitch
     - bouncing rise
     - high for 60, 180, 250, 250, 220 and 250 cycles with dips of 2 to 4 cycles, then high
     - 0x01 during the bounce, 0x02 355 cycles after the last rise
   * - glitch
     - dip while ON
     - low for 2 cycles, then high until 100 cycles after pwr_down_req rises, then low
     - pwr_down_req high within 10 cycles, 0x20 (OFF with the supply-loss bit)
   * - glitch
     - power-up request
     - low, high 300 cycles after pwr_down_req falls
     - pwr_down_req low within 2,000 cycles, 0x02 (loss bit cleared)
   * - missing
     - reset
     - low
     - pwr_down_req low until 256 cycles before the time-out and high within the next 512, 0x10 (OFF with the up
       time-out bit)
   * - missing
     - power-up request
     - high 320 cycles after pwr_down_req falls (the supply 20 cycles earlier)
     - pwr_down_req low within 2,000 cycles, 0x02 (bit cleared)
   * - missing
     - power-down request
     - stays high
     - pwr_down_req high within 2,000 cycles, 0x05 halfway and 2,000 cycles before the time-out, 0x08 (OFF with
       the down time-out bit) after it

The dip while ON is seen low for at least one synchronized cycle, and the design specification (Power sequencing)
makes that a supply loss. Each case makes six status reads and fails if it makes none.

Results
~~~~~~~

All five cases ran at three levels: the RTL, the synthesized netlists in ``build/`` (``--netlist`` with the
default TOP_NETLIST and PARTITION_NETLIST) and the final netlists of layout runs 31 and 32, built from commit
bd86819 (``build/jamuna_vsm/final.v`` and ``build/vsm_partition/final.v``). The testbench and driver were those of
commit 22505da, which changes no design, constraint or layout file against bd86819.

.. list-table::
   :header-rows: 1

   * - Level
     - Warned loss
     - Sudden loss
     - Late
     - Glitch
     - Missing
     - Run time
   * - RTL
     - pass
     - pass
     - pass
     - pass
     - pass
     - 2.8 min
   * - synthesized netlists
     - pass
     - pass
     - pass
     - pass
     - pass
     - 1.4 min
   * - final netlists
     - pass
     - pass
     - pass
     - pass
     - pass
     - 5.0 min

::

   $ TOP_NETLIST=build/jamuna_vsm/final.v PARTITION_NETLIST=build/vsm_partition/final.v scripts/fourstate/run --netlist
   FOURSTATE PASS: warned loss, 956 core and 124 ring cycles with no unknown output
   FOURSTATE PASS: sudden loss, 956 core and 124 ring cycles with no unknown output
   FOURSTATE PASS: late pwr_good, 12002091 core and 1548750 ring cycles with no unknown output, 6 status reads as specified
   FOURSTATE PASS: glitch pwr_good, 9074 core and 1171 ring cycles with no unknown output, 6 status reads as specified
   FOURSTATE PASS: missing pwr_good, 8390452 core and 1082704 ring cycles with no unknown output, 6 status reads as specified

The RTL and the synthesized netlists print the same lines, with 955 core cycles for each loss on the RTL. The
sudden loss, which failed on the earlier synthesized netlists (section Sudden loss on the netlist), now passes,
because part_port drops whatever is in its five qualifying stages when the clamps close (interface specification,
Register access through part_port). The final netlists of runs 31 and 32 gate the top's scan_out[3:0] with
test_mode, and no scan output reads unknown on them.

Failures on bad input
~~~~~~~~~~~~~~~~~~~~~

Four copies of the synthesized top netlist in ``build/fourstate/broken/`` each break one part of pwr_ctrl. Every
run below exits 1.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Case
     - Result
   * - clamp_open.v
     - the inverter that drives clamp_pass reads 0, so the clamps never close
     - late, glitch, missing
     - fail, rpt_valid and rpt_data unknown from 367.764 ns on
   * - no_timeout.v
     - the first bit of the 64-cycle tick is held in reset, so the wait timer never counts
     - missing
     - fail, no up time-out and no down time-out
   * - no_filter.v
     - PWR_FILTER reaches pwr_ctrl as 1
     - glitch
     - fail, the first pulse powers the partitions up and its fall ends as a supply loss
   * - short_timeout.v
     - PWR_TIMEOUT reaches pwr_ctrl as 0x0800 (131,072 cycles)
     - late
     - fail, up time-out long before pwr_good rises

::

   $ TOP_NETLIST=build/fourstate/broken/clamp_open.v scripts/fourstate/run --netlist --case late
   ERROR: scripts/fourstate/fourstate_tb.sv:118: unknown output at 367.764 ns: rpt_valid x rpt_data xxxxxxxx trk_ready 1 pwr_down_req 0 scan_out 00000
   FOURSTATE FAIL: late pwr_good, 24004098 errors in 12002091 core and 1548750 ring cycles
   (glitch: 18064 errors in 9074 core cycles; missing: 16780820 errors in 8390452 core cycles)

   $ TOP_NETLIST=build/fourstate/broken/no_timeout.v scripts/fourstate/run --netlist --case missing
   ERROR: scripts/fourstate/fourstate_tb.sv:124: pwr_down_req not 1 within 512 cycles at the up time-out at 27063194.662 ns
   ERROR: scripts/fourstate/fourstate_tb.sv:124: PWR_STATUS 00000001 after the up time-out, expected 10 at 27064850.000 ns
   ERROR: scripts/fourstate/fourstate_tb.sv:124: PWR_STATUS 00000005 after the down time-out, expected 08 at 54135600.000 ns
   FOURSTATE FAIL: missing pwr_good, 260 errors in 8390700 core and 1082736 ring cycles

   $ TOP_NETLIST=build/fourstate/broken/no_filter.v scripts/fourstate/run --netlist --case glitch
   ERROR: scripts/fourstate/fourstate_tb.sv:118: unknown output at 2367.884 ns: rpt_valid x rpt_data xxxxxxxx trk_ready 1 pwr_down_req 0 scan_out 00000
   ERROR: scripts/fourstate/fourstate_tb.sv:124: PWR_STATUS 00000020 while pwr_good pulses, expected 01 at 9700.000 ns
   ERROR: scripts/fourstate/fourstate_tb.sv:124: PWR_STATUS 00000020 while pwr_good bounces, expected 01 at 36250.000 ns
   FOURSTATE FAIL: glitch pwr_good, 24371 errors in 9074 core and 1171 ring cycles

   $ TOP_NETLIST=build/fourstate/broken/short_timeout.v scripts/fourstate/run --netlist --case late
   ERROR: scripts/fourstate/fourstate_tb.sv:118: pwr_down_req 1, expected 0 at 846005.596 ns
   ERROR: scripts/fourstate/fourstate_tb.sv:124: PWR_STATUS 00000010 while pwr_good is late, expected 01 at 12905350.000 ns
   ERROR: scripts/fourstate/fourstate_tb.sv:124: PWR_STATUS 00000010 after a late fall of pwr_good, expected 00 at 51623950.000 ns
   FOURSTATE FAIL: late pwr_good, 7739171 errors in 12002091 core and 1548750 ring cycles

Not covered
~~~~~~~~~~~

These cases keep test_mode low and PWR_TIMEOUT and PWR_FILTER at their reset values, so programmed values
(0 and 1 included) are not run. The partitions stay idle, so a power-down with a busy partition or an outstanding
register access, and the ABORT time-out, are not run either. pwr_good does not change during CLAMP, a loss during
ABORT is the case of the last section, and a power-up request right after a supply loss is the stale case below.
The late edges lie 194,240 cycles ahead of their time-outs, so the late case bounds each time-out from below by
that margin only. The missing case places the up time-out within 256 cycles of its nominal time, and the down
time-out between about 1,800 cycles before and 400 cycles after it. The simulator samples pwr_good cleanly, so metastability of its
synchronizer is not modeled.

Power-up right after a supply loss
----------------------------------

After an unrequested loss in ON, pwr_ctrl went to OFF on the synchronized pin at once, but its filtered view of
pwr_good stayed high for up to PWR_FILTER cycles. A power-up request in that window passed through UP_WAIT to ON
with the supply still off, so the partition clocks started, the resets released and the clamps opened for a cycle
before ON saw the loss again. The case ``+supply=stale`` powers up, drops pwr_good and the supply together, sends
a power-up request at once over the ring, holds pwr_good low for twice the filter time and then raises it. It
expects pwr_down_req to stay low from the request on, UP_WAIT during the wait, and ON once pwr_good is seen high.

On the RTL of the freeze it fails::

   $ scripts/fourstate/run --case stale
   ERROR: scripts/fourstate/fourstate_tb.sv:118: pwr_down_req 1, expected 0 at 6071.332 ns
   ERROR: scripts/fourstate/fourstate_tb.sv:124: PWR_STATUS 00000020 while pwr_good stays low after the loss, expected 01 at 9250.000 ns
   ERROR: scripts/fourstate/fourstate_tb.sv:124: PWR_STATUS 00000020 after pwr_good rises again, expected 02 at 14200.000 ns
   FOURSTATE FAIL: stale pwr_good, 1463 errors in 2386 core and 308 ring cycles

pwr_ctrl now also sets the filtered level low on a supply loss in ON (design specification, Power sequencing), so
the request waits until pwr_good is seen high again. This is a change to the frozen RTL, made for this failing
case. With it the case passes::

   FOURSTATE PASS: stale pwr_good, 2386 core and 308 ring cycles with no unknown output, 4 status reads as specified

All six cases were then run at three levels, the final netlists being those of layout runs 31 (partition) and 33
(top, with the change)::

   $ scripts/fourstate/run
   $ scripts/fourstate/run --netlist
   $ TOP_NETLIST=build/jamuna_vsm/final.v PARTITION_NETLIST=build/vsm_partition/final.v scripts/fourstate/run --netlist

.. list-table::
   :header-rows: 1

   * - Level
     - Warned
     - Sudden
     - Late
     - Glitch
     - Missing
     - Stale
   * - RTL
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - synthesized netlists
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - final netlists
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass


On the final netlists of layout runs 34 (partition, one row cut for the well spacing beside u_map0) and 35 (top on
its views) the same command passes all six cases::

   FOURSTATE PASS: warned loss, 956 core and 124 ring cycles with no unknown output
   FOURSTATE PASS: sudden loss, 956 core and 124 ring cycles with no unknown output
   FOURSTATE PASS: late pwr_good, 12002091 core and 1548750 ring cycles with no unknown output, 6 status reads as specified
   FOURSTATE PASS: glitch pwr_good, 9074 core and 1171 ring cycles with no unknown output, 6 status reads as specified
   FOURSTATE PASS: missing pwr_good, 8390452 core and 1082704 ring cycles with no unknown output, 6 status reads as specified
   FOURSTATE PASS: stale pwr_good, 2386 core and 308 ring cycles with no unknown output, 4 status reads as specified

Supply loss in ABORT
--------------------

A power-down taken in ON moves pwr_ctrl to ABORT, where part_port writes the abort to each partition and pwr_ctrl
waits for them to be idle. pwr_ctrl handled a fall of pwr_good only in ON, so a supply loss during ABORT left the
clamps open onto the unpowered partitions until the ABORT time-out (4,194,240 cycles at the reset value). The case
``+loss=abort`` (``--case abort``, run by default) powers up, requests a power-down over the ring, and drops
pwr_good and the supply together 1 ns after the edge at which the abort write reaches partition 0, so no partition
can answer it. It expects pwr_down_req high within 10 cycles, PWR_STATUS 0x20 (OFF with the supply-loss bit) 200
cycles later, and a power-up to ON after a new request. The output checks are those of the other cases.

On the RTL and synthesized netlists before the change it fails. The RTL stays in ABORT with every output known,
because it takes an unknown condition of an if statement as false. On the netlist rpt_valid and rpt_data read
unknown from the first cycle after the loss, and pwr_down_req and PWR_STATUS soon after. The path that the unknown
values took through that netlist was not traced::

   $ scripts/fourstate/run --case abort
   ERROR: scripts/fourstate/fourstate_tb.sv:124: pwr_down_req not 1 within 10 cycles after a supply loss in ABORT at 6074.558 ns
   ERROR: scripts/fourstate/fourstate_tb.sv:124: PWR_STATUS 00000003 after a supply loss in ABORT, expected 20 at 8900.000 ns
   FOURSTATE FAIL: loss in ABORT, 441 errors in 2541 core and 328 ring cycles

   $ scripts/fourstate/run --netlist --case abort
   ERROR: scripts/fourstate/fourstate_tb.sv:118: unknown output at 6058.428 ns: rpt_valid x rpt_data xxxxxxxx trk_ready 1 pwr_down_req 0 scan_out 000000
   ERROR: scripts/fourstate/fourstate_tb.sv:124: PWR_STATUS 000000Xx after a supply loss in ABORT, expected 20 at 8900.000 ns
   FOURSTATE FAIL: loss in ABORT, 10364 errors in 4377 core and 565 ring cycles

pwr_ctrl now treats a synchronized low pwr_good in ABORT as it does in ON (design specification, Power
sequencing): the clamps close, the partition resets assert and the clocks stop in that cycle, pwr_down_req rises,
the supply-loss bit is set and the state goes to OFF, and the filtered view of pwr_good is set low. The clamps
thus close two or three cycles after the first unknown sample, as after a loss in ON, and the five qualifying
stages of part_port drop it. All seven cases pass on the RTL and on the netlists of synthesis with the change::

   $ scripts/fourstate/run
   $ scripts/fourstate/run --netlist
   FOURSTATE PASS: warned loss, 956 core and 124 ring cycles with no unknown output
   FOURSTATE PASS: sudden loss, 956 core and 124 ring cycles with no unknown output
   FOURSTATE PASS: loss in ABORT, 2541 core and 328 ring cycles with no unknown output, 3 status reads as specified
   FOURSTATE PASS: late pwr_good, 12002091 core and 1548750 ring cycles with no unknown output, 6 status reads as specified
   FOURSTATE PASS: glitch pwr_good, 9074 core and 1171 ring cycles with no unknown output, 6 status reads as specified
   FOURSTATE PASS: missing pwr_good, 8390452 core and 1082704 ring cycles with no unknown output, 6 status reads as specified
   FOURSTATE PASS: stale pwr_good, 2386 core and 308 ring cycles with no unknown output, 4 status reads as specified

The RTL prints the same lines with 955 core cycles for each loss in ON. The top's bench passes in sign-off's bench
item (17 of 17 items), and equivalence of the top's synthesis passes. Sign-off's mutant item for the top catches 29
of 30 mutants over all modules and 19 of 20 in control logic (bars 26 and 14). No mutant of that draw lies in the
changed lines, and both survivors are in code that the change leaves alone::

   PASS  mutants      2 of 2 items passed, 808 s
         note: survivor 25 (all): rtl/common/clock_gate.sv:8: u_part0.g_tap[0].u_tap.u_snapshot_gate.test_enable inverted at pin SCE of u_part3.g_epoch_data[2].u_data_gate.u_cell
         note: survivor 96 (control): rtl/partition/part_ctrl.sv:245: 'state_d == SEARCH' stuck at 1, in the logic of u_part0.u_ctrl.searching

The bench never lowers pwr_good during ABORT, so its runs do not reach the new branch. Sign-off's coverage item
passes with 725 of 740 branches (97.973%, bar 90%), against the 725 of 738 recorded when power_calc's hold was
removed. The two branches that were added, the loss in ABORT in pwr_ctrl's next state and in its registers, are
among those left uncovered (rtl/top/pwr_ctrl.sv lines 122 and 202 in uncovered.txt). A mutant drawn
there would survive, since reaching it needs new stimulus in the bench and not only a check.

The final netlists were not built for this change, so ``make check-fourstate`` was not run, and the new case has
not been run on a layout of the top with the change. A loss during CLAMP is not run, and neither is a loss in ABORT
while a partition is busy or has a register access outstanding.

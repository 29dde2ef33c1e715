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

The driver ``scripts/fourstate/run`` builds the file list in ``build/fourstate/LEVEL/files.f``, runs both cases and
exits 1 unless each run exits 0 and prints its own pass line. The RTL level reads the files of the design
description, the netlist level (``--netlist``) the synthesized top and partition netlists, each in a library of
its own. Both read the kit's cell models and SRAM models in place, with FUNCTIONAL defined and specify blocks off.
The simulator command is taken from SIMULATOR, else from the tools include. The tools include held none at the
time of these runs, so it was given in the environment.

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

The runs keep test_mode low. Scan shift, a late, glitching or missing pwr_good, a power-down requested through the
ring, a routed netlist and random start states are not covered here. The netlists are those in ``build/`` at the
time of these runs (top and partition from synthesis).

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

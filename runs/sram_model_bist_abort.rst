SRAM models and a memory test cut short
=======================================

Each SRAM model of the bench counts the reads and writes of every memory test on its BIST port and checks the
count when A_BIST_EN falls (tb/README.rst, Read count check). Until commit 33a22c4 both models judged every fall
that came after all 2,560 writes of March C-. The last element of the test (up r0 of the all-one background) holds
cycles 4,864 to 5,119 of the test and has no write, so an abort or a core reset in it ends a test with all of its
writes and only part of its reads. Both are legal input: an abort returns a partition to IDLE from any state, a
reset port may be asserted at any time, and a power-down aborts every partition with the same write of 0x2 to
CTRL. The partition did the right thing, but the models failed the run with ``$error``. Both sign-off
configurations name these models for the macros, so a run that cut a test there would have failed sign-off's bench
and gate-level checks. No run of the bench did so before.

The models now judge only a test that ran to its end: all 2,560 writes, and the BIST port then at word 0xFF, where
the last element ends. The address is taken in every cycle of the test, with or without a memory enable, so a test
that skips its last read is still judged. No other file makes this judgement. The project's own checks
(scripts/bist_gates, scripts/fourstate, scripts/scan_shift, scripts/idle_power) simulate the kit's SRAM models, and
scripts/bist_gates/bist_tb.sv judges the STATUS words alone.

Two bench runs cut a test of partition 0 there (commit e066a1b). bist_abort writes CTRL = 0x10 from IDLE, then
CTRL = 0x2 with its frame ending 4,898 cycles after the start's frame, and STATUS must read 0 (IDLE, BIST done
clear) at the first read after the abort. bist_reset asserts rst_core_n for 10 cycles from 4,910 cycles after the
start's frame, about 4,900 cycles after the start reaches the memory test, and ID and partition 0's STATUS and
TIMEOUT must read their reset values once power sequencing is on again. Both then run a whole memory test, which
must end with BIST done and no fail bit, so the models judge a test that ran to its end right after one that did
not.

Commands
--------

The bench runs were made with the simulator of the tools include (``SIMULATOR`` in tools/tools.mk, two threads,
at most two runs at a time), from the project's root::

   $ $SIMULATOR -f build/bench/new.ts.f --top jamuna_vsm_tb +test=bist_abort +period_ns=6.451

build/bench/new.ts.f lists scripts/idle_power/bench_timescale.sv, the kit's standard-cell Verilog models as a
library, the RTL files of design.json, both SRAM models and tb/jamuna_vsm_tb.sv. build/bench/old.ts.f takes the
models of commit a079843 (``git show a079843:tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv``, and the same for the 48-bit
model) from build/bench/old/ instead. The bist run takes
``+test=bist +sram_fault_ns=300000 +sram64_coupling=c949 +sram48_stuck=c5``, as in sign-off. The simulator reports
a model's ``$error`` and ends with exit status 1, but the run goes on to the bench's own verdict, so a failing run
below prints the error and BENCH PASS. Sign-off's bench check fails any run with an ``$error``.

Sign-off's bench check was run at both levels after the change, and the two new runs with the bench that it built::

   $ signoff run signoff/vsm_partition.toml --only design,bench -j 4
   PASS  bench        15 of 15 items passed, 208 s
   $ signoff run signoff/jamuna_vsm.toml --only design,bench -j 4
   PASS  bench        17 of 17 items passed, 206 s
   $ build/signoff/vsm_partition/bench/obj/bench +verilator+seed+1 +test=bist_abort +period_ns=6.451
   note: abort's frame ends 4898 cycles after the BIST start's
   BENCH PASS
   - Verilator: $finish at 73us; walltime 0.266 s; speed 274.765 us/s

bist_reset gave BENCH PASS in the same way (``$finish at 78us; walltime 0.286 s``). Sign-off's notes gave 51 s
and 46 s for its twelve runs, which were not timed again on a quiet machine.

Before and after
----------------

With the models of a079843 both new runs failed, in all six SRAMs of partition 0::

   note: abort's frame ends 4898 cycles after the BIST start's
   memory test of jamuna_vsm_tb.dut.u_part0.u_epoch0.u_macro made 2338 reads with its 2560 writes, not the 2560 of March C-
   ...
   memory test of jamuna_vsm_tb.dut.u_part0.u_map1.u_macro made 2338 reads with its 2560 writes, not the 2560 of March C-

   note: core reset 4910 cycles after the BIST start's frame ends
   memory test of jamuna_vsm_tb.dut.u_part0.u_epoch0.u_macro made 2340 reads with its 2560 writes, not the 2560 of March C-

The abort's errors came at 36,600.3 ns, when A_BIST_EN fell. The reset's came at 38,355.2 ns, about 1.8 us after
the reset, because a model judges at an edge of its clock and the partition's clock stands still until power
sequencing is on again. 2,338 reads are the 2,304 before the last element and 34 in it. Every run of the table
uses the bench of e066a1b.

.. list-table::
   :header-rows: 1

   * - Run
     - Models of a079843
     - Models of 33a22c4
   * - bist_abort
     - 6 errors (2338 reads), exit 1
     - BENCH PASS, exit 0, 73.2 us simulated
   * - bist_reset
     - 6 errors (2340 reads), exit 1
     - BENCH PASS, exit 0, 78.0 us simulated
   * - bist
     - BENCH PASS, exit 0
     - BENCH PASS, exit 0
   * - bist, mbist skipping the read of word 0x80
     - 192 errors (2559 reads), exit 1
     - 192 errors (2559 reads), exit 1
   * - bist, mbist skipping the read of word 0xFF in the last element
     - 192 errors (2559 reads), exit 1
     - 192 errors (2559 reads), exit 1
   * - bist_abort, mbist skipping the read of word 0x80
     - not run
     - 6 errors (2559 reads) at 72,034.7 ns, from the whole test after the abort; none from the cut test
   * - bist_reset, mbist skipping the read of word 0xFF in the last element
     - not run
     - 6 errors (2559 reads) at 76,828.5 ns, from the whole test after the reset

Reads that are skipped
----------------------

The two copies of mbist were made in build/bench/skip_middle/ and build/bench/skip_last/ (``cp
rtl/partition/mbist.sv``) and took the place of rtl/partition/mbist.sv in the file list. Each adds one term to
do_read, so that one read of each test is dropped, its cycle goes by with no enable, and the test goes on to its
end::

   assign do_read = running & (element != 3'd0) & ~second_op & ~(background & (element == 3'd3) & (address == 8'h80));
   assign do_read = running & (element != 3'd0) & ~second_op & ~(background & (element == 3'd5) & (address == 8'hFF));

The first drops the read of word 0x80 in the down r0 w1 element of the all-one background, the second the last
read of the test. With the mended models the bist run gave, for all six SRAMs of each of its 32 memory tests::

   memory test of jamuna_vsm_tb.dut.u_part0.u_epoch0.u_macro made 2559 reads with its 2560 writes, not the 2560 of March C-

The partitions' STATUS words were as expected, since a dropped read is not compared, so the bench's own checks
passed. Neither copy was committed.

Cut tests in the restart run
----------------------------

Sign-off takes twelve bench runs at most, and design.json and designs/vsm_partition.json list twelve, so as
separate runs bist_abort and bist_reset reached none of sign-off's bench, gate-level, coverage and mutant checks.
Their steps were therefore moved to the end of the restart run, which both configurations list, as the task
bist_cut (abort first, then the core reset), and the two separate runs were dropped. The checks are those above,
with STATUS compared in bits 15:0, since bits 31:16 count the maps that the restart run has searched by then. With
the same bench, the models of a079843 failed the restart run in all six SRAMs of partition 0 at both cuts::

   note: abort's frame ends 4898 cycles after the BIST start's
   memory test of jamuna_vsm_tb.dut.u_part0.u_epoch0.u_macro made 2337 reads with its 2560 writes, not the 2560 of March C-
   ...
   note: core reset 4910 cycles after the BIST start's frame ends
   memory test of jamuna_vsm_tb.dut.u_part0.u_epoch0.u_macro made 2339 reads with its 2560 writes, not the 2560 of March C-

12 errors in all, and the mended models gave BENCH PASS with no error. The bist run with its sign-off plusargs
also passed on the mended models.

Other runs
----------

All fourteen runs of the bench passed on the RTL with the mended models, two at a time, in 35 s of wall time
(workload 10.9 s, restart 17.7 s, prn32 19.0 s, every other run under 2 s; bist_abort 0.6 s and bist_reset 0.4 s):
workload, strobe, reset_core, reset_adc, reset_ring, power, untracked, backpressure, bist, ring, restart, prn32,
bist_abort and bist_reset, each with BENCH PASS and exit 0.

Not run
-------

* The separate runs bist_abort and bist_reset of the table above were dropped once their steps had moved into
  the restart run (section Cut tests in the restart run). The restart run with the cut tests was run on the RTL
  here; sign-off's own bench and gate-level checks run it on the netlists.
* The partition's return to IDLE within 4 cycles of an abort was seen only as STATUS 0 at the first read after the
  abort's answer, a few hundred cycles later, since no access through the ring comes sooner.
* Each run cuts the test at one point. Cuts near 4,864 and 5,119 cycles, a power-down during a memory test and a
  partition with 16 taps (the bench builds the RTL's default of 8) were not run.
* The models of a079843 were not run in the sign-off simulator, whose bench was built with the mended models.
* A memory test that ends its last element before word 0xFF by a fault of its own, with all 2,560 writes made,
  gives the same pins as an abort there and is no longer judged by the read count. The partition's BIST done and
  fail bits remain the bench's check of such a test.

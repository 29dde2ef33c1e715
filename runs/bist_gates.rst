Memory BIST on the netlist
==========================

The BIST check runs the memory test of all six SRAMs of each of the four partitions on the block's netlist, only
through the block's ports. The testbench (``scripts/bist_gates/bist_tb.sv``) releases the three resets, lets
pwr_good follow pwr_down_req after 300 ns and waits on the ring until PWR_STATUS reads ON. It then runs seven
rounds. In each round it writes CTRL of every partition with the BIST start bit and a fault injection value, and
reads STATUS back, which must show state 7 (BIST). It then polls STATUS of each partition until IDLE. Partition p
gets fault (round + p) mod 7, so every partition runs once with each value from 0 (none) to 6 (SRAM 5), and every
round has four different values.

.. list-table::
   :header-rows: 1

   * - Fault injection
     - STATUS expected after the test
   * - 0
     - IDLE, BIST done (bit 7), fail bits 13:8 all 0, map valid 0
   * - k = 1 to 6
     - IDLE, BIST done, fail bit 7 + k alone (SRAM k - 1), map valid 0

Every other outcome is a miss: a wrong STATUS, a partition that is not in BIST after its start or not back in
IDLE within 200 us, a ring access without an answer or with a wrong answer, an unexpected ring frame, a report
word, an unknown value on trk_ready, rpt_valid, rpt_data or pwr_down_req, and a partition scan_out that is not
0 with test_mode low. The top's scan_out[3:0] are left out, because they come from the last flop of each top
chain and carry its functional value, which can be unknown after reset in a netlist with scan.

The driver ``scripts/bist_gates/run`` defaults to the synthesized netlists of both levels and takes others with
``--top`` and ``--partition`` (a Verilog netlist or a database). Each netlist is read into a library of its own,
with the kit's cell and SRAM models in place, FUNCTIONAL defined and specify blocks off. The SRAMs are the kit's
behavioural models. The driver fails unless the simulation exits 0 and prints its pass line. The simulator
command is taken from SIMULATOR, else from the tools include. The first runs gave it in the environment with
three threads, before the tools include had one. A run simulates 297 us in about 7 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlists
     - Rounds
     - Result
   * - synthesized, top and partition
     - 7 (28 tests)
     - pass
   * - written from the placed databases (scan flops, repair buffers)
     - 7 (28 tests)
     - pass
   * - synthesized, after the partition's constant low-byte flops of res_freq were removed
     - 7 (28 tests)
     - pass
   * - routed partition (final) with the placed top
     - 7 (28 tests)
     - pass
   * - final netlists of both levels
     - 7 (28 tests)
     - pass

The run on the final netlists takes the simulator command from the tools include::

   $ scripts/bist_gates/run --top build/jamuna_vsm/final.odb --partition build/vsm_partition/final.odb \
       --work build/checks/bist_gates/final_both
   BIST PASS 7 rounds on 4 partitions, 296700 ns

::

   $ SIMULATOR="<simulator> --threads 3" scripts/bist_gates/run
   BIST partition 0 fault 0: pass, fail bits 000000
   BIST partition 1 fault 1: fail as planted, fail bits 000001
   BIST partition 2 fault 2: fail as planted, fail bits 000010
   BIST partition 3 fault 3: fail as planted, fail bits 000100
   ...
   BIST partition 3 fault 2: fail as planted, fail bits 000010
   BIST PASS 7 rounds on 4 partitions, 296700 ns

   $ scripts/bist_gates/run --top build/jamuna_vsm/place/jamuna_vsm.odb \
       --partition build/vsm_partition/place/vsm_partition.odb --work build/checks/bist_gates/placed
   BIST PASS 7 rounds on 4 partitions, 296700 ns

The first version of the testbench checked every bit of scan_out for unknown values. On the placed netlists it
then failed for 215 core cycles after reset on scan_out[3:0], which the chain's last flops drive there. The check
now holds only the partition bits to 0.

Failure on bad input
--------------------

A copy of the synthesized partition netlist ties bit 47 of A_BIST_DIN to 0 in the wrapper sram_256x48, so both
map SRAMs hold that bit at 0 under test. Every one of the 28 tests then misses, the rounds with a planted fault
in a map SRAM too, because the other map SRAM fails as well::

   $ scripts/bist_gates/run --partition build/checks/bist_gates/broken/vsm_partition.v \
       --work build/checks/bist_gates/broken_run
   BIST MISS 38000.0 ns: partition 0, fault 0: STATUS 00003080, expected done and fail bits 0000001
   BIST MISS 40400.0 ns: partition 1, fault 1: STATUS 00003180, expected done and fail bits 0000011
   BIST FAIL 28 misses
   BIST FAIL: exit 1, see build/checks/bist_gates/broken_run/bist.log

A missing simulator command or netlist also stops the driver with exit 1::

   BIST FAIL: no simulator command (SIMULATOR, or SIMULATOR in tools/tools.mk)
   NETLIST FAIL: build/vsm_partition/final.v is missing

Final layouts of runs 31 and 33, and of runs 34 and 35
-----------------------------------------------------

The same command on the final databases of layout runs 31 (partition) and 33 (top), rebuilt from commit c388927
on a new machine (their ECO stages gave the same slack as the original runs)::

   $ scripts/bist_gates/run --top build/jamuna_vsm/final.odb --partition build/vsm_partition/final.odb \
       --work build/checks/bist_gates/final_both
   BIST PASS 7 rounds on 4 partitions, 296700 ns

Every partition passed with no fault planted and failed as planted with each of the six faults.

On layout runs 34 (partition, one row cut for the well spacing beside u_map0) and 35 (top on its views), the same command gave the same result, 24 planted faults failing as planted::

   BIST PASS 7 rounds on 4 partitions, 296700 ns

Not checked
-----------

The SRAM models have no timing, and the simulation has no delays, so the test's timing at the macros' pins is
left to static timing. BIST through a power cycle and BIST during a map are not run here.

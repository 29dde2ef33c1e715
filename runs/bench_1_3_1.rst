Bench change of release 1.3.1 (layout runs 64 and 65)
=====================================================

Release 1.3 left the partition's sign-off open on its mutant check, 25 of 30 caught against 26. The new survivor,
mutant 9 (power_rmw's idle ``men <= 2'd0`` with bit 0 inverted), keeps u_map0 enabled in every cycle with neither a
read nor a write. It changes no output at the block's pins, but it opens u_map0's read-data gate in every cycle,
which is the power loss that release 1.3 removed. Release 1.3.1 adds a check for it to the testbench and changes
neither the RTL nor the constraints nor the flow. The specification now states the rule for every SRAM (Memories):
a memory enable comes only with a read or a write enable of the same port.

Both whole runs below were made with ``make -k -j3 signoff RECORD=1 SIGNOFF_CORES=8`` from a clean build folder.
Each rebuilt layout runs 64 and 65 from synthesis, and the record check's figures in runs/signoff.csv came out
unchanged to the last digit. The final DEFs have these sha256 sums, for later rebuilds to compare against:

.. list-table::
   :header-rows: 1

   * - Level
     - final.def (sha256)
   * - vsm_partition, run 64
     - f36c1c93398edc5693b61fb4b989017feebfbbe6b2324160090088d0139ef41b
   * - jamuna_vsm, run 65
     - bfc01ab50d9697d13633c5dbb977b83879585730870097a39bcd849d4549fea2

The check
---------

Each SRAM model of the bench checks, at every edge of the port that A_BIST_EN selects, that a memory enable comes
with a read or a write enable, and stops the run with ``$error`` otherwise. The models see only the macros' pins,
so the bench arms the check through a package (tb/README.rst, Memory enable check). On a copy of the RTL with
mutant 9 the workload run stopped at the first clocked idle cycle of partition 0::

   %Error: RM_IHPSG13_1P_256x48_c2_bm_bist.sv:69: Assertion failed in jamuna_vsm_tb.dut.u_part0.u_map0.u_macro:
   memory enable with neither a read nor a write enable at 6075.9 ns

First whole run: the top's gate-level simulation fails
-------------------------------------------------------

The check was first armed when rst_core_n rose. The partition's sign-off passed, with mutant 9 caught in the
reset_ring run at 2,011.1 ns (its repeat command stopped at the same line). The top's sign-off failed its gatesim
check, 0 of 24 items, all from the third random start and none from the others::

   FAIL  gatesim      0 of 24 items passed, 1097 s
   fail synth/test=workload: fails from seed3: %Error: RM_IHPSG13_1P_256x48_c2_bm_bist.sv:69: Assertion failed in
   jamuna_vsm_tb.dut.u_u_part2.u_map1.u_macro: memory enable with neither a read nor a write enable at 1965.9 ns
   SIGNOFF FAIL jamuna_vsm (not signed off): 29 passed; failed: gatesim

At 1,965.9 ns the partitions are in their first power-up. pwr_ctrl starts a partition's clock four cycles before it
releases the partition's reset, and the units behind the partition's gates, power_rmw among them, reset only on
clock edges in reset, since a two-state simulation that starts with the reset low sees no reset edge (specification,
Clock gating). From that random start power_rmw's men held 1 on the first edges of the SRAMs' clock. That is a start
value before reset has acted, not a fault of the design. The check is now armed once a read of PWR_STATUS first
gives ON, when every partition reset has ended. The partition's and the top's bench and gatesim then passed alone
(24 of 24 items each), and the copy with mutant 9 still fails, in the workload run (above). The reset_ring run of that
copy now passes, so sign-off's mutant check must find mutant 9 in another run.

Second whole run
----------------

With the check armed at the first ON, the second whole run (commit c98c176 with the documents of this release
uncommitted) ended with exit 0. Both levels signed off, and every own check passed::

   PASS  mutants      2 of 2 items passed, 1656 s
   SIGNOFF PASS vsm_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  gatesim      24 of 24 items passed, 1326 s
   PASS  mutants      2 of 2 items passed, 1617 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS jamuna_vsm: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's mutant items read ``86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)`` and
``85 % (at least 70), 17 of 20 caught (1 others proved equivalent)``. Its survivors are mutants 2, 11, 14 and 30 of
the main draw and 100, 109 and 110 of the control draw, each listed with its reason in the bench document. The
top's items read 29 of 30 and 18 of 20, with the same three survivors as in release 1.3. The own checks gave, among
others::

   CALC GATE PASS: u_calc_gate closed at all 10 map starts of the bench's 12 runs
   POWER PASS: idle standard-cell power 8.269 mW is 5.5% of full load 150.372 mW (limit 15%)
   IR COMBINED PASS: VDD 0.168% (top), VDD_MON 0.513% (u_part3), VSS 0.620% (u_part0) against 1.6% at sweep power
   WORST func slow setup 0.066 u_scu/slot_channel[0]$_DFFE_PP_/Q u_scu/pick_epoch$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (release run of e9e8a6c)
     - 1.3.1 (second whole run)
   * - partition mutants, main and control draws
     - 25 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - top mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - verdicts, partition and top
     - FAIL (mutants), FAIL (levels)
     - PASS, PASS (record runs, not yet the release bars)
   * - sign-off setup and hold, partition and top
     - 0.249 / 0.098 ns and 0.107 / 0.100 ns
     - the same
   * - power, partition and block
     - 40.710 and 187.71 mW
     - the same
   * - lines and branches, partition and block
     - 100% / 99.69% and 98.77% / 98.11%
     - the same

The bench runs took 42 to 43 s in the bench checks, beside other work.

The same checks were then run alone, on an idle machine of 15 cores, at commit 4eef739: ``signoff run
signoff/<level>.toml --only bench -j 8``, each with its own output folder, partition then top, twice. The sign-off
command's figure rtl_simulation_s, the sum of the simulator's wall times over the twelve runs, was:

.. list-table::
   :header-rows: 1

   * - level
     - first pair
     - second pair
   * - partition
     - 53 s (check 208 s)
     - 41 s (check 193 s)
   * - top
     - 42 s (check 204 s)
     - 45 s (check 199 s)

So the bench's time does not come from other work on the machine: alone it is 41 to 53 s, above the 40 s after
which the command notes that gatesim and mutants run slowly (a note, not a miss). Three runs make most of it; in the
second partition check the simulator reported prn32 16.0 s, restart 10.9 s and workload 10.3 s of wall time, and
each of the other nine runs under 1 s. The workload run holds the sweep, whose stimulus gives the power and
throughput figures of runs/signoff.csv, and prn32 and restart run 6 ms and 4 ms of simulated time for the cases they
cover; none was shortened.

Assertion of the branch-coverage claim
--------------------------------------

The partition's branch coverage stays at 99.69%, because the else of power_calc's ``else if (~map_start)`` is taken
only on an edge of the unit's clock at a map start, and u_calc_gate is then closed. ``make check-calc-gate``
(tests/assertions/calc_gate) binds an assertion into every partition and runs the bench's twelve runs in the
simulator: at each edge of the partition's clock with a map start and the partition not idle, calc_enable and
test_mode must be low. It passed with 10 map starts (4 in workload, 2 in restart, 4 in prn32; the other runs start
no map) in 45 s. On a copy of the RTL whose calc_enable also takes replay_start it failed in the workload, restart
and prn32 runs::

   CALC GATE FAIL jamuna_vsm_tb.dut.u_part2.u_calc_gate_check: map start at 1059890.3 ns with calc_enable 1 and
   test_mode 0

The assertion covers the bench's stimulus only and is no proof. With test_mode high the gate is forced open and the
branch could be taken, which no run does. The pending rows say so.

Not run
-------

No proof of the calc gate claim was attempted. The top's two gating survivors (the test enable of u_part3's
u_epoch2 data gate and part_ctrl's searching flag held high) change no memory enable, so the new check does not see
them, and no other test was found that can (tb/README.rst, Surviving mutants).

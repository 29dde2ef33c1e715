Release 1.4.1
=============

The release commit is 3a1002c. It was cloned into a new folder beside the project, with an empty build folder, and
built and signed off there in one command, with a bare environment (PATH, PDK_ROOT, PYTHON_EXE, FLOW_HOME,
TMPDIR=/tmp and an empty HOME)::

   make -k -j3 signoff RELEASE=1 SIGNOFF_CORES=8

The command ran to the end in 46 minutes (2,787 s) and exited 0, with a clean tree. It rebuilt both levels from
synthesis to GDS, and the final DEFs have the sha256 sums of layout runs 69 and 71 in the project's checkout
(partition d5615056..., top 3b12b06a...).

Verdicts
--------

::

   PASS  mutants      2 of 2 items passed, 1342 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vsm_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 1219 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS jamuna_vsm: 30 passed; not applicable: lock, frozen, rebuilt, faults

The record check compared every recorded figure of both levels with runs/signoff.csv and passed, so the README's
figures came out the same: partition setup +0.264 ns and hold +0.101 ns at 41.854 mW, top setup +0.450 ns and hold
+0.107 ns, the block at 192.774 mW.

Own checks
----------

Every own check that ``make signoff`` runs passed in the same run::

   RESET CROSSINGS PASS: 8 cases, 6840 core and 883 ring cycles with no unknown output, 0 flip-flops made unknown
   SCAN PASS: 4 partition chains alone and 23 chains of the block shift with their traced lengths, pwr_down_req low throughout
   BIST PASS 7 rounds on 4 partitions, 300950 ns
   FLAT PASS: both levels read flat, 3 modes at 2 corners timed with propagated clocks
   POWER PASS: idle standard-cell power 8.595 mW is 5.5% of full load 155.173 mW (limit 15%)
   CLOCK TREE PASS: jamuna_vsm, clk_adc clk_core clk_ring at 2 corners, register skew at most 0.25 ns
   UPF CHECK PASS: 5 domains, 284 clamped outputs
   WELLS PASS: no well marker in .../build/vsm_partition/final.gds
   REPORT BUFFER PASS: the entry 2 mutant changes no output of the port, and the entry 0 one is caught
   RES PIPE FREQUENCY PASS: every partition's frequency field meets the rule, and the mutant is refuted
   floorplan: 0 unlisted misses
   IR COMBINED PASS: VDD 0.172% (top), VDD_MON 0.504% (u_part3), VSS 0.611% (u_part0) against 1.6% at sweep power, worse of both solvers
   HANDOFF PASS: 34 files, 423.9 MB, commit 3a1002c5a681 (clean), manifest build/handoff/MANIFEST.tsv

The four-state power sequence passed all seven cases on the RTL and on the final netlists (14 FOURSTATE PASS
lines), and both levels' synthesized and final netlists were proved equal to the RTL.

Not run
-------

The lock check is not applicable in a clone without the locked files beside it; it passed 2 of 2 in the checkout.
The pending list's two rows (global-route overflow at both levels, sweep power) are no sign-off check, so the
release bars let them stand.

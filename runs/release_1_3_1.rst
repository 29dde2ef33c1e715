Release 1.3.1
=============

The release commit is b3c1e9c. It was cloned into a new folder beside the project, with an empty build folder, and
built and signed off there in one command, with a bare environment (PATH, PDK_ROOT, PYTHON_EXE, TMPDIR=/tmp and an
empty HOME)::

   make -k -j3 signoff RELEASE=1 SIGNOFF_CORES=8

The command ran to the end in 56 minutes (3,335 s) and exited 0, with a clean tree. It rebuilt both levels from
synthesis to GDS, and the final DEFs have the sha256 sums of layout runs 64 and 65 that the run record of the bench
change lists (partition f36c1c93..., top bfc01ab5...). This is also the first whole run of the Makefile that keeps
the top's exit status, and the drop maps and the hand-off followed the top's sign-off as intended.

Verdicts
--------

::

   signoff run signoff/vsm_partition.toml -j 8 --release
   PASS  drc          3 of 3 items passed, 454 s
   PASS  mutants      2 of 2 items passed, 1498 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vsm_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   signoff run signoff/jamuna_vsm.toml -j 8 --release
   PASS  drc          3 of 3 items passed, 816 s
   PASS  mutants      2 of 2 items passed, 1549 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS jamuna_vsm: 30 passed; not applicable: lock, frozen, rebuilt, faults

The partition's mutant items read 26 of 30 and 17 of 20, the top's 29 of 30 and 18 of 20, with the survivors of
the record runs. The record check compared every recorded figure of both levels with runs/signoff.csv and passed
(21 and 22 items), so every figure of the README's targets table came out the same.

The lock check was not applicable in the clone, because the locked limits are compared from a folder beside the
project's checkout, which the clone's folder does not have. Both whole runs with ``--record`` in the project's own
checkout passed it (``PASS  lock  2 of 2 items``). The release runs left the kit's extra DRC rules out, as in
earlier releases, and the ``--record`` runs ran them and passed.

Own checks
----------

make ran and passed scan shift, memory BIST, the four-state power sequence, UPF, wells, the report-buffer proof, the
calc gate assertion, flat timing, idle power, the clock tree check, the floorplan check, equivalence of the
synthesized and final netlists of both levels with the RTL, the drop maps and the combined IR analysis, and the
hand-off::

   CALC GATE PASS: u_calc_gate closed at all 10 map starts of the bench's 12 runs
   POWER PASS: idle standard-cell power 8.269 mW is 5.5% of full load 150.372 mW (limit 15%)
   IR COMBINED PASS: VDD 0.168% (top), VDD_MON 0.513% (u_part3), VSS 0.620% (u_part0) against 1.6% at sweep power
   HANDOFF PASS: 34 files, 438.6 MB, commit b3c1e9c8d7ec (clean), manifest build/handoff/MANIFEST.tsv

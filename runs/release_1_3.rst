Release 1.3
===========

The release commit is e9e8a6c. It was cloned into a new folder beside the project, with an empty build folder, and
built and signed off there in one command, with a bare environment (PATH, PDK_ROOT, PYTHON_EXE, TMPDIR=/tmp and an
empty HOME)::

   make -k -j3 signoff RELEASE=1 SIGNOFF_CORES=8

The command ran to the end in 51 minutes (3,081 s) and exited 2, with a clean tree. It rebuilt both levels from
synthesis to GDS, and the final DEFs of both levels are byte for byte those of layout runs 64 and 65. Under the
release bars the partition's sign-off fails on its mutant check, the one item of signoff/pending that is a
sign-off check, and the top's fails on its levels check, which reads the partition's verdict. Every other check of
both levels passed, and every own check that make ran passed. Release 1.3 is therefore not signed off.

Verdicts
--------

::

   signoff run signoff/vsm_partition.toml -j 8 --release
   PASS  drc          3 of 3 items passed, 673 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  power        3 of 3 items passed, 1041 s
   FAIL  mutants      1 of 2 items passed, 1546 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL vsm_partition (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/jamuna_vsm.toml -j 8 --release
   PASS  drc          3 of 3 items passed, 577 s
   PASS  mutants      2 of 2 items passed, 1416 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL jamuna_vsm (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

The partition's mutant item reads ``83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set
aside)``, the same draw and survivors as in the ``--record`` runs, and the top's levels item
``build/signoff/vsm_partition/report.json says FAIL``. The record check compared every recorded figure of both
levels with runs/signoff.csv and passed (21 and 22 items).

The release runs left the kit's extra DRC rules out. The ``--record`` runs of layout runs 64 and 65 ran them and
passed (run record: Clock gating of release 1.3).

Own checks and figures
----------------------

make ran and passed scan shift, memory BIST, the four-state power sequence, UPF, wells, the report-buffer proof,
flat timing, idle power, the clock tree check, the floorplan check and equivalence of the synthesized and final
netlists of both levels with the RTL. It did not run the drop maps, the IR analysis of both levels as one grid or
the hand-off, because in the release commit's Makefile they followed the top's sign-off, which had failed. Those
were run by hand in the same clone and environment after make ended::

   scripts/ir_maps/run build/signoff/vsm_partition build/signoff/jamuna_vsm doc
   make ir-combined
   make handoff

and passed (``IR COMBINED PASS: VDD 0.168% (top), VDD_MON 0.513% (u_part3), VSS 0.620% (u_part0) against 1.6% at
sweep power``, ``HANDOFF PASS: 34 files, 438.6 MB, commit e9e8a6cf21ba (clean)``), with the drop maps equal to the
committed ones. The Makefile now keeps the top's exit status as it does the partition's, so that a release run
that fails a sign-off still writes them.

Every figure of the README's targets table for release 1.3 came out the same: partition 40.710 mW, setup 0.249 ns
and hold 0.098 ns; block 187.71 mW, top setup 0.107 ns and hold 0.100 ns; flat setup 0.066 and hold 0.100 ns;
idle 5.5% (8.269 mW); IR as one grid VDD 0.168%, VDD_MON 0.513% and VSS 0.620%; partition IR 0.160%, top 0.219%;
lines 100% and 98.77%, branches 99.69% and 98.11%; mutants 25 of 30 and 17 of 20 (partition), 29 of 30 and 18 of 20
(top); 1,024.2 cycles a map pass; clock skew 0.226 ns (partition) and 0.163 ns (top) at the slow corner; 20 scan
chains, the longest 2,305 flops.

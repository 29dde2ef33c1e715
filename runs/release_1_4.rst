Release 1.4
===========

The release commit is 19d08bc. It was cloned into a new folder beside the project, with an empty build folder, and
built and signed off there in one command, with a bare environment (PATH, PDK_ROOT, PYTHON_EXE, FLOW_HOME,
TMPDIR=/tmp and an empty HOME)::

   make -k -j3 signoff RELEASE=1 SIGNOFF_CORES=8

The command ran to the end in 56 minutes (3,385 s) and exited 0, with a clean tree. It rebuilt both levels from
synthesis to GDS, and the final DEFs have the sha256 sums of layout runs 69 and 70 in the project's checkout
(partition d5615056..., top 299a1086...).

Verdicts
--------

::

   PASS  mutants      2 of 2 items passed, 1663 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vsm_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 1443 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS jamuna_vsm: 30 passed; not applicable: lock, frozen, rebuilt, faults

The partition's mutant items read 26 of 30 and 18 of 20, the top's 28 of 30 and 19 of 20. The record check compared
every recorded figure of both levels with runs/signoff.csv and passed, so the README's figures came out the same:
partition setup +0.264 ns and hold +0.101 ns at 41.854 mW, top setup +0.224 ns and hold +0.103 ns, the block at
192.986 mW.

The lock check was not applicable in the clone, because the locked limits are compared from a folder beside the
project's checkout, which the clone's folder does not have; the whole run with ``--record`` in the checkout passed
it (``PASS  lock  2 of 2 items``). The release run left the kit's extra DRC rules out, as in earlier releases.

Own checks
----------

make ran and passed scan shift, memory BIST, the four-state power sequence (seven cases), UPF, wells, the
report-buffer and res_pipe proofs, flat timing, idle power, the clock tree check, the floorplan check, equivalence
of the synthesized and final netlists of both levels with the RTL, the drop maps and the combined IR analysis, and
the hand-off::

   RES PIPE FREQUENCY PASS: every partition's frequency field meets the rule, and the mutant is refuted
   FOURSTATE PASS: loss in ABORT, 2541 core and 328 ring cycles with no unknown output, 3 status reads as specified
   SCAN PASS: 4 partition chains alone and 23 chains of the block shift with their traced lengths, pwr_down_req low throughout
   FLAT PASS: both levels read flat, 3 modes at 2 corners timed with propagated clocks
   IR COMBINED PASS: VDD 0.188% (top), VDD_MON 0.504% (u_part3), VSS 0.619% (u_part0) against 1.6% at sweep power, worse of both solvers
   HANDOFF PASS: 34 files, 423.3 MB, commit 19d08bc26193 (clean), manifest build/handoff/MANIFEST.tsv

Not met
-------

The three rows of signoff/pending stand, none a sign-off check: global-route overflow of 128 gcell edges in the
partition and 15 in the top (detailed routing clean), sweep power 2.8% above release 1.3.1 at both levels against
1%, and flat hold of +0.058 ns in shift mode on scan_out[20].

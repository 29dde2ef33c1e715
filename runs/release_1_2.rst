Release 1.2
===========

The release commit is e147c52. It was cloned into a new folder beside the project, with an empty build folder, and
built and signed off there in one command, with a bare environment (PATH, PDK_ROOT, PYTHON_EXE, an empty HOME)::

   make -k -j3 signoff RELEASE=1 SIGNOFF_CORES=6

The command ran to the end in 66 minutes (3,946 s) and exited 0 with a clean tree. It rebuilt both levels of
release 1.1 from synthesis to GDS (layout runs 53 and 54 again), signed them off with the release bars, ran the
metal change of release 1.2 on the rebuilt top (layout run 55 again), signed the changed top off with the release
bars, and ran every own check of the project on both tops, the layer check of the change, the drop maps,
equivalence of the synthesized and final netlists with the RTL and with the patched RTL, and the hand-off views of
both releases. Release 1.1 remains commit 2ae4668.

Verdicts
--------

::

   signoff run signoff/vsm_partition.toml -j 6 --release
   SIGNOFF PASS vsm_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/jamuna_vsm.toml -j 6 --release
   SIGNOFF PASS jamuna_vsm: 31 passed; not applicable: frozen, rebuilt, faults

   signoff run signoff/jamuna_vsm_eco.toml -j 6 --release
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 111 s
   PASS  lvs          10 of 10 items passed, 470 s
   PASS  drc          3 of 3 items passed, 534 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 1232 s
   PASS  mutants      2 of 2 items passed, 1446 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS jamuna_vsm_eco: 32 passed; not applicable: rebuilt, faults

The release runs left the kit's extra DRC rules out. The ``--record`` run of the changed top (run record of the
metal change) ran them and passed.

Own checks and figures
----------------------

Every own check passed: scan shift, memory BIST, four-state power sequence, UPF, flat timing, idle power and the
IR analysis as one grid on both tops, the layer check of the change (``LAYERS PASS: 9 of 41 layers changed, none
of the frozen 4``), and both hand-offs (``HANDOFF PASS: 34 files, 419.6 MB, commit e147c52b834f (clean)``, in
build/handoff and build/handoff_1.2).

Every figure of the README's targets table for release 1.2 came out the same: top setup 0.219 ns and hold
0.109 ns, 258.451 mW, flat setup 0.173 and hold 0.087 ns, idle 9.6% (18.899 mW), IR as one grid VDD 0.241%,
VDD_MON 0.755% and VSS 0.718%, 26 nets rerouted with no cell added, removed or moved, lines 98.7% and branches
98.2%, mutants 30 of 30 and 19 of 20. The patched bench took 27.8 s in sign-off's bench check.

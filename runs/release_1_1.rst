Release 1.1
===========

The release commit is 2ae4668. It was cloned into a new folder beside the project, with an empty build folder, and
built and signed off there in one command, with a bare environment (PATH, PDK_ROOT, PYTHON_EXE, an empty HOME)::

   make -k -j3 signoff RELEASE=1 SIGNOFF_CORES=6

The command ran to the end in 55 minutes and exited 0. It rebuilt both levels from synthesis to GDS (layout runs
53 and 54 again, with the same figures), ran the sign-off command (signoff 1.6d) with its release bars at both
levels, the partition first, every own check of the project, the drop maps, equivalence of both levels'
synthesized and final netlists with the RTL, and the hand-off views. Release 1.0 remains commit 7fea51c.

Verdicts
--------

``signoff run signoff/vsm_partition.toml -j 6 --release``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          11 of 11 items passed, 383 s
   PASS  drc          3 of 3 items passed, 742 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1494 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vsm_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/jamuna_vsm.toml -j 6 --release``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          10 of 10 items passed, 687 s
   PASS  drc          3 of 3 items passed, 770 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1569 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS jamuna_vsm: 31 passed; not applicable: frozen, rebuilt, faults

The release runs left the kit's extra DRC rules out, among them the TopMetal2 slit rule that the landing sites
first failed. The whole runs with ``--record`` on the same layouts ran them and passed, with the decap cells and the
pillar-pad markers in place (record of the sign-off on layout runs 53 and 54).

Own checks in the same command::

   SCAN PASS: 4 partition chains alone and 20 chains of the block shift with their traced lengths, pwr_down_req
     low throughout
   BIST PASS 7 rounds on 4 partitions, 296700 ns
   FLAT PASS: both levels read flat, 3 modes at 2 corners timed with propagated clocks
   POWER PASS: idle standard-cell power 18.894 mW is 9.6% of full load 196.437 mW (limit 15%)
   FOURSTATE PASS (six cases on the final netlists and six on the RTL)
   UPF CHECK PASS: 5 domains, 284 clamped outputs
   WELLS PASS: no well marker in .../vsm_partition/final.gds
   REPORT BUFFER PASS: the entry 2 mutant changes no output of the port, and the entry 0 one is caught
   IR COMBINED PASS: VDD 0.241% (top), VDD_MON 0.755% (u_part3), VSS 0.718% (u_part0) against 1.6% at sweep
     power, worse of both solvers
   floorplan: 0 unlisted misses
   equivalence of the synthesized and final netlists of both levels with the RTL: EQUIVALENT (four proofs)
   HANDOFF PASS: 34 files, 419.6 MB, commit 2ae46680a00a (clean), manifest build/handoff/MANIFEST.tsv

Figures against the README
--------------------------

Every figure of the README's targets table came out the same in the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - README (runs 53 and 54)
     - Release run
   * - partition setup and hold slack (ns)
     - 0.277, 0.097
     - 0.277, 0.097
   * - top setup and hold slack (ns)
     - 0.220, 0.109
     - 0.220, 0.109
   * - flat setup and hold slack (ns)
     - 0.173, 0.087
     - 0.173, 0.087
   * - partition and block power (mW)
     - 54.697, 258.451
     - 54.697, 258.451
   * - IR drop, partition VDD and VSS (%)
     - 0.132, 0.074
     - 0.132, 0.074
   * - IR drop, top VDD, VDD_MON and VSS (%)
     - 0.212, 0.174, 0.283
     - 0.212, 0.174, 0.283
   * - IR drop as one grid, VDD, VDD_MON and VSS (%)
     - 0.241, 0.755, 0.718
     - 0.241, 0.755, 0.718
   * - idle power
     - 9.6%
     - 9.6%
   * - coverage of the top, lines and branches (%)
     - 98.7, 98.2
     - 98.7, 98.2
   * - mutants, partition and top
     - 26 of 30, 17 of 20; 30 of 30, 19 of 20
     - 26 of 30, 17 of 20; 30 of 30, 19 of 20
   * - map time a pass (cycles)
     - 1,024.2
     - 1,024.2

The bench's simulator time (rtl_simulation_s) was 32.1 s in the partition's release run and 34.1 s in the top's,
under the 40 s budget. The GDS files differ from those of the build that the sign-off records come from only in
the time that each holds, which the stream writes, and every figure that the record check compares equals the
recorded one.

Still listed
------------

The pending list holds four rows, none a sign-off check: the corridor segment beside u_epoch1 (62% of its tracks
against 60%), the partition's utilization at placement (60.96% against 61% to 63%, spare cells left out), and the
global-route overflow of both levels (1,203 and 9 gcell edges, with detailed routing clean). The kit's density
rules were not checked, and the integration notes list what else is left to the chip.

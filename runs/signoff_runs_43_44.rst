Sign-off on layout runs 43 and 44
=================================

Layout run 43 is the partition of the congestion work (record of the corridor and global-route congestion), with
each synchronizer's stages kept together in its scan chain, and run 44 the top on its views. The sign-off command
was version 1.6d, each level in a whole run with ``--record``, the partition first, with the locked limits that
now hold each level's die-area goal. Both give SIGNOFF PASS. The same layouts were signed off once before as runs
41 and 42 (SIGNOFF PASS at both levels: setup 0.133 and 0.263 ns, hold 0.139 and 0.087 ns), which run 43 replaced
because the equivalence check of run 41's partition netlist with the RTL stopped on its control rule.

Partition, run 43
-----------------

``signoff run signoff/vsm_partition.toml -j 6 --record``::

   PASS  lvs          11 of 11 items passed, 344 s
   PASS  power        3 of 3 items passed, 748 s
   PASS  gatesim      24 of 24 items passed, 941 s
   PASS  ir           2 of 2 items passed, 1008 s
   PASS  drc          3 of 3 items passed, 1200 s
   PASS  mutants      2 of 2 items passed, 1370 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS vsm_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures: setup slack 0.348 ns (u_replay/bin_freq[3]$_DFFE_PP_/Q to u_replay/freq7[31]$_DFFE_PP_/D), hold slack
0.127 ns (u_read_a/word[25]$_DFF_P_/Q to u_read_a/word[26]$_DFF_P_/SCD), 53.474 mW, IR drop VDD 0.149% and VSS
0.067% against 0.6%, lines and branches 100%, mutants 26 of 30 (all) and 17 of 20 (control), the same survivors as
before (bench document, Surviving mutants), die area 1,310,316 um2 against the goal of 1,310,400.

Top, run 44
-----------

``signoff/jamuna_vsm.toml`` gives each partition the power of the partition's run above
(``power.macro_mw.vsm_partition = 53.474``). ``signoff run signoff/jamuna_vsm.toml -j 8 --record``, with run 43's
report under build/signoff::

   PASS  power        5 of 5 items passed, 500 s
   PASS  lvs          10 of 10 items passed, 554 s
   PASS  ir           3 of 3 items passed, 576 s
   PASS  gatesim      24 of 24 items passed, 598 s
   PASS  mutants      2 of 2 items passed, 1104 s
   PASS  drc          3 of 3 items passed, 2157 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS jamuna_vsm: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures: setup slack 0.436 ns (u_res_pipe/channel_match[6]$_DFF_P_/Q to u_res_pipe/match_frequency[16]$_DFF_P_/D),
hold slack 0.058 ns (trk_data[8] to u_trk_intake/update[8]$_DFF_P_/D), 252.107 mW for the block (the partitions at
their signed-off power), IR drop VDD 0.207%, VDD_MON 0.204%, VSS 0.354% against 1.0%, 115,216 cells over both
levels, lines 98.7% and branches 98.2%, mutants 30 of 30 (all) and 19 of 20 (control); the survivor is shown to
change no port output (bench document, Surviving mutants), die area 6,179,159 um2 against the goal of 6,179,200.

Against runs 34 and 36
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, run 34
     - Partition, run 43
     - Top, run 36
     - Top, run 44
   * - setup slack (ns)
     - 0.145
     - 0.348
     - 0.454
     - 0.436
   * - hold slack (ns)
     - 0.125
     - 0.127
     - 0.113
     - 0.058
   * - power (mW)
     - 53.790
     - 53.474
     - 254.617
     - 252.107
   * - cell area (um2)
     - 492,336
     - 482,064
     - 510,349
     - 511,140

The partition gained setup slack (0.348 against 0.145 ns, where run 34's worst was a recovery path) and held its
hold slack. The top lost 18 ps of setup slack (0.436 against 0.454 ns) and 55 ps of hold slack (0.058 against
0.113 ns). Its worst hold path is the tracking input trk_data[8] to u_trk_intake/update[8] at the fast corner, a
port budget path: in run 44 that flop sits nearer its pin than before, and the flow's own timing, which reads the
budgets from its SDC without sign-off's reference to the mean clock arrival, gave the same path 0.113 ns at the
ECO stage. The figure is positive at every corner and mode, and no ECO was made for it before the release. The
top's port blocks now sit over their partitions, and its worst setup path moved to u_res_pipe.

Own checks on runs 43 and 44
----------------------------

Each ran on the final databases and netlists of runs 43 and 44 and passed::

   FLAT PASS: both levels read flat, 3 modes at 2 corners timed with propagated clocks
     (setup 0.261 ns, u_part2/u_replay/bin_freq[3] to u_part2/u_replay/freq7[31]; hold 0.027 ns, scan_in[0] to
     u_trk_intake/u_code_jump/g2[1]/SCD, at the fast corner)
   SCAN PASS: 4 partition chains alone and 20 chains of the block shift with their traced lengths
   BIST PASS 7 rounds on 4 partitions, 296700 ns
   POWER PASS: idle standard-cell power 18.939 mW is 9.9% of full load 191.496 mW (limit 15%)
   FOURSTATE PASS on the RTL and on the final netlists, all six cases
   WELLS PASS: no well marker in .../vsm_partition/final.gds
   IR COMBINED PASS: VDD 0.245% (top), VDD_MON 0.772% (u_part3), VSS 0.756% (u_part0) against 1.6% at sweep
     power, worse of both solvers
   REPORT BUFFER PASS: the entry 2 mutant changes no output of the port, and the entry 0 one is caught
   floorplan: 0 unlisted misses
   equivalence of the synthesized and the final netlists of both levels with the RTL: EQUIVALENT

The UPF check passed as well. Flat hold is 17 ps below the 0.044 ns of runs 34 and 35, on a top scan input that
functional timing still times at the fast corner. The drop maps in doc/ and the hand-off views come from these
runs.

Sign-off on layout runs 34 to 36
================================

Layout run 34 is the partition of run 31 with the row north of u_map0 cut for the well spacing (see the record of
the well rules on the partition's GDS), run 35 the top on its views, and run 36 the top again with its north supply
taps on the manufacturing grid. The sign-off command was version 1.6d, each run in full with ``--record``.

Partition, run 34
-----------------

``signoff run signoff/vsm_partition.toml -j 6 --record``::

   PASS  lvs          11 of 11 items passed, 660 s
   PASS  power        3 of 3 items passed, 912 s
   PASS  ir           2 of 2 items passed, 1023 s
   PASS  gatesim      24 of 24 items passed, 1308 s
   PASS  drc          3 of 3 items passed, 1425 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1772 s
   SIGNOFF PASS vsm_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Figures: setup slack 0.145 ns (a recovery path, u_rst_sync/held to the reset pin of
u_mbist/u_group_a/bist_addr[5]; the worst setup path proper has 0.268 ns), hold slack 0.125 ns, 53.790 mW, IR drop
VDD 0.092% and VSS 0.067% against 0.6%, lines and branches 100%, mutants 26 of 30 (all) and 17 of 20 (control).

Top, run 35
-----------

``signoff run signoff/jamuna_vsm.toml -j 8 --record`` on run 35, with the partition's run above under
build/signoff. It was the first whole run of the top's drc to end: 2,182 s, since the partition is now a signed-off
black box in it. It failed one rule::

   PASS  gatesim      24 of 24 items passed, 498 s
   PASS  lvs          10 of 10 items passed, 525 s
   PASS  power        5 of 5 items passed, 552 s
   PASS  ir           3 of 3 items passed, 599 s
   PASS  mutants      2 of 2 items passed, 1021 s
   FAIL  drc          3 of 4 items passed, 2182 s
           fail rule/topmetal2_pin_Offgrid: 16 of '3.1 topmetal2_pin_Offgrid: topmetal2_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (346.54, 1747.78) in jamuna_vsm, (346.54, 1751.78) in jamuna_vsm, (356.54, 1751.78) in jamuna_vsm and 13 more
           note: black boxes, not checked inside: vsm_partition (passed in .../signoff/vsm_partition/report.json)
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL jamuna_vsm (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

The 16 markers are the corners of four of the five VDD taps on the northmost TopMetal2 strap. The grid stage spaced
the taps by the die's width over five in database units, 703,088 nm, which put the first at x = 351.544 um, off the
kit's 5 nm grid; only the middle tap (1,757.720 um) was on it. The grid stage now rounds each tap's centre to the
technology's manufacturing grid and stops if the LEF gives none. Run 36 is run 35 with that change; its ECO stage
gave the same slack (setup 0.390 ns, hold 0.138 ns), and the first tap now starts at 351.545 um.

The rest of run 35: setup slack 0.454 ns, hold 0.113 ns, 254.6 mW for the block (the partitions at their signed-off
power), IR drop VDD 0.230%, VDD_MON 0.205%, VSS 0.372% against 1.0%, 115,624 cells over both levels, lines 98.7%
and branches 98.2%, mutants 30 of 30 (all) and 19 of 20 (control).

Top, run 36
-----------

The first sign-off run of run 36 was stopped after 63 minutes. Its lvs stopped on the partition::

   ERROR lvs          10 of 11 items passed, 571 s
           error inside/vsm_partition: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

and its drc, now reading the partition's cells too, had run an hour on four of the extra decks. Run 36 was laid out
in a new checkout with run 34's partition copied in, and make had streamed the partition's GDS again because the
checkout's flow/gds.py was newer than it. The new file differed from the signed-off one only in the time it was
written (sha256 a4aea3fd... against eeb4c64e...), and the command binds the partition's run to its GDS file. The
GDS rules now go by the content of their inputs, like the stages; the signed-off partition GDS was put back and
the top's GDS streamed again from it.

``signoff run signoff/jamuna_vsm.toml -j 8 --record`` on run 36, with the partition's run 34 under build/signoff::

   PASS  gatesim      24 of 24 items passed, 661 s
   PASS  ir           3 of 3 items passed, 697 s
   PASS  lvs          10 of 10 items passed, 750 s
           note: black boxes, not checked inside: vsm_partition (passed in .../signoff/vsm_partition/report.json)
   PASS  mutants      2 of 2 items passed, 1331 s
   PASS  drc          3 of 3 items passed, 2490 s
           note: black boxes, not checked inside: vsm_partition (passed in .../signoff/vsm_partition/report.json)
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS jamuna_vsm: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures (runs/signoff.csv): setup slack 0.454 ns (u_port0/busy_stage[4] to u_scu/pick_op[1]), hold slack 0.113
ns, 254.617 mW for the block with each partition at 53.790 mW, IR drop VDD 0.230%, VDD_MON 0.205% and VSS 0.372%
against 1.0%, 115,624 cells over both levels, 1,024.24 cycles a map pass, lines 98.7% and branches 98.2%, mutants
30 of 30 (all) and 19 of 20 (control). Both levels are signed off: the partition on run 34, the top on run 36.

Not judged by these runs: the kit's density rules (the command's note: density was not checked), and, as the
command states for a hardened block, flat timing across the levels, which the flat timing record covers on runs 34
and 35.

Sign-off on layout runs 31 and 33
=================================

Both levels were rebuilt from the checkout (commit 687ea36) on a new machine: the partition's ECO stage gave setup
0.276 ns and hold 0.133 ns, the top's 0.396 and 0.132 ns, the same as layout runs 31 and 33. The sign-off
command was version 1.6d.

Partition
---------

``signoff run signoff/vsm_partition.toml -j 4`` on the rebuilt run 31 (the figures in runs/signoff.csv come from an
earlier ``--record`` run on the same layout)::

   SIGNOFF OPEN vsm_partition (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, goals, faults

The 'tool:' row was tried again with version 1.6d (``--only drc,lvs``): the partition's lvs passes, and drc still
fails NW.b1 with 196 of 1,422 markers shown inside the SRAM footprints of the command's own GDS::

   OPEN  drc          3 of 4 items passed, 1517 s
           fail rule/NW.b1: 196 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'

Top
---

``signoff run signoff/jamuna_vsm.toml -j 8 --record`` on the rebuilt run 33. Every check but drc had ended when
this record was written; the lvs item inside/vsm_partition stays open on its 'tool:' row, since the partition's
drc is open::

   PASS  crossings    13 of 13 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        5 of 5 items passed
   OPEN  lvs          10 of 11 items passed
           error inside/vsm_partition: nothing shows that this macro is clean
   PASS  gatesim      24 of 24 items passed
   PASS  ir           3 of 3 items passed
   PASS  mutants      2 of 2 items passed

Open: the top's drc had run over 80 minutes without a verdict when the session's work was landed, and no run of
it has yet ended on this die. The run has written no verdict and no row in runs/signoff.csv.

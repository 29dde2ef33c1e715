Well rules on the partition's GDS
=================================

The sign-off command's DRC of the partition (run on the layout of run 26, ``signoff run signoff/vsm_partition.toml
-D layout=build/snap/vsm_partition``) failed one rule::

   FAIL  drc          3 of 4 items passed, 1099 s
           fail rule/NW.b1: 196 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
           at (394.02, 286.00) in vsm_partition, (101.44, 286.00) in vsm_partition, ... and 193 more

The first reading of the report took all 1,422 markers to lie inside the six SRAM footprints (see 'Where the
counted markers lie' below: 196 of them do not), in strips along their edges (for example x 784.92 to 786.58 um
from y 449.82 um, the lower edge of u_epoch2). The command runs the kit's deck on a GDS of its own making
(``drc/checked.gds``), which holds 52 cells and none of the SRAM cells. The kit's deck with the same well tables
and switches, run on the partition's own ``final.gds`` with the SRAM layouts in place, finds no marker, and neither
does it on the 256x64 SRAM alone. The wells that the rule sees as different nets are joined inside the SRAM, so the
markers come from the command's treatment of the SRAMs, and the item stayed open with a 'tool:' reason until the
count below showed where the counted markers lie.

A probe of both files in the strip x 770 to 787 um, y 450 to 523 um of u_epoch2 (layout run 31) shows where the
wells come from. In final.gds the top cell draws no NWell there, and all 888 NWell shapes belong to the SRAM's
own cells (its bit cells, edge, tap and corner cells), beside 5,720 Activ, 4,480 GatPoly and 6,344 Cont shapes.
In the command's checked.gds the same strip holds 7 NWell shapes, now in the top cell itself, with no Activ,
GatPoly or Cont at all. The command keeps the SRAM's wells but not the taps that join them, so the deck takes
neighbouring wells for different nets.

``scripts/drc_wells/run GDS TOP REPORT`` stands in for this rule. It runs the kit's deck (tables nwell and nbulay,
deep mode) on a level's GDS and fails on any marker, and on a missing file or a deck that stops.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - partition, final.gds of run 26
     - WELLS PASS: no well marker (2 min 12 s)
   * - the command's checked.gds of the same run
     - 1,422 NW.b1 markers
   * - final.gds with two planted NWell islands 1.0 um apart
     - WELLS FAIL: 3 markers (NW.b1, NBL.c, NBL.d), exit 1

Where the counted markers lie
-----------------------------

``scripts/drc_wells/markers.py REPORT DEF`` sorts a report's markers by the SRAM footprints of a DEF. On the
command's well report of layout run 31 (signoff 1.6d) and that run's DEF::

   1422 markers, 1226 inside the 6 SRAM footprints
     inside: 1226 'NW.b1'
     outside: 196 'NW.b1' in y 285.10 to 286.89 um, nearest u_map0/u_macro

The 196 outside are the command's count, and they are not inside an SRAM: they fill the strip between the north
edge of u_map0 (drawn R0, at y 285.10 um) and the well of the first row north of it. The SRAMs' layouts draw well
along all four edges (the 256x48's north edge in 196 pieces), and that row is flipped, so its cells' well reaches
0.39 um below the row's edge at 287.28 um, to 286.89 um: a p-well 1.79 um wide against the rule's 1.8 um. In
final.gds the SRAM's taps join its well to the cells' supply and the kit's deck finds nothing; read as a black
box, the SRAM's well is a net of its own, which any check of the partition with the SRAM as an abstract would
also report. The markers inside the footprints the command does not count.

The fault was therefore the layout's, and the layout was changed: the partition's floorplan now also cuts every row
site whose cells' well would come within 1.8 um of an SRAM, which is that one row over the width of u_map0 (598.56
um of row, 2,263 um2; see the floorplan document, SRAM stack). Layout run 34 is run 31 with that cut, and its
sign-off run (signoff 1.6d, ``--record``)::

   PASS  drc          3 of 3 items passed, 1425 s
           note: nothing fails under the pending row vsm_partition:drc:rule/NW.b1 in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF PASS vsm_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The probe on that run's well report::

   1032 markers, 1032 inside the 6 SRAM footprints
     inside: 1032 'NW.b1'

The 'tool:' row was removed, and with it the top's lvs row inside/vsm_partition, which stood only because the
partition's drc was open. The kit's deck on run 34's final.gds, with the SRAMs in place, still finds nothing::

   WELLS PASS: no well marker in build/vsm_partition/final.gds

Not checked here: the other tables of the deck, which the sign-off command's DRC passed.

Hand-off views
==============

``make handoff`` was run on a copy of the final layouts that holds each level's final database, DEF and GDS, the
partition's abstract and the ECO stage's SPEF files, but no stage folders. These layouts are runs 31 and 33, not
the signed-off runs 34 and 36. The partition has 492,769 um2 of cells, as run 31, and its ECO stamp names the
partition settings from before the row cut of run 34. The top has 508,522 um2, as run 33, and its first north VDD
tap is centred at x = 351.544 um, off the 5 nm grid that run 36 put it on. The runs were therefore given on the
command line::

   make handoff LAYOUT_THREADS=4 LAYOUT_RUN_vsm_partition=31 LAYOUT_RUN_jamuna_vsm=33 \
       -o build/vsm_partition/final.odb -o build/jamuna_vsm/final.odb \
       -o build/vsm_partition/final.def -o build/jamuna_vsm/final.def \
       -o build/vsm_partition/final.gds -o build/jamuna_vsm/final.gds \
       -o build/vsm_partition/abstract/inputs.md5

Without the ``-o`` options make would have synthesized and laid out both levels, since the copy has no stage
folders. With only the databases named it would still have streamed both GDS files again, since the copy has no
GDS stamps, and rewritten the partition's views, whose stamp predates the row cut.

Result
------

The target wrote 34 files, 403.5 MB, in 32 s at four threads, of which the top's LEF and three timing views took
15 s. Every other session took 3 s or less. The manifest check passed (``HANDOFF PASS: 34 files, 403.5 MB``) and
names runs 31 and 33 for the layout views, runs 34 and 35 for the drop maps and no run for the UPF.

.. list-table::
   :header-rows: 1

   * - View
     - vsm_partition (bytes)
     - jamuna_vsm (bytes)
   * - GDS
     - 42,331,080
     - 82,246,094
   * - LEF
     - 68,386
     - 84,039
   * - Liberty, slow, typical and fast
     - 529,218, 529,856 and 522,478
     - 552,321, 550,692 and 549,718
   * - netlist
     - 4,812,545
     - 4,626,112
   * - netlist with supplies
     - 5,694,101
     - 5,413,009
   * - SPEF, each corner
     - 44,283,702 (typical 44,283,701)
     - 40,474,777 (typical 40,474,776)
   * - SDC
     - func 74,053, shift 74,107
     - func 86,105, monoff 106,027, shift 86,276
   * - drop maps
     - 2 files, 57,950
     - 6 files, 201,537
   * - UPF
     - none
     - 4,454

The views were read back in OpenSTA alone, with the kit's slow Liberty, the partition's slow view at the
top, the level's netlist, its slow SPEF and the SDC of each mode. No file gave a warning, and every reference pin
and case-analysis pin was found. The slacks below are at the slow corner only, so they show that the views link
and not that hold is met.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup slack (ns)
     - Hold slack (ns)
   * - partition, func
     - 0.28
     - 0.41
   * - partition, shift
     - 22.40
     - 0.41
   * - top, func
     - 0.47
     - 0.35
   * - top, monoff
     - 0.50
     - 0.35
   * - top, shift
     - 0.76
     - 0.35

The partition's func setup slack matches the ECO stage of run 31 (0.276 ns).

The manifest check on a bad input
---------------------------------

With jamuna_vsm.shift.sdc moved away, vsm_partition_typ.spef emptied and a stray jamuna_vsm.sdc in the top's
folder, the manifest command of the target gave::

   handoff: vsm_partition/vsm_partition_typ.spef is empty
   handoff: jamuna_vsm/jamuna_vsm.shift.sdc is missing
   handoff: jamuna_vsm/jamuna_vsm.sdc is in the hand-off but not among its views
   HANDOFF FAIL: 3 faults in 34 views, no manifest written

It exited 1 and left no MANIFEST.tsv. On a scratch folder it also failed on a run of ``3x``, a view listed twice,
a view without four fields, a missing source, and in a copy of the script outside any git checkout.

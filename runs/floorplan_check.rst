Floorplan check on a bad input
==============================

The floorplan check was run on each level's floorplan database, which has the outline, macros, pins and scan flops
but no placement, no stitched chain and no scan_en tree. It must fail there, and it does, with exit status 1.

::

   $ STAGE=floorplan LEVEL=vsm_partition openroad -exit -no_splash scripts/check_floorplan.tcl
   MISS utilization 57.5% (cells 441908 um2 over rows 767881 um2), target 62.0% within 1.0
   MISS keep-out of u_map1/u_macro: 24075 rows or cells inside its halo
   MISS chain 0: from scan_in[0] through 0 flops to nothing
   MISS scan: 0 of 4 chains whole, 3889 scan flops on no chain, 0 on several
   MISS scan_en: reaches 3889 of 3889 scan enables, largest fanout 3889
   check_floorplan vsm_partition: 13 misses

   $ STAGE=floorplan LEVEL=jamuna_vsm openroad -exit -no_splash scripts/check_floorplan.tcl
   MISS utilization 58.1% (cells 406788 um2 over rows 700357 um2), target 62.0% within 1.0
   MISS keep-out of u_part0: 18086 rows or cells inside its halo
   MISS scan: 0 of 4 chains whole, 4467 scan flops on no chain, 0 on several
   MISS scan_en: reaches 4467 of 4467 scan enables, largest fanout 4471
   check_floorplan jamuna_vsm: 8 misses

Unplaced cells lie at the origin, inside the halo of the SRAM or partition there, and the cell area still lacks the
repair of placement. The corridor rows of the partition's run are left out above.

On the placed databases the top passes all of its items. The partition misses five: the corridor width and the
four epoch segments of the corridor table (see the floorplan document, East corridor).

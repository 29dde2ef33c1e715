Release notes
=============

1.0
---

Release 1.0 hands the block to chip integration as the layouts of run 43 (vsm_partition) and run 44 (jamuna_vsm),
built from the RTL and flow of the release commit, 7fea51c. Both levels pass the sign-off
command (signoff 1.6d) in whole runs with its release bars, partition first, and the project's own checks pass on
the same layouts. The run record of release 1.0 holds the verdicts and report excerpts, and the integration notes
name the sign-off run that each hand-off view passed.

Changes since RTL freeze (commit f7ed302):

* pwr_ctrl clears good_seen on a supply loss, so that a power-up request right after a loss waits for pwr_good to
  be seen high again (design review, IM-9).
* The epoch SRAMs' wrapper decodes the write mask from the 4-bit nibble index, and the map SRAMs' wrapper repeats a
  16-bit write value under the mask of a 2-bit lane. The partition's ports and function are unchanged, and 78
  repeated registers are gone (design review, IM-11 and IM-13).
* The layout flow gives each SRAM its own tie cells and walks the scan chains before placement repair, keeps four
  edge rows on each side of channel A, holds the top's port blocks over their partitions during global placement,
  and keeps each synchronizer's stages together in its scan chain (design review, IM-10, IM-12, IM-14 and IM-19).

Still listed (signoff/pending), none a sign-off check:

* the corridor segment beside u_epoch1 at 62% of its tracks, against 60%;
* the partition's utilization at placement, 60.96% against 61% to 63%;
* global-route overflow of 1,367 gcell edges in the partition and 26 in the top, with detailed routing clean.

Left to the chip: metal density fill and its check, DRC and LVS of the merged GDS with the SRAM and partition
layouts in place, and the other items that the integration notes list. The eight supply taps on the partitions'
spines lie under the block's own TopMetal2 straps, and the integration notes leave open how the chip reaches them.

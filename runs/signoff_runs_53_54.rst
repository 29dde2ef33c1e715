Sign-off on layout runs 53 and 54
=================================

Both levels of release 1.1 went through the whole sign-off (signoff 1.6d) with ``--record``, the partition first,
and the project's own checks ran on the same final databases and netlists.

::

   signoff run signoff/vsm_partition.toml --record -j 8
   signoff run signoff/jamuna_vsm.toml --record -j 12

Partition, layout run 53
------------------------

::

   PASS  parasitics   3 of 3 items passed, 117 s
   PASS  slack        36 of 36 items passed, 118 s
   PASS  lvs          11 of 11 items passed, 550 s
   PASS  drc          3 of 3 items passed, 1208 s
   PASS  power        3 of 3 items passed, 1358 s
   PASS  ir           2 of 2 items passed, 1482 s
   SIGNOFF PASS vsm_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack 0.277 ns (u_power_calc/magnitude_b[2] to u_power_calc/u_square/partial[23]), hold slack 0.097 ns
(u_capture/wr_sample[2] to u_epoch0/u_macro/A_DIN[6] at the fast corner), 54.697 mW, IR drop VDD 0.132% and VSS
0.074% against 0.6%, lines and branches 100%, mutants 26 of 30 (all) and 17 of 20 (control), die area 1,310,316
um2 against the goal of 1,310,400. The drc ran the kit's extra rules, with the decap cells in place.

The runs/signoff.csv lines of this run were lost to a checkout of the file while the top ran, so the partition was
signed off once more with ``--record`` on the same layout into a folder of its own (``--out
build/signoff_rec/vsm_partition``), which wrote them again.

Top, layout run 54
------------------

The first whole run failed drc on the landing sites (Slt.c.TM2, record of layout runs 45 to 54) and passed every
other check. With the pillar-pad markers in the GDS:

::

   PASS  slack        63 of 63 items passed, 109 s
   PASS  lvs          10 of 10 items passed, 748 s
   PASS  ir           3 of 3 items passed, 755 s
   PASS  mutants      2 of 2 items passed, 1057 s
   PASS  drc          3 of 3 items passed, 1297 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS jamuna_vsm: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup slack 0.220 ns (u_reg_decode/part_addr[7] to u_port0/reg_addr_q[7]), hold slack 0.109 ns
(u_trk_intake/shadow_g2[65] to a scan data pin in u_scu at the fast corner), 258.451 mW for the block with the
partitions at their signed-off 54.697 mW, IR drop VDD 0.212%, VDD_MON 0.174% and VSS 0.283% against 1.0%, lines
98.7% and branches 98.2%, mutants 30 of 30 and 19 of 20, die area 6,179,159 um2 against the goal of 6,179,200. The
path of release 1.0's worst hold, trk_data[8] to u_trk_intake/update[8] at 0.058 ns, reads 0.224 ns at the fast
corner: the ECO stage, seeing the slower trunks, repaired it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - scan shift
     - SCAN PASS: 4 partition chains alone and 20 chains of the block shift with their traced lengths,
       pwr_down_req low throughout (2,391 shift cycles)
   * - memory BIST
     - BIST PASS, 7 rounds on 4 partitions, every planted fault caught
   * - flat timing
     - FLAT PASS, 3 modes at 2 corners: setup 0.173 ns, hold 0.087 ns (rpt_ready to u_alarm/rpt_valid)
   * - idle power
     - POWER PASS: 18.894 mW is 9.6% of full load 196.437 mW (limit 15%)
   * - four-state
     - all six cases pass on the RTL and the final netlists
   * - UPF
     - UPF CHECK PASS: 5 domains, 284 clamped outputs
   * - well rules
     - WELLS PASS on the partition's GDS
   * - report buffer proof
     - REPORT BUFFER PASS
   * - combined IR
     - IR COMBINED PASS: VDD 0.241%, VDD_MON 0.755%, VSS 0.718% against 1.6%, worse of both solvers
   * - equivalence
     - both final netlists EQUIVALENT to the RTL, spare cells in place
   * - floorplan
     - 0 unlisted misses

The idle power check counts the decap cells: a partition's leakage in its idle window rose from 7.05 uW in
release 1.0 to 18.79 uW, by the 11.6 uW that the floorplan document gives for its decap cells.

The flat timing check first failed on these layouts::

   FLAT FAIL: func, 3012 drivers without parasitics, 0 in the levels' own files

The 3,012 drivers were the outputs of the spare cells, which have no net. The check now passes a driver without a
net, and still counts one with loads and without parasitics.

The bench's simulator time, rtl_simulation_s, read 41.0 s in the partition's run and 42.3 s in the top's first
run, both taken while other sign-off runs and checks shared the machine; see the record of release 1.1 for the
figure on a quiet machine.

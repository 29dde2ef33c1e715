Sign-off of release 1.4
=======================

Layout runs 69 (partition) and 70 (top) were built from the sources of release 1.4 and signed off in one run of
``make -k -j3 signoff RECORD=1 SIGNOFF_CORES=8`` on the checkout (59 minutes). Both levels give SIGNOFF PASS, and
every own check passes: scan shift, BIST, flat timing, idle power, four-state power sequence (seven cases), clock
tree, UPF, wells, the report buffer and res_pipe property checks, the floorplan check with the pending list, the
drop maps and the combined drop, equivalence of both levels' synthesized and final netlists, and the hand-off::

   SIGNOFF PASS vsm_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS jamuna_vsm: 30 passed; not applicable: frozen, rebuilt, faults, record
   SCAN PASS: 4 partition chains alone and 23 chains of the block shift with their traced lengths, pwr_down_req low throughout
   FLAT PASS: both levels read flat, 3 modes at 2 corners timed with propagated clocks
   IR COMBINED PASS: VDD 0.188% (top), VDD_MON 0.504% (u_part3), VSS 0.619% (u_part0) against 1.6% at sweep power, worse of both solvers
   POWER PASS: idle standard-cell power 8.444 mW is 5.4% of full load 155.377 mW (limit 15%)

The top's configuration still counted each partition at release 1.3.1's 40.710 mW, so that run read the block at
188.41 mW. With the partition's own 41.854 mW of run 69 in the configuration, sign-off's power item on the same
layouts (``signoff run signoff/jamuna_vsm.toml --only power --record``) reads 192.986 mW, which runs/signoff.csv
now holds, and its ir item gives the top's drop maps in doc/.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1 (runs 64 and 65)
     - Release 1.4 (runs 69 and 70)
   * - partition setup / hold (ns)
     - +0.249 / +0.098
     - +0.264 / +0.101
   * - top setup / hold (ns)
     - +0.107 / +0.100
     - +0.224 / +0.103
   * - flat setup, func / monoff / shift (ns)
     - +0.066 / +0.066 / +0.497
     - +0.213 / +0.217 / +0.998
   * - flat hold, func / monoff / shift (ns)
     - +0.100 / +0.100 / +0.100
     - +0.101 / +0.102 / +0.058
   * - top registers from the clock pin, slow corner (ns)
     - 3.01 to 3.17
     - 2.708 to 2.894
   * - global-route overflow, partition / top (gcell edges)
     - 1,415 / 29
     - 128 / 15
   * - corridor beside the epoch SRAMs at placement
     - 58 to 66%
     - 39 to 46%
   * - partition sweep power (mW)
     - 40.710
     - 41.854
   * - block sweep power (mW)
     - 187.71
     - 192.986
   * - idle power, share of full load
     - 5.5%
     - 5.4%
   * - longest scan chain (flops)
     - 2,305
     - 965
   * - branch coverage, partition / block
     - 99.69% / 98.108%
     - 100% / 98.248%
   * - mutants, partition / top
     - 26 of 30, 17 of 20 / 29 of 30, 18 of 20
     - 26 of 30, 18 of 20 / 28 of 30, 19 of 20

Power rose where the plan of release 1.4 asked for no change. By unit (``scripts/power_breakdown.py`` on the
partition's sign-off folder), the clock tree draws 9.168 mW against 8.715 mW in run 64, the eight taps 15.73 mW
against 15.58 mW, and the rest 16.96 mW against 16.41 mW, among them u_read_b's word, which now travels from
channel B up the corridor (0.698 mW), and the repair buffers on the read words' longer wires. The registers that the
flat-timing fixes add (power_calc's operand and SHIFT copies, scu's step registers) add to the rest. No change aimed
at the power was made in this release, and the target of release 1.3.1's power plus 1% stays open
(signoff/pending).

Flat hold in shift mode is +0.058 ns on scan_out[20]: the flat reference of the port budgets is a partition
register, 0.035 ns from the top's own reference at the fast corner, and the scan outputs' gates close their paths
in the functional mode that the flow repairs. The top's own sign-off reads +0.101 ns there. The global-route
overflow of both levels is recorded in the run records of the partition floorplan and the top's clock routing.

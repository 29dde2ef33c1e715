Sign-off at RTL freeze
======================

Both levels were laid out on the outline at RTL freeze (commit f7ed302, layout runs 29 and 30) and then run
through the whole sign-off, the partition first, each with ``--record``:

::

   signoff run signoff/vsm_partition.toml --record -j 6
   signoff run signoff/jamuna_vsm.toml --record -j 6

Partition
---------

The partition's run is open on one item, which signoff/pending lists with a 'tool:' reason::

   PASS  slack        36 of 36 items passed, 174 s
   PASS  lvs          11 of 11 items passed, 301 s
   PASS  routing      6 of 6 items passed, 452 s
   PASS  ir           2 of 2 items passed, 888 s
   PASS  gatesim      24 of 24 items passed, 892 s
   OPEN  drc          3 of 4 items passed, 1050 s
           fail rule/NW.b1: 196 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
   PASS  mutants      2 of 2 items passed, 1224 s
   SIGNOFF OPEN vsm_partition (not signed off): 27 passed; open: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (func, slow_1p08V_125C)
     - +0.184 ns
   * - hold slack (func and shift, fast_1p32V_m40C)
     - +0.113 ns
   * - clock skew, clock latency
     - 0.400 ns, 1.673 ns (slow)
   * - power in the sweep window (typical)
     - 54.3 mW
   * - static IR drop, fed over the TopMetal1 pins
     - 0.075% (0.90 mV), limit 0.6%
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants
     - 86.7% of 30, 85.0% of 20 in control logic

The NW.b1 markers lie inside the SRAM footprints of the GDS that the command builds for its well check, which
holds no SRAM cell. runs/drc_wells.rst gives the evidence and the stand-in check.

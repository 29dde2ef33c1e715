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

Top
---

The top's run (``--record``) was read while its DRC was still running, after 100 minutes. By then the front-end
rules, the well rules and three of the six groups of extra rules had found no marker, and the back-end rules and
three groups of extra rules were still running. The run has not written its verdict or its row in
runs/signoff.csv. Its other checks:

::

   PASS  crossings    13 of 13 items passed, 82 s
   FAIL  electrical   27 of 28 items passed, 322 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[19]
   PASS  slack        63 of 63 items passed, 323 s
   PASS  clocks       33 of 33 items passed, 437 s
   PASS  sdc          34 of 34 items passed, 438 s
   ERROR lvs          10 of 11 items passed, 467 s
           error inside/vsm_partition: nothing shows that this macro is clean: give its SPICE as netlist, or give
           its gds and sign that off first
   PASS  ir           3 of 3 items passed, 725 s
   PASS  gatesim      24 of 24 items passed, 736 s
   PASS  mutants      2 of 2 items passed, 1790 s

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - func
     - +0.321
     - +0.108
   * - monoff
     - +0.760
     - +0.108
   * - shift
     - +1.126
     - +0.108

The figures are the worst of the timer's endpoint table of each mode and corner (timing/MODE/CORNER/sta.tsv).

Two items are open. scan_in[19] reaches part_port 3's input gate without a port buffer: the flow's refinement stage
buffers every port, and a later repair removed this one without the flow putting it back. The partition's
abstract counts as clean only after a run of the partition in which its DRC passed, and that DRC is open on the
well markers of runs/drc_wells.rst, so the top's LVS cannot accept the partition. Both are in signoff/pending, the
second with a 'tool:' reason.

The run's IR check read the partitions with no power of their own, because the partition's run was not complete
when it started. runs/ir_drop.rst has the drop of every rail with the partitions' power.

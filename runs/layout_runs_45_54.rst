Decap cells, spare cells and landing sites: layout runs 45 to 54
================================================================

Release 1.1 adds decap cells before the detailed route, spare-cell clusters after placement repair and 50 um
landing sites on the top's spine taps, and takes the flow's extraction to the technology LEF's via resistance.
Runs 45 to 54 led there, each from the layouts of runs 43 and 44. The RTL is unchanged.

Decap cells and the ECO stage
-----------------------------

Run 45 filled the partition's free stretches with decap cells before the detailed route, and took them out again in
the gcells that the global route had found over capacity. The detailed route closed with no violation, but the final
database held no decap cell: the ECO stage removed every cell of class SPACER with the fill before its repair, and
filled again with fill cells alone. Its setup was 0.059 ns. From run 46 on, the ECO stage removes the fill cells
alone and holds the decap cells in place, and its repair uses the sites that are left. A sign-off run of the
partition without its function checks on run 49 passed drc with the kit's extra rules (998 s), so decap cells that
go in before the detailed route keep Metal1 clean::

   PASS  drc          3 of 3 items passed, 998 s
   PASS  lvs          11 of 11 items passed, 476 s

Spare cells
-----------

Runs 45 and 46 put the spare clusters in before placement repair and let detailed placement make room. The repair
that followed took a different course, and the corridor beside u_epoch1 rose from 179 to 185 nets (64%) in run 46,
with u_epoch0 at 175 (60%) and the global route over capacity on 1,463 gcell edges. From run 47 on, each spare cell
takes the free site nearest to its cluster's place at the end of the placement stage, so no placed cell moves. The
corridor then reads exactly as in run 43::

   pass corridor beside u_epoch0/u_macro | 744.7 to 863.4 | 69.9 | 290 | 168 | 58%
   MISS corridor beside u_epoch1/u_macro | 623.7 to 742.5 | 69.9 | 290 | 179 | 62%
   pass corridor beside u_epoch2/u_macro | 449.8 to 568.6 | 69.9 | 290 | 169 | 58%
   pass corridor beside u_epoch3/u_macro | 328.9 to 447.6 | 69.9 | 290 | 164 | 57%
   pass spares: 624 spare cells, 104 of them flops, outputs free and inputs tied low

Run 48 stopped at the top's placement check (DPL-0008), because eight spare cells straddled the edge of a port
block's region. No spare cell now lands across a region's edge, and one inside a region joins its group.

Via resistance and port hold
----------------------------

Layout run 44 read its worst hold, trk_data[8] to u_trk_intake/update[8], at 0.129 ns in the flow and 0.058 ns at
sign-off. Term by term at the fast corner, the capture clock arrived 161 ps later at sign-off and the reference pin
of the port budget 91 ps later. Both came from the wires. The platform's wire values give each cut a tenth of the
technology LEF's resistance (2 ohm for Via1 to Via4), the database keeps the value, and the flow's extraction read
it. Sign-off extracts with the LEF's 20 ohm. On the clock trunks that is a factor of 1.7 in resistance
(clknet_leaf_0_clk_core: 1,007 ohm in the flow, 1,836 at sign-off). The choice of reference pin before the wires
were loaded added 7 ps, and choosing it over both corners 3 ps. A hold margin for port paths would not serve,
because the same wires moved register-to-register paths as far.

From run 51 on, the flow sets the LEF's cut resistance after the platform's values in every stage from refinement
on and in the partition's timing views, and the ECO stage reads the constraints again after it extracts, so that
the reference pin is chosen on extracted wires. On a copy of run 44, 1,750 of 11,473 endpoints had differed by
more than 20 ps between the flow and sign-off, and 36 do with the change (34 of them output ports, where the two
timers credit the shared clock path differently, the flow by 63 ps on the pessimistic side).

.. list-table::
   :header-rows: 1

   * - Level
     - Flow ECO hold (ns)
     - Sign-off hold (ns)
     - Flow ECO setup (ns)
     - Sign-off setup (ns)
   * - partition, run 43
     - 0.136
     - 0.127
     - 0.261
     - 0.348
   * - partition, run 53
     - 0.103
     - 0.097
     - 0.173
     - 0.277
   * - top, run 44
     - 0.140
     - 0.058
     - 0.382
     - 0.436
   * - top, run 54
     - 0.108
     - 0.109
     - 0.186
     - 0.220

The sign-off figures of runs 53 and 54 are from ``signoff run --only parasitics,slack``. The flow now reads setup
pessimistically at both levels, because its repair sees the slower clock trunks too.

Parasitics of one spare tie net
-------------------------------

A sign-off run of the partition on run 49, and again on run 51, failed parasitics on one net::

   fail slow_1p08V_125C: 1 of 29428 loaded nets have no or partial parasitics (unrouted or open?): spare_35_tie_1

The router's wiring of the net is whole, and the flow's own extraction connects every pin, but sign-off's
extraction, which reads the DEF, split it between the tie cell and its loads. Routed afresh at the end of the ECO
stage (flow/vsm_partition/eco_nets.tcl), the net extracts whole in run 53::

   PASS  parasitics   3 of 3 items passed, 71 s
   PASS  slack        36 of 36 items passed, 71 s

Landing sites and the slit rule
-------------------------------

The first whole sign-off of run 54 passed every check but drc, which found the eight landing sites too wide for
TopMetal2 without slits::

   fail rule/Slt.c.TM2: 8 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (395.08, 767.34) in
   jamuna_vsm, (1276.84, 767.34) in jamuna_vsm, (2158.60, 767.34) in jamuna_vsm and 5 more

Slits under a pad are not allowed either (Slt.e.TM2), and the kit's decks leave metal under its pad markers out of
the slit rule. The top's GDS now carries the kit's copper pillar pad marker (41/35) over each site, added after the
merge by flow/pad_markers.py, which fails unless it finds exactly the eight sites in the final DEF (seen failing
when asked for nine). The layout itself is unchanged.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Outcome
   * - 45
     - partition
     - spares on a grid before repair, decap cells before the detailed route
     - ECO removed every decap cell; setup 0.059 ns
   * - 46
     - partition
     - spares at their registers' centroid, ECO holds the decap cells
     - corridor 175, 185, 171 and 162 nets; overflow 1,463
   * - 47
     - partition
     - spares on free sites after repair
     - corridor as run 43; overflow 1,413
   * - 48
     - top
     - the same
     - stopped at placement: eight spare cells across a region's edge
   * - 49, 50
     - both
     - no spare cell across a region's edge
     - overflow 1,434 and 22; sign-off parasitics failed on spare_35_tie_1
   * - 51, 52
     - both
     - LEF via resistance, port budgets on extracted wires
     - overflow 1,203 and 9
   * - 53, 54
     - both
     - spare_35_tie_1 routed afresh
     - the release 1.1 layouts

Runs 51 and 53 are the same up to the ECO stage, as are runs 52 and 54, since every stage repeats exactly at a
fixed thread count.

Not checked
-----------

The decap cells' capacitance rests on an AC simulation at the typical corner. The kit's density rules are left to
the chip, as before.

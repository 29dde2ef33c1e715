Scan output gates and port buffers
==================================

Layout runs 31 (partition) and 32 (top) rebuild both levels from the frozen RTL with two changes to the refinement
stage. Neither changes the RTL or the netlists from synthesis.

Unknown scan outputs
--------------------

The four-state power sequence on the final netlists of runs 29 and 30 failed on the top's own chains::

   ERROR: scripts/fourstate/fourstate_tb.sv:101: scan_out 0000X with test_mode low at 96.780 ns
   FOURSTATE FAIL: warned loss, 1912 errors in 956 core and 124 ring cycles

The scan stage connects scan_out[3:0] straight to the last flop of each chain, and such a flop need not have a
reset, so the port reads unknown until the flop's first functional load. The partitions' chains already pass
through clamps in part_port that open only with test_mode high. The refinement stage now puts an and2 between
each of the top's last flops and its port, with test_mode on the other input (``flow/scan_gate.tcl``, set by
``scan_gated_outputs`` in the top's settings). In functional operation the ports read 0, and in shift mode the
chain passes unchanged. The equivalence of the layout netlist with the RTL leaves scan_out out of both designs, as
before.

Lost port buffer
----------------

The top's sign-off at RTL freeze failed one electrical item::

   FAIL  electrical   27 of 28 items passed, 322 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[19]

Refinement buffers every port but the clocks, and a timing repair after the clock tree removed the buffer of
scan_in[19]. The port buffers are now marked do-not-touch at the end of refinement (174 in the top, 158 in the
partition), so that no later repair can remove or resize them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Runs 29 and 30
     - Runs 31 and 32
   * - four-state power sequence, final netlists
     - fail, scan_out[3:0] unknown (1,912 errors in each case)
     - pass, both cases (956 core and 124 ring cycles)
   * - top electrical, port_buffers
     - fail, scan_in[19]
     - pass (28 of 28 items)
   * - scan shift, final netlists
     - pass, 20 chains
     - pass, 20 chains, 2,391 shift cycles
   * - memory BIST, final netlists
     - pass
     - pass, 7 rounds on 4 partitions
   * - flow slack after the ECO stage, partition
     - 0.196 ns setup, 0.134 ns hold
     - 0.276 ns setup, 0.133 ns hold
   * - flow slack after the ECO stage, top
     - 0.476 ns setup, 0.140 ns hold
     - 0.258 ns setup, 0.137 ns hold

The top's setup slack at the ECO stage is lower than in run 30, but the worst path (u_scu/slot_channel[0] to
u_scu/pick_sector[2]) lies inside the scan controller and not on the new gates. The router reports no violation at
either level, and the strap crossings that feed the partition's IR analysis are the same 3,345 points as before.

Route check after the ECO stage
-------------------------------

A clean checkout's CI on these changes failed its route check on the partition::

   MISS vsm_partition setup slack -0.017 ns at the slow corner
   route: 1 unlisted misses

This is the slack after detailed routing, before the ECO stage, which repairs it to 0.276 ns. With the port
buffers fixed in place, the router's first extraction leaves the partition 17 ps short where run 29 had 0.169 ns
to spare. The CI now builds each level through the ECO stage and reads the router's violations after detailed
routing and after the ECO's rerouting, and the slack after the ECO (``make eco-check-partition eco-check-top``)::

   pass vsm_partition router violations 0
   pass vsm_partition router violations after the ECO stage 0
   pass vsm_partition setup slack after the ECO stage 0.276 ns at the slow corner
   pass vsm_partition hold slack after the ECO stage 0.133 ns at the fast corner

On a copy of the ECO summary with a setup slack of -0.050 ns and 3 router violations, the check reports both as
misses and exits 1::

   MISS vsm_partition router violations after the ECO stage 3
   MISS vsm_partition setup slack after the ECO stage -0.050 ns at the slow corner
   check_route vsm_partition: 2 misses

CI in a clean checkout
----------------------

Two faults of the make graph showed in clean-checkout CI runs on these commits, and neither in a working tree
whose build folder already held the stages:

* With ``make -j 2``, the route check started a second make for its ECO-stage checks while the equivalence target
  of the layout was building the same ECO stage. The route check then read 35 router violations from a run in
  progress. The route and floorplan reports are now file targets in the one make graph, so each stage is built
  once.
* The floorplan reports came from one pattern rule, ``build/%/place/check_floorplan.txt: build/%/place/%.odb``.
  Make takes only the first ``%`` of a target pattern as the stem, so in a clean checkout no rule made the report.
  Each level now has an explicit rule.

The next clean-checkout CI passed the route check (both levels, after the ECO stage) and failed only on the
floorplan rule; the run after the second fix was cut off when its machine stopped, and the CI run on the landed
commits is its record.

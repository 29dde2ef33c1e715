First synthesis
===============

Both levels are synthesized at slow_1p08V_125C from the functional constraints of their level, with the
technology LEF for the wire estimate. Registers keep their names and polarity, and every module keeps its
hierarchy. The partition is a level of its own, and the top reads vsm_partition as a black box. The commands are
``make synth-partition`` and ``make synth-top``, which write ``build/LEVEL/synth/``.

Cells are counted as logic cells, with buffers and tie cells apart and the SRAMs left out, which is the count of
sign-off's size check. The slack is the synthesis estimate of the layout (wires, clock tree and port buffers).
The timer's figure with ideal clocks and wires by fan-out alone is given beside it, because it is negative on
both levels.

Sizing
------

The partition was synthesized at every value of TAPS that divides 96, on the partition RTL of commit aceec5a,
with ``make synth-partition TAPS=N PARTITION_SYNTH=build/synth/tapsN``.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Logic cells
     - Buffers
     - Registers
     - Cell area (um2)
     - Slack, estimate (ns)
     - Slack, ideal clocks (ns)
   * - 4
     - 18,505
     - 1,062
     - 3,123
     - 308,199
     - 0.15
     - -0.401
   * - 6
     - 21,394
     - 1,074
     - 3,600
     - 356,724
     - 0.17
     - -0.334
   * - 8
     - 23,986
     - 1,183
     - 3,932
     - 396,758
     - 0.14
     - -0.645
   * - 12
     - 29,735
     - 1,276
     - 4,741
     - 486,293
     - 0.18
     - -0.502
   * - 16
     - 35,375
     - 1,459
     - 5,550
     - 576,547
     - 0.23
     - -0.383

TAPS = 8 brings a partition nearest 26,000 cells (2,014 under, against 3,735 over at 12). With buffers counted
it is nearer still (25,171). A map then takes 192 passes.

A first sweep on the partition RTL of commit 9a85aea put 6 and 8 almost equally far from the target, 1,902 cells
under and 1,694 over. The later datapath changes (wiped samples as four-bit halves, nibble writes into the epoch
SRAMs, 24 bits of res_freq across the boundary) took 10 to 16% off every size, and left 8 as the only close value.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Logic cells at 9a85aea
     - Logic cells at aceec5a
   * - 6
     - 24,098
     - 21,394
   * - 8
     - 27,694
     - 23,986
   * - 12
     - 34,906
     - 29,735

Planned size
------------

The locked limits give each level a planned size (``cells``): 52,000 for vsm_partition and 34,000 for jamuna_vsm.
Sign-off's size check allows 1.5 times that figure. The planned sizes are twice the specification's estimates
(26,000 and 17,000) on purpose, because synthesis settings alone move the count by about half, so they do not
misstate the specification's size. The README's size row compares the estimates with the synthesized counts.

Both levels
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - Buffers
     - Registers
     - Cell area (um2)
     - Slack, estimate (ns)
     - Slack, ideal clocks (ns)
   * - vsm_partition (TAPS = 8)
     - 23,986
     - 1,183
     - 3,932
     - 396,758
     - 0.14
     - -0.645
   * - jamuna_vsm (partitions as black boxes)
     - 19,178
     - 1,282
     - 4,981
     - 382,748
     - 0.02
     - -0.429

The partition's latest path by the estimate runs from ``u_replay/bin_freq`` to ``u_replay/freq5[31]``, the
Doppler increment of one sector. The top's runs from ``u_trk_intake/accepted`` to ``u_trk_intake/shadow_subchip``,
and with ideal clocks from ``u_ring_bridge/access_addr`` to ``u_reg_decode/alarm_count``. The top has 0.02 ns to
spare, so a longer path in the top RTL will show up first there.

Checks on the netlists
----------------------

Each netlist is proved equal to its RTL by ``make equiv-partition`` and ``make equiv-top``. The partition is
compared in functional operation, with test_mode and scan_en held low, because the test mux of rst_sync is built
of gates that could pulse the reset while test_mode changes, and synthesis warns of it. The top has three clocks,
so its proof leaves pulses on clocks and resets to the crossing check. A copy of the partition netlist with one
NOR2 swapped for a NAND2 ended without a proof, and the target failed.

.. list-table::
   :header-rows: 1

   * - Check
     - vsm_partition
     - jamuna_vsm
   * - equivalence of the synthesized netlist with the RTL
     - equal
     - equal
   * - equivalence of the placed netlist with the RTL
     - refused (undriven net)
     - equal
   * - ``signoff run --only lock,design``
     - pass
     - pass
   * - ``signoff run --early``, synthesized netlist
     - lock, sdc, constrained, exceptions pass
     - lock, sdc, constrained, exceptions pass
   * - ``signoff run --early``, placed layout
     - constrained open (8 endpoints)
     - lock, sdc, constrained, exceptions pass
   * - crossings, on a layout exported from the synthesized netlist
     - 5 of 5 items (func, shift)
     - 15 of 15 items (func, monoff, shift)

The eight endpoints of the placed partition are the D pins of ``sample_freq[7:0]``. The pin stage registers
``{res_freq, 8'd0}``, and synthesis keeps the eight constant flops with the other registers. Their D pins share
the tie-low net of scan_out, which the RTL ties to 0, and after scan stitching that net has no driver::

    fail endpoints/func: 8 endpoints are unconstrained: sample_freq[0]$_DFF_P_/D, sample_freq[1]$_DFF_P_/D, ...

The equivalence of the placed partition's netlist with the RTL stops at the same net (undriven and compared).
With the net tied to 0 in a scratch copy, the placed netlist proved equal in 7 s. The placed top's netlist is
equal to the RTL as it stands. The endpoints stand in the pending list until the net is driven again, or the pin
stage registers only the 24 bits of res_freq.

The structure check on the synthesized netlists finds the scan outputs constant and the scan inputs unread, on
the partition and on the top's own chains, which lasts only until the chains are stitched. At the top it also
found trk_data[0] unread, which the interface reserves, so the configuration allows it, and res_freq[31:24] of
every partition undriven, because the partition's fast and typical views were older than its 24-bit port. The
top's power sources for the drop check are not set yet.

Clock insertion delay of release 1.4 (runs 66 to 68)
====================================================

The top's clk_core registers sat 3.005 to 3.168 ns from the clock pin at the slow corner in layout run 65, the
partitions' registers 1.858 to 2.084 ns from their own pin in run 64. This record finds where that time comes from
and what it cost, and changes the clock tree stage of both levels. The RTL and the partition floorplan are those of
release 1.3.1.

Cause
-----

The top reaches each partition's clock pin through four cells (clkbuf_0, one leaf buffer, the part_port's
u_partition_gate and a sg13g2_buf_16) at 0.823 to 0.885 ns, and the partition's view adds its clock tree path. The
builder balances the top's own registers to the view's longest path, which is the partition's latest register, and
it does so by putting seven to nine buffers of fanout one on the trunk above all the top's registers. The clock tree
of run 65, traced from every register back to the port:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Cells from the port
     - Fanout-one buffers
     - Slow arrival (ns)
   * - top registers, by gate group
     - 17 to 18
     - 6.5 to 9 (0.95 to 1.31 ns)
     - 3.034 to 3.119 (group means)
   * - partition clock pins
     - 4
     - 1 to 2
     - 0.823 to 0.885
   * - partition registers, from their pin (run 64)
     - 11 to 14
     - 1 to 7.4 (0.15 to 0.98 ns)
     - 1.917 to 2.068 (group means)

::

   run 65, report_checks -path_delay min -from trk_data[63], fast corner
     1    0.01    0.02    0.05    0.32 ^ clkbuf_2_0_0_clk_core/X (sg13g2_buf_4)
     1    0.00    0.02    0.05    0.37 ^ clkbuf_3_0_0_clk_core/X (sg13g2_buf_4)
     1    0.01    0.02    0.05    0.42 ^ clkbuf_4_0_0_clk_core/X (sg13g2_buf_4)
     1    0.01    0.02    0.05    0.47 ^ clkbuf_5_0_0_clk_core/X (sg13g2_buf_4)

   vsm_partition_slow.lib of run 64, pin clk_core, rise, slews 0 to 2.5 ns
        timing_type : min_clock_tree_path;  1.80483,1.81572,1.82775,1.8612,...
        timing_type : max_clock_tree_path;  2.03074,2.04163,2.05366,2.0871,...

The tree stage works on estimated wires without the 12% more capacitance that extraction gives at the slow corner.
In a first run of the balance one register's clock path read 2.818 ns on the estimate, 2.925 ns on the nominal
extraction and 3.033 ns on the slow one (1.371, 1.389 and 1.333 ns at the fast corner). The top's registers came out
0.28 ns (slow) and 0.16 ns (fast) after the partitions' registers on average, counting each partition register as
its pin's arrival plus its own arrival from the pin.

Port budgets count from the register nearest the mean clock arrival. In the top's own timing that is a top
register, and in flat timing of both levels, where the partitions hold 15,832 of the 20,529 registers, a partition
register 0.12 to 0.16 ns earlier at the fast corner. This is the cause that the 0.25 ns of input hold in the flow's
own constraints answered. Its cost in run 65 was hold buffers of up to 1.61 ns at the slow corner on the tracking
inputs, which set the top's setup slack:

::

   run 65, trk_data[63], slow corner
   0.00    3.25 ^ u_port1/buffer[99]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   3.20    6.45 ^ input external delay
   0.41    6.87 ^ input4855/X (sg13g2_buf_1)
   1.61    8.49 ^ rebuffer5280/X (sg13g2_dlygate4sd3_1)
   0.00    9.43 ^ u_trk_intake/update[63]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.00    9.24   clock reconvergence pessimism
          0.10   slack (MET)

A port path gets no reconvergence credit against its reference register, so the whole latency on both sides carries
the 5% derates: 3.25 ns late against 2.98 ns early in this path, 0.27 ns of its period. At the fast corner the same
derates cost about 0.14 ns of hold on every clk_core input, and with the allowance the top kept 96 delay cells on its
clk_core inputs (84 sg13g2_dlygate4sd3_1).

In the partition the latest branches run from u_root_gate through a leaf gate and two corridor buffers into a
channel. Those buffers drive nets of 400 to 600 um, and as sg13g2_buf_8 they took 0.21 to 0.24 ns each, so that
channel A's BIST and read-data registers arrived at 2.04 to 2.08 ns against a mean of 1.96 ns:

::

   run 64, u_mbist/u_group_a/fail[1], slow arrival after each cell
   u_bist_gate/u_cell(1.28) clkbuf_channel5542(1.49) clkbuf_channel5539(1.73) clkbuf_1_1__f_clknet_channel5495(1.92)
   clkbuf_leaf_7_clknet_channel5495(2.07)

The ten levels of mostly sg13g2_buf_4 in the flat path from u_rst_sync/held are the same balance at the partition's
own level. The 99 registers on the ungated clock are spread over the whole partition and wait 7.4 fanout-one
stages (0.98 ns) for the gated groups. They set no insertion delay.

Fix
---

Each partition view session now writes the mean arrival of the partition's registers from its clock pin, midway
between early and late, with the pin driven by sg13g2_buf_16 as the top's tree drives it (0.8189 ns fast and 1.9274
ns slow on run 64). After the builder the top's tree stage traces the trunk that all its own registers share below
the branches to the partition pins, and takes out its fanout-one buffers, sg13g2_buf_4 first, until the top's
registers meet the partitions' mean at the fast corner, where hold is judged. The estimate at the fast corner was
within 0.04 ns of the extraction, which the slow one was not. In run 66 three of six buffers went, and in run 68
two of four:

::

   clock balance: clk_core registers at 1.167 ns against the blocks' mean 1.179 ns, 2 of 4 trunk buffers taken out

The partition's corridor buffers at the channel mouths are now sg13g2_buf_16 (run 67). The builder then saw faster
channel branches and built a tree with 33 fewer clock buffers, 0.065 ns earlier on average and 0.095 ns earlier at
its latest register.

With the balance the flat reference is still a partition register. It lies within 0.05 ns of the top's own reference
but shares only the clock root with the top's registers, so the top's reconvergence credit is lost. With no
allowance flat hold was 0.037 ns on trk_data[6] (a first balance, made at the slow corner), and with 0.05 ns on
inputs and outputs an output met hold by 0.071 ns flat (rpt_data[20], run 67 with a top as run 68). The flow's own
constraints now keep 0.1 ns of hold on the top's clk_core inputs and outputs, in place of 0.25 ns on the inputs
alone, and flat hold is 0.102 ns.

Results
-------

Clock arrival midway between early and late, from ``make check-clock-tree``:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Corner
     - Runs 64 and 65
     - Runs 64 and 66
     - Runs 67 and 68
   * - partition registers (skew)
     - slow
     - 1.858 to 2.084 (0.226)
     - as run 64
     - 1.776 to 1.989 (0.213)
   * - partition registers (skew)
     - fast
     - 0.789 to 0.899 (0.110)
     - as run 64
     - 0.762 to 0.869 (0.108)
   * - partition pins at the top
     - slow
     - 0.823 to 0.885
     - 0.838 to 0.898
     - 0.768 to 0.829
   * - top registers (skew)
     - slow
     - 3.005 to 3.168 (0.163)
     - 2.616 to 2.822 (0.207)
     - 2.510 to 2.632 (0.122)
   * - top registers (skew)
     - fast
     - 1.290 to 1.430 (0.140)
     - 1.129 to 1.291 (0.162)
     - 1.045 to 1.128 (0.083)

Timing, overflow and delay cells. The flow's figures are those of the ECO stage, hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 64 and 65
     - Runs 64 and 66
     - Runs 67 and 68
   * - hold allowance on the top's clk_core ports
     - 0.25 ns, inputs
     - 0.05 ns, inputs and outputs
     - 0.1 ns, inputs and outputs
   * - top setup, flow
     - 0.066 (u_scu/pick_epoch)
     - 0.112 (u_scu/pick_chip)
     - 0.359 (u_res_pipe, monoff)
   * - top hold, flow
     - 0.100
     - 0.102
     - 0.102
   * - partition setup and hold, flow
     - 0.248, 0.103
     - as run 64
     - 0.135 (u_mbist/address[7]), 0.103
   * - flat setup, every mode (``make check-flat``)
     - 0.066
     - 0.112
     - 0.135 (func, partition), 0.359 (monoff), 1.020 (shift)
   * - flat hold, every mode
     - 0.100
     - 0.102
     - 0.102
   * - delay cells on clk_core inputs
     - 96
     - 41
     - 39
   * - delay cells on clk_core outputs
     - 9
     - 33
     - 16
   * - global-route overflow, top and partition (gcell edges)
     - 29, 1,415
     - 46, 1,415
     - 40, 1,819
   * - router violations
     - 0
     - 0
     - 0

Sign-off's slack, electrical and clocks items (signoff 1.6d, ``--only slack,electrical,clocks -j 4``) pass at both
levels on runs 67 and 68:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, run 64
     - Partition, run 67
     - Top, run 65
     - Top, run 68
   * - setup slack (ns)
     - 0.249
     - 0.173
     - 0.107
     - 0.404
   * - hold slack (ns)
     - 0.098
     - 0.102
     - 0.100
     - 0.102
   * - clock latency (ns)
     - 1.949
     - 1.884
     - 3.081
     - 2.553
   * - clock skew (ns)
     - 0.235
     - 0.221
     - 0.166
     - 0.120
   * - port skew (ns)
     - 0.103
     - 0.118
     - 0.076
     - 0.062

::

   PASS  electrical   19 of 19 items passed, 70 s
   PASS  slack        36 of 36 items passed, 70 s
   PASS  clocks       10 of 10 items passed, 110 s
   PASS  electrical   28 of 28 items passed, 112 s
   PASS  slack        63 of 63 items passed, 112 s
   PASS  clocks       33 of 33 items passed, 216 s

The tracking input that set the top's setup now meets it by 0.79 ns in the flow, with a sg13g2_buf_1 where the
delay cell was:

::

   run 68, trk_data[63], slow corner
   0.00    2.70 ^ u_trk_intake/shadow_g1[29]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
   3.20    5.90 ^ input external delay
   0.24    6.15 ^ input4734/X (sg13g2_buf_1)
   1.04    7.19 ^ rebuffer5139/X (sg13g2_buf_1)
   0.00    8.92 ^ u_trk_intake/update[63]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
           0.79   slack (MET)

Attempts not kept
-----------------

Each was judged on the finished layout of both levels.

* A balance at the slow corner, and no allowance: one trunk buffer taken out, top registers at 2.990 ns (slow) and
  1.308 ns (fast), flat hold 0.037 ns on trk_data[6].
* The partition's clk_core pin above the corridor, at x = 800.16 um and at 729.12 um in place of 464.64 um: the
  partition's registers came at a mean of 1.993 ns (buf_8 at the mouths) and 1.947 ns (buf_16), against 1.959 and
  1.894 ns at 464.64 um, with partition overflow of 1,758 and 2,227 edges and, at 729.12 um, a top register skew of
  0.257 ns. The pin can stay where it is.
* A placement density of 0.65 in the top, against the overflow: 61 gcell edges and setup 0.087 ns.
* A placement region for u_trk_intake by the west pins, above port block 0: 4,152 gcell edges of overflow. The same
  region over partitions 0 and 1 left too few rows outside it (GPL-0301, 103%), and one that overlapped the port
  regions stopped the legalizer (DPL-0036).

Not met or not checked
----------------------

* The top's global route overflows on 40 gcell edges (46 in run 66, 29 in run 65), against 0. The edges lie in the
  strip's centre (x 1,400 to 1,790 um), among u_trk_intake's logic (about 600 cells by x 1,750 um, sg13g2_a22oi_1
  and sg13g2_xnor2_1 most, on the nets of u_code_jump) and the registers of u_port1 and u_res_pipe. None of the
  congested nets is driven by a delay cell, so the hold buffers of the clk_core inputs are not their cause, and the
  count moved between 25 and 64 from one top layout to the next with the same tree.
* Flat setup is 0.135 ns in func, on u_part1's u_mbist/address[1] to address[7], against 0.15 ns. The partition's
  ECO stage repairs setup only to its 0.05 ns margin. The same path went from -0.572 ns after the detailed route to
  0.248 ns or more after the ECO in run 64, and from -0.420 ns to 0.135 ns in run 67. Sign-off reads the partition
  of run 67 at 0.173 ns.
* The partition's overflow rose from 1,415 to 1,819 edges, most of the increase in the channels between u_map1,
  u_map0 and u_epoch3. Its floorplan is being redesigned, so the corridor buffers and the pin were not tuned
  further.
* The top's setup worst path of runs 65 and 66, u_scu/slot_channel to pick_epoch and pick_chip, varies between 0.066
  and 0.15 ns from one placement to the next and is mended in the RTL apart from this change.
* The balance is judged on estimated wires at the fast corner. The top's registers came 0.05 ns before the
  partitions' mean at that corner after routing (1.085 against about 1.14 ns), which the 0.1 ns allowance covers.
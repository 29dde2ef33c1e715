UPF check
=========

The power intent of the block is ``upf/jamuna_vsm.upf``. It gives the top domain PD_TOP on VDD, one domain for each
partition (PD_MON_0 to PD_MON_3 on VDD_MON), the shared VSS, the power states func and monoff, and the clamps that
the RTL already holds on every partition output. ``scripts/upf_check`` reads it in the router together with the
synthesized top (``build/jamuna_vsm/synth/synth.v``, linked with its hierarchy) and the partition's abstract, and
then compares it with the netlist. The router command is taken from ``PNR`` in the tools include.

The reader accepts much without a word: a clamp value of 7, an unknown location, an element or isolation signal
that is not in the design and a library cell that does not exist all pass. The check therefore records every UPF
command as it runs and fails on its own findings as well as on any warning or error of the reader. It follows each
output pin of each partition to its loads and requires that every load is an AND gate of the strategy's cell, outside
the switched domain, whose other input comes from the strategy's isolation signal through buffers and inverters
of even count. It also checks that every domain has a primary supply reaching a supply port, that every state in the
power state table exists, that one state has every supply on and one has VDD_MON off, and that all supplies share
one voltage range, so no level shifter is needed.

Result
------

::

   $ scripts/upf_check
   UPF CHECK PASS: 5 domains, 284 clamped outputs

The 284 outputs are 71 for each partition: reg_ack, reg_rdata, rpt_valid, rpt_data and idle behind clamp_pass,
and scan_out behind test_mode.

The open OpenROAD reader takes the domains and the isolation strategies but not the supply ports, supply nets,
port states or the power state table. With ``PNR="openroad -exit -no_splash"`` the check stops at the first of them::

   Error: check.tcl, 35 unknown command "create_supply_port"

The check is therefore run in the router, which takes all of the file.

Failures on broken UPF
----------------------

Each row is one edit of a scratch copy (``sed EDIT upf/jamuna_vsm.upf > build/upf/broken.upf``, then
``scripts/upf_check build/upf/broken.upf``). Every run exits 1.

.. list-table::
   :header-rows: 1

   * - Edit
     - First line of the check
   * - isolation signal u_pwr_ctrl/input_hold instead of u_pwr_ctrl/clamp_pass
     - ``clamp u_port0/u_clamp_idle/g_bit\[0\].u_and of u_part0/idle is enabled by inverted _1715_, not by
       u_pwr_ctrl/input_hold`` (268 problems)
   * - clamp value 1 for iso_mon_2
     - ``iso_mon_2 is not a clamp to 0 in the parent that isolates on a low signal, the only kind checked here``
       (67 problems)
   * - no domain supply for PD_MON_2
     - ``PD_MON_2 has no primary supply`` (1 problem)
   * - PD_MON_3 on u_part9
     - ``PD_MON_3 names u_part9, which is no instance of the top`` (6 problems)
   * - create_pts for create_pst
     - the reader stops at the unknown command
   * - no off state for VDD_MON
     - ``state monoff gives VDD_MON the state off, which the port lacks`` (2 problems)
   * - u_part1/scan_out[4] for u_part1/scan_out[3]
     - ``clamp u_port1/u_clamp_scan/g_bit\[3\].u_and of u_part1/scan_out[3] is enabled by test_mode, not by
       u_pwr_ctrl/clamp_pass`` (2 problems)

Not checked
-----------

UPF has no command that names existing instances as isolation cells, so the file gives the clamps by library cell
(sg13g2_and2_1) and says in a comment that none are to be added. When the router reads the file before its
floorplan, it adds no cells, but it counts the 284 clamped outputs as crossings without isolation, because the
library has no cell marked as an isolation cell. That count is not a fault of the design.

The check reads the synthesized netlist only, not the RTL. It does not check domain areas, the supply pins of
placed cells, or the behaviour of the clamps, which the four-state simulation covers.

Partition: partial blockages and the legalizer
==============================================

The first partition runs used a development netlist with the partition's ports, its six SRAMs behind their
wrappers and filler logic of about 26,000 cells, made before the RTL was complete and not kept. The channels
between facing SRAMs were given placement blockages capped at 60% density and the east corridor one at 50%, to keep
room for the wires at the channel mouths.

Global placement put 460 cells in channel A and 300 in the corridor. After repair and detailed placement channel A
held 10 and the corridor none: the legalizer takes a blockage with a density cap as a full blockage and pushed every
cell out of it. The read-data registers of u_epoch1 and u_epoch2 then sat far from their pins, and the SRAM read
paths failed.

::

   total displacement    1181945.2 u
   average displacement       38.3 u
   max displacement          909.9 u
   delta HPWL                   41 %

The blockages now serve global placement only and are removed before the first detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Average and largest move in legalization (um)
     - Worst slack (ns)
     - Total negative slack (ns)
     - Utilization
   * - blockages kept through legalization
     - 38.3, 909.9
     - -1.185
     - -66.5
     - 63.3%
   * - blockages removed before legalization
     - 2.2, 124.9
     - -0.159
     - -0.906
     - 62.9%

Both runs are on the development netlist. Hold and congestion were not recorded for the first run.

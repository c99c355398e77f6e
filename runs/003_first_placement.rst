Run 003: first placement of the full design
===========================================

The full design was taken through every stage to the repaired placement,
``make place``, at ``CHANNELS`` = 4. It met the placed target on the first
pass: setup slack +47.3 ps at SS with scan flops, clock gates, 5% derates and
27 ps of uncertainty, before any clock tree. The slice
placement was then changed twice and run again. Both changes follow the plan, and the slack
stayed within 5 ps.

Floorplan
---------

The synthesized area (6,660 um2 of cells and 3,170 um2 of memories) sets a
core of 208.98 x 102.33 um at 45.97%, in a die of 213.30 x 106.65 um. The gap
between the two west memories is 15.2 um, wide enough for all 113 west pins
on M4 and M6 without using the M6 slots in front of the memories.

What the pictures showed
------------------------

A plot shows every cell coloured by the stripe of the slice register whose
fan-in cone it belongs to.

- In the first run the registers of stripes 1 to 6 lay on long diagonals.
  The spreading took every row of a band and advanced one pitch per
  register, and the pitch was wider than a middle stripe, so each register
  dropped one row. The bands now use every k-th row, with k chosen so that
  the grid is about as fine across as down, and bits run west to east
  along those rows.
- The active weight, shift, table and threshold registers were pulled to
  the south-west by the shadow registers next to the model store, and
  their fan-out dragged the layer 2 logic of stripes 6 and 7 towards the
  centre. The plan puts each layer's active parameters along its band, so
  the slice placement now places them (387 registers) at the middle of
  their band over stripes 2 to 5.
- With both changes the cones follow their stripes from west to east in
  order. The layer 2 logic of stripe 7 still sits about 15 um west of its
  registers, because its inputs come from the layer 1 band and the
  parameters from the centre, so the south-east corner is lightly used.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - grid and parameters
   * - setup WNS at SS, placed
     - +47.3 ps
     - +42.4 ps
   * - TNS at SS
     - 0
     - 0
   * - hold WNS at FF
     - +5.1 ps
     - +5.2 ps
   * - hold buffers
     - not kept
     - 485
   * - cells (without buffers)
     - 53,756 (50,173)
     - 53,879 (50,173)
   * - SLVT cells
     - 1
     - 1
   * - utilization, cells and memories over the core
     - 47.6%
     - 47.6%
   * - global route usage, overflow
     - 22.53%, 0
     - 23.04%, 0
   * - slice registers within 1 um of their sites
     - 3,050
     - 3,437

The worst paths of the second run start at ``active_l2_weight_q`` in the
middle of the layer 2 band and end at the layer 2 accumulators of position
0, about 60 um west. From ``build/reports/placed.timing.rpt``::

    Startpoint: u_model_regs.active_l2_weight_q[47]_reg
    Endpoint: u_datapath.g_l2_pos[0].g_ch[1].acc_q[6]_reg
                                  42.4   slack (MET)

Run times with 8 threads: floorplan 2 min 48 s, scan swap 23 s, slice
placement 35 s, global placement 7 min 20 s, scan stitching 20 s, repair
5 min 29 s (16 min after synthesis).

Not checked
-----------

- Timing here has ideal clocks. Skew, the clock tree's own latency and the
  hold repair that it needs come with the clock tree stage.
- The hold repair ran with ``scan_en`` free so that the shift paths into
  the SI pins were covered, but at the functional period. The shift mode
  itself was not timed.
- SLVT was allowed but not needed, so the share says nothing yet about the
  35% limit after the tree.

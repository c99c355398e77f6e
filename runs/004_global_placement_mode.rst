Run 004: global placement timing-driven, without the routability mode
=====================================================================

Global placement is the longest stage that CI runs (7 min 20 s of the
16 min after synthesis in run 003, 1 min 32 s of it the congestion report).
The timing-driven mode rebuffers the netlist twice while it places, and the
routability mode inflates cells where its estimate of congestion is high.
The same slice placement ran with each mode left out, and all three were
repaired the same way.

.. list-table::
   :header-rows: 1

   * - figure
     - both modes
     - routability only
     - timing only
   * - setup WNS at SS after global placement
     - +56.4 ps
     - -3,765 ps
     - +55.6 ps
   * - setup WNS at SS, placed
     - +42.4 ps
     - +0.2 ps
     - +44.2 ps
   * - hold WNS at FF, placed
     - +5.2 ps
     - +5.1 ps
     - +5.2 ps
   * - buffers added by repair_design
     - 11
     - 4,041
     - 11
   * - cells
     - 53,879
     - 55,544
     - 53,922
   * - SLVT cells
     - 1
     - 228
     - 1
   * - utilization
     - 47.6%
     - 49.5%
     - 47.6%
   * - global route usage, overflow
     - 23.04%, 0
     - 23.02%, 0
     - 23.12%, 0
   * - global placement time
     - 5 min 48 s (8 threads)
     - 3 min 16 s (4 threads)
     - 5 min 18 s (8 threads)

Without the timing-driven mode the placer spreads the unbuffered
broadcast nets by wire length alone, and repair afterwards buffers 813 nets
where the cells already stand. That costs 42 ps of slack and 1,700 cells,
more than the minutes it saves, so the timing-driven mode stays.

The routability mode changed nothing measurable at 23% route usage. Here it
ran five iterations for 30 s, but on the smaller netlist of run 005 it ran
14 and took the stage from about 5 to 18 minutes. The flow now leaves it
off (``place_routability_driven``), and the congestion report of every
placement stage shows whether it is needed again.

Each variant was made from a scratch copy of the flow with only the option
changed, on the same scan-swapped, slice-placed database.

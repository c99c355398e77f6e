Run 005: ABC script kept at the platform's speed script
=======================================================

Synthesis maps with the platform's speed script for ABC. That script
ignores the delay target passed with ``-D``: a run at 903.5 ps gave the same
53,712 cells as the run at 700 ps, since the script has no ``{D}`` in it. To
measure what a delay-driven mapping gives, this run took Yosys's own ABC script,
which maps with ``&nf`` at the target and then buffers and sizes to it, at
700 ps, and ran the whole flow on it from a scratch copy.

.. list-table::
   :header-rows: 1

   * - figure
     - platform speed script
     - Yosys script at 700 ps
   * - synthesis time
     - 4 min 19 s
     - 1 min 27 s
   * - cells after synthesis (logic cells)
     - 53,712 (50,145)
     - 50,027 (46,639)
   * - cell area
     - 6,585 um2
     - 6,151 um2
   * - core at 46%
     - 208.98 x 102.33 um
     - 204.66 x 100.17 um
   * - setup WNS at SS after global placement
     - +56.4 ps
     - +3.2 ps
   * - setup WNS at SS, placed
     - +42.4 ps
     - +0.2 ps
   * - hold WNS at FF, placed
     - +5.2 ps
     - +5.0 ps
   * - cells, placed
     - 53,879
     - 50,183
   * - global route usage
     - 23.04%
     - 22.56%
   * - global placement time
     - 7 min 20 s
     - 17 min 50 s

The delay-driven script saves 7% of the cells and 4.3% of the core, but it
reaches the placed target only because repair stops at zero slack, and the
clock tree and routing are still to come. Its logic cell count (46,639) is
also further from the plan's 49,000 than the speed script's (50,145). The
speed script is kept. The settings file says that the delay target only
counts for Yosys's own script.

With the smaller netlist the routability mode of global placement ran 14
iterations instead of 5, which is most of its longer run time (see run 004).

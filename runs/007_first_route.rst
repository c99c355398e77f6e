Run 007: first pass through the clock tree and routing
======================================================

This run takes the trial netlist from floorplan to a routed, filled and
streamed block. Synthesis was not redone. Three changes came ahead of it:
the M8 and M9 straps of the grid at a 5 um pitch in place of 10 um, a buffer
tree for ``scan_en`` at placement, and the new stages for the clock tree,
global routing, detailed routing and the final views.

Grid
----

The IR estimate of run 006 had VDD 3.28% over the limit at the NE soft
memory, and halving the resistance above M7 brought both rails under it in
the cases tried. The M8 and M9 straps keep their 1.6 um width and now stand
5 um apart with 0.9 um between the rails. ``make ir`` on the new placed
database, with the same workload and bumps, gives::

    power: 13.50 mW added for 5 memories, 85.63 mW in all
    bumps VDD: 8 bumps, 72 feed points on M9, lattice shifted by {0 0} um
    ir VDD: worst drop 14.74 mV (2.34% of 0.63 V) at _085611_ (M1, 69.53, 47.79 um), limit 3%
    ir VSS: worst drop 14.01 mV (2.22% of 0.63 V) at _064846_ (M1, 68.93, 48.06 um), limit 3%

The worst point has moved from the memory corner to the middle of the west
datapath, as expected once the mesh above M7 is no longer the bottleneck.
The seven PDN-0195 warnings (M2 to M5 vias dropped under the west and east
pins at y = 61.289 um) remain, and carry no figure.

Scan enable
-----------

The functional constraints hold ``scan_en`` at 0, and repair leaves a
constant net alone, so at run 006 the port buffer drove 4,130 SE pins. The
case analysis is now lifted for ``repair_design`` at placement, as it
already was for hold repair, and the net got 114 buffers in 5 nets.

Clock tree
----------

``clock_tree_synthesis`` builds the ``clk`` tree from the west pin to its
root buffer ``clkbuf_0_clk``, which stands at (102.1, 48.3) um against a
core centre of (106.7, 53.3) um. The 16 clock gates are balanced with the
free branches. The five memory clock pins are taken off ``clk`` before the
tree and joined afterwards to the nearest register leaf, 8.2 to 15.2 um
away. A first attempt with the project's own root and port buffers and
``-clk_nets`` built nothing below the root (CTS-0105, the builder skips a
net that one of its own buffers drives) and left the gated branches
unbuffered, so the stock build from the port was kept. ``cfg_clk`` has a
two-level tree of 9 buffers at the configuration port.

Clock wires are estimated on M5 (19 ohm/um) rather than the platform's
51 ohm/um. The constraints are read again with ``::clock_tree_built`` set,
so the port budgets count from the propagated mean arrival.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (ideal clocks)
     - tree built
     - tree repaired
   * - setup WNS, SS
     - +44.2 ps
     - -2.4 ps
     - +14.1 ps
   * - hold WNS, FF
     - +5.2 ps
     - -43.2 ps
     - +5.0 ps
   * - cells
     - 54,027
     - about 55,100
     - 57,009
   * - SLVT cells
     - 1
     -
     - 46

Hold repair after the tree added about 1,900 buffers, mostly on the
memory inputs and the short scan paths. The layout check on the tree's
database reads a ``clk`` insertion of 285.6 to 334.0 ps at SS (mean
309.8 ps) and 166.5 to 197.3 ps at FF, and the port registers lie within
24.2 ps of the mean at SS (``runs/layout_checks.rst``).

Routing
-------

Global routing on M2 to M7 has no overflow at 23.7% usage. Setup read
-25.0 ps on the global routes, and repair there brought it to +0.6 ps with
hold at +5.0 ps. Detailed routing converged in five iterations (15,810,
2,134, 1,340, 23 and 0 violations) in about an hour. The first attempt
stopped after routing, in filler placement (DPL-0050, no filler for the SLVT
implant), before the database was written. The routed database is now
written straight after detailed routing, and the fill moved to the final
stage with fillers of both flavours. That cost one more detailed route.

Sign-off
--------

The whole ``signoff run`` on the final database of this run (routed at
commit 24fcd0a, views and GDS from the final stage) took 26 minutes at
``-j 10`` and ended ``SIGNOFF FAIL``. Most of the failures were pending
rows written before routing, under which nothing failed any more. The real
misses were these:

.. list-table::
   :header-rows: 1

   * - check
     - miss
     - cause
   * - routing
     - 23,433 router markers, 15,039 of them ``Min_Area`` on M2, and corner
       spacing on M2 to M6
     - the final stage ran ``extract_parasitics`` before it wrote the
       database and the DEF, and extraction drops the router's patches
   * - drc, lvs
     - 18,254 deck markers (V1 enclosure by M2, M2 and M3 corner spacing),
       4 M2 wires of the database missing from the GDS
     - the same lost patches, and decap cells placed after routing
   * - slack
     - setup -13.8 ps at SS (7 endpoints), hold -0.9 ps at FF (3 endpoints)
     - the worst path has a layer 2 weight bit driving 28 loads through one
       buffer (105 ps of slew into an XNOR2); repair had seen global-route
       parasitics only
   * - slack, shift mode
     - hold -210 ps at SS, -161 ps at TT, -135 ps at FF, 89 to 120 endpoints
     - one tester clock drives both clock pins in shift, and the ``cfg_clk``
       tree arrives 205 ps earlier than the ``clk`` tree at SS, so every path
       from a ``cfg_clk`` register or from ``cfg_rst_n`` into a ``clk``
       register misses hold
   * - electrical
     - 15 ``scan_out`` ports driven straight by a flop
     - scan stitching connects each chain's last flop to its port
   * - record
     - no row in ``runs/signoff.csv``
     - first whole run

Sign-off's figures for this run::

    setup_slack_func_SS_ns -0.01378   hold_slack_func_FF_ns -0.000875
    hold_slack_shift_SS_ns -0.209892  setup_slack_shift_SS_ns 4.820492
    clock_arrival_clk_func_SS_ns 0.2708   clock_arrival_cfg_clk_func_SS_ns 0.0662
    clock_skew_ns 0.0456   port_skew_ns 0.0249   clock_slew_ps 47.61
    power_mw 54.235   ir_drop_pct 1.764 (11.1 mV)
    placed_cells 57077   utilisation_pct 49.67   die_area_um2 22748
    router_violations 23433   drc_violations 18254

Everything else passed on this run: lock, size, design, bench, coverage,
mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
antenna, power, ir, corners, parasitics, clocks, sdc, constrained,
exceptions and goals. The IR drop at sign-off (1.76% on the worse rail, fed
at the 72 bump points of each rail) is lower than the placed estimate
(2.34%), mainly because sign-off's power at the workload is 54.2 mW against
the 85.6 mW of that estimate.

The project's own checks (``make own_checks``) passed 7 of 7 on this run:
the layout check on the placed, tree, routed and final databases, the scan
shift simulation through all 16 chains of the final netlist, the four-state
simulation and the feedthrough simulation.

Runs
====

One row per run that reached a stage worth recording. Timing is at the SS
corner for setup and the FF corner for hold, in the ``func`` mode, with ideal
clocks before the clock tree and sign-off's extracted figures after routing.
Overflow is the global router's, DRC the detailed router's unless noted. A record with the diagnosis is named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 001
     - 6542317
     - synthesis
     -
     -
     -
     -
     -
     - 6,585
     - ``001_first_synthesis.rst``, ``size_channels.rst``
   * - 002
     - bring-up netlist
     - flow checks on bad inputs
     -
     -
     -
     -
     -
     -
     - ``002_flow_checks.rst``
   * - 003a
     - 46f8175
     - repaired placement
     - +47.3
     - 0
     - +5.1
     - 0
     - not routed
     - 6,660 synthesized, 47.6% with memories
     - ``003_first_placement.rst``
   * - 003b
     - e7ba7d1
     - repaired placement
     - +42.4
     - 0
     - +5.2
     - 0
     - not routed
     - 47.6% with memories
     - ``003_first_placement.rst``
   * - 004
     - ddaead4
     - repaired placement, global placement modes compared
     - +44.2
     - 0
     - +5.2
     - 0
     - not routed
     - 47.6% with memories
     - ``004_global_placement_mode.rst``
   * - 005
     - ddaead4
     - repaired placement, ABC scripts compared
     - +0.2 (not chosen)
     - 0
     - +5.0
     - 0
     - not routed
     - 6,151 synthesized
     - ``005_abc_script.rst``
   * - 006
     - this record's commit
     - repaired placement, configuration flops at the start of chain 2
     - +44.2
     - 0
     - +5.2
     - 0
     - not routed
     - 47.6% with memories
     - ``006_scan_chain_order.rst``
   * - 007
     - 24fcd0a
     - routed and signed off, first whole run
     - -13.8
     - -52.2
     - -0.9 (shift -210)
     - 0
     - 0 in the router, 23,433 at sign-off (patches lost)
     - 7,389, 49.7%
     - ``007_first_route.rst``
   * - 008
     - cf2453c
     - ECO round on the routed block, second whole run
     - +6.6
     - 0
     - +2.6 (shift -93, -52 after the constraint fix)
     - 0
     - 0 in the router and at sign-off
     - 7,399, 49.7%
     - ``008_eco.rst``
   * - 009
     - 3c3d43b, 61f2910
     - clock tree stage trials on the placed database (gated branches,
       ``cfg_clk`` delay, shift-mode hold)
     - +14.1 at the tree stage
     - 0
     - +5.0 (shift +5.0)
     - 0
     - not routed
     - 57,080 cells
     - ``009_clock_tree.rst``
   * - 010
     - 61f2910
     - closing run: ``make signoff`` from an empty build folder
     - +3.0
     - 0
     - +2.7 (shift +2.7)
     - 0
     - 0 in the router and the deck, 35 nets open after the ECO route
     - 57,196 cells, 49.7%
     - ``010_closing.rst``
   * - 011
     - abaa5de
     - closing run with the ECO route repaired, ``SIGNOFF PASS``
     - +3.1
     - 0
     - +2.6 (shift +2.6)
     - 0
     - 0 in the router and the deck, 0 open nets
     - 57,196 cells, 49.7%
     - ``011_closing.rst``
   * - 012
     - 562d314
     - the release rebuilt by one ``make signoff`` from an empty build
       folder, ``SIGNOFF PASS``, every figure equal to run 011's
     - +3.1
     - 0
     - +2.6 (shift +2.6)
     - 0
     - 0 in the router and the deck, 0 open nets
     - 57,196 cells, 49.7%
     - ``012_rebuild.rst``
   * - 013
     - 34195f4
     - release 1.0 rebuilt from an empty build folder, ``SIGNOFF PASS``,
       every figure equal to run 012's; hand-off models fitted to flat
       timing on its database (commit 82b92f4)
     - +3.1
     - 0
     - +2.6 (shift +2.6)
     - 0
     - 0 in the router and the deck, 0 open nets
     - 57,196 cells, 49.7%
     - ``013_models.rst``, ``handoff_check.rst``, ``worst_paths.md``
   * - 014
     - 82b92f4
     - release 1.0.1 from a clean checkout, ``SIGNOFF PASS`` and the
       release run, hand-off views 21 of 21, GDS equal to run 013's apart
       from time stamps
     - +3.1
     - 0
     - +2.6 (shift +2.6)
     - 0
     - 0 in the router and the deck, 0 open nets
     - 57,196 cells, 49.7%
     - ``014_release.rst``
   * - 015
     - 82b92f4
     - power of run 014's sign-off inputs split by instance group (54.24
       mW reproduced), gated SRAM clocks estimated to save 14.9 mW
     -
     -
     -
     -
     -
     -
     - ``015_power_split.rst``
   * - 016
     - c6b8ed8
     - release 1.1's memory clock gate ECO on run 014's final database,
       ``SIGNOFF PASS`` with ``nobeoka_eq_power.toml``, 39.34 mW at SS,
       hand-off views 21 of 21
     - +1.2
     - 0
     - +4.3 (shift +4.3)
     - 0
     - 0 in the router and the deck, 0 open nets
     - 57,243 cells, 49.7%
     - ``016_power_eco.rst``, ``routed_power_eco.png``
   * - 017
     - f916ab5
     - both releases from a clean checkout: release 1.0 equal to run 014,
       the ECO equal to run 016 byte for byte, ``SIGNOFF PASS`` for both,
       ECO release run ``SIGNOFF PASS`` (31 passed, record 18 of 18), hand-off views 21 of 21
     - +1.2
     - 0
     - +4.3 (shift +4.3)
     - 0
     - 0 in the router and the deck, 0 open nets
     - 57,243 cells, 49.7%
     - ``017_release_1_1.rst``
   * - IR
     - 63db1af
     - static IR on the placed database of run 006
     -
     -
     -
     -
     -
     - VDD 3.28%, VSS 2.63%; worse rail 2.6 to 3.9% over bump positions
     - ``ir_placed.rst``

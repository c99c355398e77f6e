Layout checks on the placed database
====================================

``scripts/check_layout.tcl`` holds one stage's database to the placement,
feedthrough and cell targets that the sign-off command does not measure, and
reports the clock tree's own figures. It prints one line per item
(``PASS name: figure``, ``FAIL name: figure (limit)`` or ``INFO name:
figure``) and exits non-zero when any item fails or cannot be judged. It is
run through ``make layout_checks``::

    make layout_checks LAYOUT_DB=build/placed.odb LAYOUT_STAGE=placed

``LAYOUT_STAGE`` is one of ``placed``, ``cts``, ``routed`` and ``final``. From
``cts`` on the constraints are read with ``clock_tree_built`` set, and the
clock items are required. ``LAYOUT_SPEF`` names extracted parasitics. Without
it they are estimated from the placement, or from the global route where the
database holds route guides. An ECO database is checked as ``final``.

Items
-----

.. list-table::
   :header-rows: 1

   * - item
     - rule
     - limit from
   * - ``slice/site_file``
     - every line of ``slice_sites.tsv`` parses, with the expected header
     - the check itself
   * - ``slice/stripes``
     - each register's stripe follows its symbol position (stripe 0 takes
       the positions west of 0, stripe 7 those east of 7), its band follows
       its layer, and every stripe holds all three layers
     - specification, Floorplan
   * - ``slice/west_to_east``
     - within each layer the sites of stripe s lie west of those of
       stripe s + 1
     - requirements, Targets
   * - ``slice/bands``
     - within each stripe, from north to south: feedthrough stage 1, layer 1,
       layer 2, output layer, feedthrough stage 2, and each layer's active
       parameters within that layer's rows
     - specification, Floorplan
   * - ``slice/bit_order``
     - neighbouring bits of one register follow the row order (rows north to
       south, west to east within a row)
     - specification, Floorplan
   * - ``slice/registers``
     - every listed register is in the database, placed, and sequential
     - specification, Floorplan
   * - ``slice/sites``
     - every listed register within 1 um of its site (lower-left corner of
       its bbox, Euclidean distance, as the placement stage measures it)
     - specification, Floorplan
   * - ``slice/coverage``
     - every layer, output and feedthrough register of the database is listed
     - specification, Floorplan
   * - ``feedthrough``
     - each ``ft_in_data[i]`` and ``ft_in_valid`` reaches
       ``ft_out_data[i]`` and ``ft_out_valid`` through exactly two register
       stages clocked from ``clk`` without a gate, with buffers and inverters
       only, one register per stage and the output not inverted
     - interface note, Feedthrough
   * - ``slvt_share``
     - at most 35% of the standard cells are ``*_ASAP7_75t_SL``
     - requirements, Targets
   * - ``utilization``
     - reported only
     - none after the floorplan
   * - ``clock/*``
     - a built tree for ``clk`` and ``cfg_clk``, every register measured,
       figures reported
     - none set for skew or insertion delay

A few rules need a word. The order items are checked on the sites that the
slice placement computed, and the database is held to those sites within
1 um, so a register that moves within its tolerance cannot fail an order
item. The feedthrough trace leaves aside SI and SE pins, lockup latches and
``scan_out`` ports, since the scan stitch runs the chains through the
feedthrough flops and ends some chains on them. On the valid bit one gate
per stage is allowed, provided that its other inputs start only at the core
reset synchronizer (or at ``rst_n`` and ``test_mode``) and that it passes the
valid bit with one polarity, from its Liberty function. The SLVT share counts
cells as the flow's ``cell_counts`` does (macros and taps left out, tie cells
counted) and also leaves out fill and decap (class ``CORE SPACER``), so that
filling a database cannot lower its share. Utilization is standard cells
without taps, fill and decap plus macros, over the core area, as the
placement stage reports it.

The clock figures are the late arrival of the rising edge at the clock pins
of the edge-triggered standard-cell registers of each clock, at the slow and
the fast corner, with clocks propagated: minimum, maximum, mean, their spread,
the setup skew of ``report_clock_skew`` (which adds the uncertainty and the
CRPR), the largest offset from the mean among the registers on the port
paths, and the memory clock pins apart. Neither the requirements, the plan
nor the specification sets a limit on skew or insertion delay, so these lines
are INFO. The bound on port registers around the mean belongs to the
sign-off timing check, which is not repeated here.

Placed database
---------------

The check was run on the placed database of the current outline (core
208.98 x 102.33 um, 54,027 cells), on a copy identical to
``build/placed.odb`` and ``build/slice_sites.tsv``::

    PASS slice/bit_order: 0 of 2172 neighbouring bits out of row order
    PASS slice/sites: 0 of 3437 registers more than 1 um from their sites, 0 not measured, largest 0.000 um
    PASS feedthrough: 257 of 257 bits pass exactly two clk register stages through buffers and inverters
    PASS slvt_share: 1 of 54027 standard cells SLVT (0.00%), macros, taps, fill and decap not counted (0 fill and decap)
    INFO utilization: 47.86% of the 21384.9 um2 core (7065.6 um2 of cells without taps, fill and decap, 3170.1 um2 of macros), no limit after the floorplan
    layout check: 11 passed, 0 failed, 2 for information

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - slice registers
     - 3,437 listed (2,536 layer and output, 387 parameter, 514 feedthrough),
       all found, largest distance 0.000 um
   * - feedthrough
     - 257 of 257 bits, two stages each
   * - SLVT share
     - 1 of 54,027 cells (0.00%), limit 35%
   * - utilization
     - 47.86%
   * - clocks
     - not measured, no tree at this stage

Clock tree database
-------------------

The clock tree database (``build/cts.odb``, copied as it stood, with the same
site file) passes every item. The tree and the repair after it add 2,982 cells, 45 of them SLVT::

    PASS slvt_share: 46 of 57009 standard cells SLVT (0.08%), macros, taps, fill and decap not counted (0 fill and decap)
    INFO utilization: 49.35% of the 21384.9 um2 core (7383.3 um2 of cells without taps, fill and decap, 3170.1 um2 of macros), no limit after the floorplan
    INFO parasitics: estimated with estimate_parasitics -placement
    PASS clock/clk/tree: 1066 buffers and inverters, 4030 registers, 5 memory clock pins
    PASS clock/cfg_clk/tree: 16 buffers and inverters, 83 registers, 0 memory clock pins
    layout check: 13 passed, 0 failed, 20 for information

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion min / max / mean (ps)
     - spread (ps)
     - ``report_clock_skew`` (ps)
     - port registers from the mean (ps)
     - memory clock pins (ps)
   * - ``clk``, slow
     - 285.6 / 334.0 / 309.8
     - 48.4
     - 190.0
     - 24.2
     - 332.7 to 341.7
   * - ``clk``, fast
     - 166.5 / 197.3 / 183.7
     - 30.8
     - 124.3
     - 13.6
     - 197.0 to 204.9
   * - ``cfg_clk``, slow
     - 73.1 / 74.1 / 73.6
     - 1.0
     - 125.6
     - 0.5
     -
   * - ``cfg_clk``, fast
     - 41.7 / 42.6 / 42.1
     - 0.9
     - 123.5
     - 0.5
     -

The ``report_clock_skew`` figure for ``clk`` at SS is far above the register
spread because its worst pair ends on a clock gate, which sits early in the
tree::

    310.4 source latency u_core_reset_sync.u_sync.stage2_q_reg/CLK ^
   -147.4 target latency u_capture.u_gate_sample.u_icg/CLK ^
     27.0 clock uncertainty
    190.0 setup skew

The memory clock pins, hung on register leaves after the tree, arrive within
8 ps of the latest register at both corners. The placed database checked as
stage ``cts``, before any tree, fails as it should (``FAIL clock/clk/tree: 0
buffers and inverters, 4030 registers, 5 memory clock pins``).

Bad inputs
----------

Each item was seen to fail on a damaged copy of the placed database or of
its site file, made in a scratch directory. Every run below exited 1 except
the renamed register, which is reported and passes, and the good database
passed before and after.

.. list-table::
   :header-rows: 1

   * - damage
     - item that failed
   * - one layer 1 register moved 2 um east (and another 0.9 um, which
       passed)
     - ``slice/sites``: 1 of 3437 registers more than 1 um from their sites
   * - one output register removed
     - ``slice/registers`` (1 missing) and ``slice/sites`` (1 not measured)
   * - one output register renamed without the escapes
     - none: ``INFO slice/renamed``, measured under its new name
   * - bits 2 and 3 of one register swapped, in the database and the site
       file alike
     - ``slice/bit_order``
   * - a stripe 3 and a stripe 5 layer 1 register swapped, in both
     - ``slice/west_to_east`` (and ``slice/bit_order``)
   * - a layer 1 and a layer 2 register of stripe 3 swapped, in both
     - ``slice/bands`` (and ``slice/bit_order``)
   * - one site labelled stripe 4 instead of 3
     - ``slice/stripes`` (and ``slice/west_to_east``)
   * - a site line with ``93.1 um`` as its x
     - ``slice/site_file``
   * - one site line deleted
     - ``slice/coverage``
   * - 40% of the cells swapped to the SLVT master of the same function
     - ``slvt_share``: 21612 of 54027 (40.00%)
   * - stage 1 of bit 7 bypassed (the input net moved to stage 2's D)
     - ``feedthrough``: stage count of 1
   * - bit 9's first stage also driving bit 10's second stage
     - ``feedthrough``: fans out to 2 ends at stage 1
   * - bit 21 passed through a NAND2 ahead of stage 1
     - ``feedthrough``: meets logic
   * - the valid bit's first reset gate fed from ``ft_in_data[3]``
     - ``feedthrough``: the gate depends on ``ft_in_data[3]``
   * - a constraint file that does not exist
     - ``constraints``
   * - a database that does not exist, and stage ``legalized``
     - ``setup``
   * - the placed database checked as stage ``cts``
     - ``clock/clk/tree`` and ``clock/cfg_clk/tree``

Not checked
-----------

- No routed or final database existed, so the clock figures rest on
  parasitics estimated from the placement. Reading a SPEF and estimating from
  the global route were not run.
- ``report_clock_skew -clocks`` stops with ``can't read "clks"`` in this
  OpenROAD, so the check reads the report for all clocks of a corner and
  takes each clock's block.
- The orientation column of the site file is not compared, since a register
  may move to the next row within its 1 um.
- Band heights, stripe widths and the spread of registers over a band are
  not held to the cone areas that sized them.
- Active parameter registers that reach no datapath register get no site
  from the slice placement, so ``slice/coverage`` leaves parameters out.
- The reset gate on the valid bit is checked for what it depends on, not
  for clearing the valid bit in reset. The bench covers that behaviour.

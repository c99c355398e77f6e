Run 012: the release rebuilt by one make from an empty build folder
===================================================================

Commit 562d314 was cloned into a new checkout with an empty build folder,
and ``make signoff THREADS=14`` ran there in one piece from 14:09 to 15:20,
71 minutes of wall time: synthesis, every physical stage, the ECO in its
three sessions, the final database and GDS, the own checks, and the whole
``signoff run --record``. The build inputs of 562d314 are those of release
1.0 (commit 34195f4): the two commits differ only in ``README.md``. The
checkout had no local change before or after the run; the recorded run
rewrote ``runs/signoff.csv`` with the same content. Sign-off was
``signoff 1.6d``.

The thread count differs from run 011 (8 there, 14 here). Every figure that
the stages print and every figure of sign-off came out equal to run 011's,
to the last digit, including the detailed router's violation counts in each
iteration and the wire length.

Stages
------

Times are the stage logs' last writes.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures from the stage's log
   * - synthesis
     - 14:11
     - 53,712 cells, 50,145 logic cells, 4,113 flops, 5 memories
   * - floorplan to stitching
     - 14:15
     - frozen outline (core 208.98 x 102.33 um), 45.97% at the floorplan,
       3,437 slice registers at their sites, 32 scan port buffers, 16 chains
       of 257 to 258 flops and 1 lockup latch
   * - placement
     - 14:17
     - setup +44.2 ps, hold +5.2 ps, 54,049 cells, 47.9%
   * - clock tree and shift hold
     - 14:22
     - one more delay buffer on ``cfg_clk`` for a crossing shortfall of
       25.2 ps, 11 cells, shift hold +5.0 ps
   * - global route
     - 14:24
     - setup -25.4 to +0.4 ps and hold -10.6 to +5.1 ps by repair
   * - detailed route
     - 14:48
     - 15,446, 1,950, 1,300, 31, 4, 3, 3 and 0 violations in eight
       iterations, 23 minutes at 14 threads, 24.2 GB at its peak
   * - ECO, functional and shift
     - 14:52
     - setup -15.7 to +5.0 ps, hold -1.1 to +5.0 ps on the extraction, 34
       cells; ``cfg_clk`` +39.2 ps from the crossing registers at SS, +17.9
       ps at FF; shift crossing shortfall 1.7 to 0.0 ps, 2 cells
   * - ECO route
     - 15:07
     - 36 cells added or resized since routing, 164 nets rerouted, 0 nets
       without guides, 960, 198, 166, 3, 3 and 0 violations, 0 nets
       without wires; 12 minutes of detailed routing, 24.6 GB at its peak
   * - final
     - 15:09
     - 57,196 cells (50,286 without buffers, 49 SLVT), setup +3.1 ps at SS,
       hold +2.6 ps at FF on the flow's extraction
   * - own checks
     - 15:13
     - 8 passed, 0 failed (layout checks at placement, tree, routing, ECO
       and final; scan shift, four-state and feedthrough simulations)
   * - ``signoff run --record``
     - 15:20
     - ``SIGNOFF PASS``, 28 passed

Sign-off
--------

The recorded run's summary, as ``make signoff`` printed it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 128 s
    PASS  slack        36 of 36 items passed, 129 s
    PASS  lvs          7 of 7 items passed, 159 s
    PASS  routing      6 of 6 items passed, 358 s
    PASS  drc          3 of 3 items passed, 366 s
    PASS  ir           2 of 2 items passed, 438 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nobeoka_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff_release THREADS=8`` followed on the same database, from 15:20
to 15:38, into its own folder::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nobeoka_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make -j2 handoff THREADS=4`` and ``make handoff_check THREADS=4`` ran
beside it from 15:20 to 15:29 and passed 17 of 17, with the same largest
differences against flat timing as run 011 (``runs/handoff_check.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 011
     - run 012
   * - setup WNS, func, SS / TT / FF
     - +3.1 / +159.9 / +219.2 ps
     - +3.1 / +159.9 / +219.2 ps
   * - hold WNS, func and shift, SS / TT / FF
     - +4.5 / +7.5 / +2.6 ps
     - +4.5 / +7.5 / +2.6 ps
   * - setup WNS, shift, SS
     - +4.792 ns
     - +4.792 ns
   * - port registers from the mean arrival
     - 24.9 ps
     - 24.9 ps
   * - clock slew at TT
     - 47.6 ps
     - 47.6 ps
   * - ``cfg_clk`` against ``clk``, means of all registers, SS / FF
     - 284.6 / 270.5, 165.9 / 162.2 ps
     - 284.6 / 270.5, 165.9 / 162.2 ps
   * - static IR, worse rail
     - 1.76% (11.1 mV)
     - 1.76% (11.1 mV)
   * - power at SS
     - 54.2 mW
     - 54.2 mW
   * - placed cells, logic cells
     - 57,196, 50,140
     - 57,196, 50,140
   * - wire length
     - 413,576 um
     - 413,576 um
   * - router markers, judged deck markers, stock deck markers
     - 0, 0, 43,496
     - 0, 0, 43,496

Not run or not checked
----------------------

- The final databases of runs 011 and 012 were not compared file by file;
  the equality above is of the printed and recorded figures.
- The routed picture (``runs/routed.png``) was drawn from run 011's
  database and was not drawn again.
- The gated-branch figures of run 010 were not measured again.

Run 011: closing run with the ECO route repaired
================================================

The build folder was empty when ``make route THREADS=8`` started at 01:26 in
a clean clone of commit ae48644. It built every stage from synthesis to
detailed routing there. Commit abaa5de then changed the ECO route stage
(``flow/eco_route.tcl``, ``flow/net_check.tcl``), the Makefile, the README
and the pending list, and ``make signoff THREADS=8
SIGNOFF_FLAGS='--record --release'`` ran from 03:45 in a checkout of
abaa5de with no local change, on the same build folder, where ``lock`` is
judged. Its content stamps matched for every stage up to
routing, so it rebuilt none of them. It built the extraction, the three ECO
sessions, the final database and the GDS and passed the own checks; its
sign-off step stopped on the two flags (see Sign-off), and the recorded run
and the release run followed as runs of their own on the same database.

Every stage up to the ECO's shift session gave the same figures as in run
010, to the last digit, since the thread count is pinned and the inputs are
unchanged. The detailed route was held for 9 minutes (01:59 to 02:08), so
that it and a trial of the new ECO route on the databases of run 010 would
not run detailed routing at about 22 GB each at once; the trial was stopped
at 02:08, once it had shown guides on every net, and the route went on.

ECO route
---------

Run 010's ECO route left 35 nets open. The repair sessions of the ECO run
before the route session and add nets, and an incremental global route only
routes the edits made in its own session, so those nets got no guides. The
route session now runs ``global_route`` on the whole block. With the
detailed wires of the unchanged nets in place, the global router routes only
the nets without wires (the 164 nets whose wires the stage destroys, the new
ones included), and the other nets keep the guides of the route stage.

The stage checks that every signal net with two or more pins has guides
before detailed routing and wires after it, and stops otherwise, keeping the
database as ``eco.failed.odb``. The same procedure counted 35 nets without
guides and without wires in the ECO database of run 010 (the 35 that
sign-off found open), and 0 in its routed database.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures from the stage's log
   * - synthesis
     - 01:30
     - 53,712 cells, 50,145 logic cells, 4,113 flops, 5 memories
   * - floorplan to stitching
     - 01:38
     - frozen outline, 45.97% at the floorplan, 32 scan port buffers,
       16 chains of 257 to 258 flops and 1 lockup latch
   * - placement
     - 01:42
     - setup +44.2 ps, hold +5.2 ps, 54,049 cells, 47.9%, 3,437 slice
       registers within 1 um
   * - clock tree
     - 01:49
     - register tree root at (106.9, 53.2) um, 9 delay buffers on
       ``cfg_clk`` (-2.7 ps from the crossing registers at SS, -5.4 ps at FF)
   * - shift hold
     - 01:52
     - crossing shortfall 74.4 to 25.2 ps with one more delay buffer, 11
       cells, shift hold +5.0 ps
   * - global route
     - 01:59
     - 0 overflow, setup -25.4 to +0.4 ps and hold -10.6 to +5.1 ps by
       repair
   * - detailed route
     - 03:35
     - 15,446, 1,950, 1,300, 31, 4, 3, 3 and 0 violations in eight
       iterations (held 9 minutes, see above)
   * - ECO, functional
     - 03:48
     - setup -15.7 to +5.0 ps, hold -1.1 to +5.0 ps on the extraction, 34
       cells; ``cfg_clk`` +39.2 ps from the crossing registers at SS,
       +17.9 ps at FF, no buffer added
   * - ECO, shift
     - 03:51
     - crossing shortfall 1.7 to 0.0 ps with one delay buffer taken off, 2
       cells
   * - ECO route
     - 04:45
     - 36 cells added or resized since routing, 164 nets given new guides
       and routed, 960, 198, 166, 3, 3 and 0 violations in six iterations,
       0 signal nets without wires; detailed routing took 45 minutes at
       8 threads and 22.8 GB at its peak
   * - final
     - 04:50
     - 57,196 cells (50,286 without buffers, 49 SLVT), fill, views, SPEF and
       GDS; the flow reads setup +3.1 ps at SS and hold +2.6 ps at FF on the
       extraction

The own checks (``make own_checks``, part of ``make signoff``) passed 8 of
8: layout checks at placement, tree, routing, ECO and final, the scan
shift, four-state and feedthrough simulations.

Sign-off
--------

The first ``signoff run`` of ``make signoff`` stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``, since the two flags cannot be given together. The
recorded run was then ``make signoff_run THREADS=8`` (``--record``) from
05:02 to 05:22 on the same database, and ``signoff run --release`` followed
in a run of its own, into its own folder.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 332 s
    PASS  parasitics   3 of 3 items passed, 336 s
    PASS  slack        36 of 36 items passed, 337 s
    PASS  lvs          7 of 7 items passed, 350 s
    PASS  routing      6 of 6 items passed, 974 s
    PASS  drc          3 of 3 items passed, 1181 s
    SIGNOFF PASS nobeoka_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 010
     - run 011
   * - setup WNS, func, SS / TT / FF
     - +3.0 / +159.8 / +219.8 ps
     - +3.1 / +159.9 / +219.2 ps
   * - hold WNS, func, SS / TT / FF
     - +4.7 / +7.4 / +2.7 ps
     - +4.5 / +7.5 / +2.6 ps
   * - hold WNS, shift, SS / TT / FF
     - +4.7 / +7.4 / +2.7 ps
     - +4.5 / +7.5 / +2.6 ps
   * - setup WNS, shift, SS
     - +4.794 ns
     - +4.792 ns
   * - port registers from the mean arrival
     - 24.9 ps
     - 24.9 ps
   * - clock slew at TT
     - 47.6 ps
     - 47.6 ps
   * - ``cfg_clk`` against ``clk``, means of all registers, SS / FF
     - 282.5 / 270.7, 164.8 / 162.4 ps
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
     - 413,360 um
     - 413,576 um
   * - stock deck markers (not judged)
     - 43,137
     - 43,496
   * - open nets (routing, LVS, parasitics)
     - 35
     - 0

With the 35 nets routed the wire length grew by 216 um, and every slack
moved by 0.6 ps or less against run 010. The hold margin at FF (+2.6 ps) is
the thinnest figure: the ECO repairs to a 5 ps margin on the routed block's
extraction, and the extraction of the final database reads 2.4 ps less.

Release
-------

``signoff run --release`` into ``build/signoff/release`` ran from 05:26 to
05:44 on the same database, after the recorded run, with
``runs/signoff.csv`` of that run in the checkout::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 207 s
    PASS  routing      6 of 6 items passed, 732 s
    PASS  drc          3 of 3 items passed, 1000 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nobeoka_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make -j2 handoff THREADS=4`` and ``make handoff_check THREADS=4`` ran on
the final database from 04:51 to 05:02 and passed 17 of 17
(``runs/handoff_check.rst``).

Not run or not checked
----------------------

- The run is two makes on one build folder, not one: ``make route`` on
  ae48644 and ``make signoff`` on abaa5de. Every file that the stages up to
  routing read is equal in both commits, and their stamps matched, so
  ``make signoff`` rebuilt none of them.
- The gated-branch figures of run 010 were not measured again on this
  database.

Run 014: release 1.0.1 from a clean checkout
============================================

Commit 82b92f4 was cloned into a new checkout with an empty build folder,
and ``make signoff THREADS=14`` ran there in one piece from 20:49 to
23:07, 138 minutes of wall time, the same as run 013 on this machine. Sign-off was ``signoff 1.6d``. The run ended ``SIGNOFF PASS`` with
28 checks passed, and ``frozen``, ``antenna``, ``rebuilt``,
``levels``, ``faults`` and ``record`` had nothing to judge. The own checks
passed 8 of 8. ``make signoff_release`` then ended ``SIGNOFF PASS``
(29 passed, the record's 18 figures among them, nothing open), and ``make -j2 handoff THREADS=2`` and ``make handoff_check``
passed 21 of 21 items.

Commit 82b92f4 changes the hand-off views and their check, the bench and the
report scripts, and no build input of the layout. Every stage printed the
figures of run 013, the detailed router's violation counts in each iteration
included, and every figure of sign-off equals run 013's.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures from the stage's log
   * - synthesis to placement
     - 21:05
     - the stitching and placement figures of run 013
   * - clock tree and shift hold
     - 21:15
     - as run 013
   * - global route
     - 21:20
     - setup -25.4 to +0.4 ps and hold -10.6 to +5.1 ps by repair
   * - detailed route
     - 22:05
     - 15,446, 1,950, 1,300, 31, 4, 3, 3 and 0 violations, 42 minutes at
       14 threads, 23.7 GB at its peak
   * - ECO and ECO route
     - 22:40
     - 960, 198, 166, 3, 3 and 0 violations, 0 signal nets without wires
   * - final
     - 22:45
     - the ODB, DEF and netlist equal byte for byte to run 013's
   * - own checks and ``signoff run --record``
     - 23:07
     - 8 of 8, ``SIGNOFF PASS``, 28 passed, ``runs/signoff.csv`` rewritten
       with the same content

The sign-off figures of ``report.json`` equal run 013's except the RTL
simulation time (2.48 s against 2.63 s): setup +3.128 ps at SS, hold +2.590
ps at FF, 57,196 cells, 413,576.009 um of wire, 54.24 mW, 1.765% of IR drop,
0 router and deck markers. The bench check counts 16 items (12 runs) and
gate simulation 24, against 15 and 22 with release 1.0's eleven runs.

GDS against release 1.0
-----------------------

Run 011's GDS of release 1.0 was not kept. Run 013 rebuilt it from release
1.0's commit (34195f4) from an empty build folder, and this run's GDS was
compared with that one in two ways.

- ``python3 scripts/compare_gds.py`` reads both streams record by record.
  All 10,760,759 records are equal. 98 of them, the ``BGNLIB`` record and
  the ``BGNSTR`` record of each cell, differ only in the time stamps that
  each stream run writes, which are 588 bytes of the 99,937,774::

      PASS gds: 10760759 records equal, 98 of them apart from their dates (BGNLIB, BGNSTR)

- KLayout's ``strmcmp`` compared the two layouts cell by cell and object by
  object and printed no difference (exit status 0, 11 seconds).

The final database, DEF and netlist of the two runs have the same SHA-256
(``316153a8...ffc62e96`` for the ODB). The SPEF files differ only in their
``*DATE`` line.

Both comparisons were seen to fail on a copy of this run's GDS with one
coordinate of one via changed by 16 database units.
``scripts/compare_gds.py`` printed ``FAIL gds: record at byte 18112860
differs (0x1003 against 0x1003)`` and exited 1, and ``strmcmp`` printed
``ERROR: Layouts differ`` with the moved ``VIA_VIA12`` and exited 1. On a
copy cut off after 50 MB the script stopped with ``record of 12 bytes at
byte 49999996``.

Hand-off views
--------------

``make -j2 handoff THREADS=2`` took 3 minutes 9 seconds and ``make
handoff_check`` 60 seconds. The fit printed the offsets of run 013 and put
every port 0.000 ps from its aim::

    model ss max: clock-to-output arcs: 774 tables moved by +8.84 to +21.46 ps; hold arcs: 858 tables moved by +14.32 to +25.07 ps; setup arcs: 866 tables moved by +15.18 to +285.54 ps; not fitted, without such a check in flat timing: scan_in[2] rise, scan_in[2] fall
    fit ss: 3270 port slacks within 0.000 ps of flat less 0.5 ps (largest cfg_wdata[31] setup fall)
    fit ff: 3270 port slacks within 0.000 ps of flat less 0.5 ps (largest cfg_wdata[10] setup rise)

The check gave the passing lines of run 013 (``runs/handoff_check.rst``),
ending ``handoff_check: 21 passed, 0 failed``. The four Liberty views, the
LEF and the netlist equal run 013's byte for byte. The ``func`` SDC holds
the same lines, two of the memories' derate lines in another order.

Mutants and bench
-----------------

Bench run ``commit_reset`` passed on the RTL and in gate simulation on the
synthesized and the final netlist. The mutants check counted 30 of 30 over
all and 19 of 20 in control, with the survivor of runs 011 to 013
(``rtl/eq_model_regs.sv:75``). ``commit_reset`` resets the core at each
stage of a commit in flight for the shortest time allowed, and the mutant
passes it too, since such a reset empties the mark chain on its own edges.
The survivor stays listed, with its reason in the design review under
"Mutant survivor". Coverage is 100% of lines and 99.0% of branches, as
before.

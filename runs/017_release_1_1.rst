Run 017: release 1.0 and release 1.1 from a clean checkout
===========================================================

Commit f916ab5 was cloned into a new checkout with an empty build folder,
and ``make signoff THREADS=14`` ran there in one piece from 06:24 to 11:02,
278 minutes of wall time. It built release 1.0 from synthesis to its final
block, then the memory clock gate ECO on that block, and signed off both.
Sign-off was ``signoff 1.6d``.

- Release 1.0: own checks 8 of 8, ``signoff run --record`` with
  ``signoff/nobeoka_eq.toml`` ended ``SIGNOFF PASS`` (28 passed).
- Release 1.1: ECO own checks 4 of 4, ``signoff run --record`` with
  ``signoff/nobeoka_eq_power.toml`` ended ``SIGNOFF PASS`` (30 passed).
- ``runs/signoff.csv`` was rewritten with the same content as run 016's.
- After it: ``make eco_signoff_release`` ended ``SIGNOFF PASS`` at 11:28 (31 passed, the record's 18 figures among them, nothing open), ``make
  signoff_release`` ended ``SIGNOFF PASS`` at 11:33 (29 passed, record 18 of 18), and ``make -j2 eco_handoff
  THREADS=2`` with ``make eco_handoff_check`` passed 21 of 21 items in 5.5
  minutes.

Commit f916ab5 differs from release 1.0.1 (82b92f4) in the ECO's files, the
sign-off configuration split, the ``routed.spef`` rule and the records; no
build input of release 1.0's stages changed.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures from the stage's log
   * - synthesis to placement
     - 06:45
     - 53,712 cells, 16 chains of 257 to 258 flops, placed setup +44.2 ps
   * - clock tree and shift hold
     - 06:58
     - setup +14.1 ps, hold +5.0 ps; shift with one ``cfg_clk`` delay buffer
   * - global route
     - 07:04
     - setup -25.4 to +0.4 ps and hold -10.6 to +5.1 ps by repair
   * - detailed route
     - 07:55
     - 15,446, 1,950, ... and 0 violations, as run 014
   * - ECO and ECO route
     - 08:33
     - 36 cells added or resized, 164 nets rerouted, 0 violations, 0 signal
       nets without wires
   * - final and GDS
     - 08:38
     - setup +3.1 ps, hold +2.6 ps, 57,196 cells, 49 SLVT
   * - power ECO: gates
     - 08:42
     - 5 gates 0.11 to 0.13 um from their places beside the pins
   * - power ECO: gate route and extraction
     - 09:20
     - 5 cells added, 25 nets rerouted, 0 violations
   * - power ECO: repair
     - 09:26
     - setup +2.2 ps and hold +2.6 ps at the start, 5 leaf buffers resized,
       2 Vt swaps, 16 hold buffers, setup +5.5 ps and hold +5.0 ps
   * - power ECO: shift hold
     - 09:31
     - crossing shortfall 0.0 ps, 26 hold buffers, shift hold +5.0 ps
   * - power ECO: route
     - 10:10
     - 0 violations, 0 antenna violations
   * - power ECO: final and GDS
     - 10:16
     - setup +1.2 ps, 57,243 cells, 51 SLVT
   * - patched synthesis
     - 10:19
     - 52,630 cells
   * - own checks and both sign-off runs
     - 11:02
     - 8 of 8 and ``SIGNOFF PASS`` (28 passed) for release 1.0 at 10:40, 4 of
       4 and ``SIGNOFF PASS`` (30 passed) for release 1.1 at 11:02

Equal to runs 014 and 016
-------------------------

Every database that release 1.0's stages wrote equals run 014's byte for
byte, apart from the global route database: the placed, clock tree, routed,
ECO and final databases, and the final DEF and netlist. The final SPEF
equals run 014's apart from its ``*DATE`` line, and
``scripts/compare_gds.py`` found the GDS equal record by record (10,760,759
records, 98 of them apart from their dates). The global route database
differs in its bytes, and every stage after it, which starts from it, came
out equal.

Every database of the ECO stages equals run 016's byte for byte: gates,
gate route, repair, shift hold, route and the final database, DEF and
netlist. The ECO's final SPEF equals run 016's apart from its ``*DATE``
line, and ``scripts/compare_gds.py`` found the ECO's GDS equal record by
record (10,767,800 records, 101 of them apart from their dates). Run 016
ran these stages with ``THREADS=12`` from a copy of run 014's build
folder; this run ran them with ``THREADS=14`` on its own release 1.0.

Sign-off
--------

.. code-block:: text

   own checks: 8 passed, 0 failed
   figures: ... synth_cells=53707 ... power_mw=54.244 period_ns=0.9035 setup_slack_ns=0.003128 hold_slack_ns=0.00259 ...
   SIGNOFF PASS nobeoka_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ECO own checks: 4 passed, 0 failed
   PASS  frozen       4 of 4 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       1 of 1 items passed
   figures: ... synth_cells=52630 ... power_mw=39.335 period_ns=0.9035 setup_slack_ns=0.001221 hold_slack_ns=0.004308 ...
   SIGNOFF PASS nobeoka_eq_power: 30 passed; not applicable: antenna, rebuilt, levels, record

Both figure lines equal those of runs 014 and 016 in every field. In each
run the control mutant survivor is the one listed in the README,
``eq_model_regs.sv:75``.

Release runs
------------

Both ran side by side after the recorded runs, each into a folder of its
own, with 8 and 4 jobs:

.. code-block:: text

   make eco_signoff_release THREADS=8
   PASS  record       18 of 18 items passed
   SIGNOFF PASS nobeoka_eq_power: 31 passed; not applicable: antenna, rebuilt, levels
   make signoff_release THREADS=4
   PASS  record       18 of 18 items passed
   SIGNOFF PASS nobeoka_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make -j2 eco_handoff THREADS=2`` and ``make eco_handoff_check`` ran
beside them: 21 passed, 0 failed, every compared port 0.50 ps below flat
timing, as in run 016.

Memory hold paths
-----------------

``make eco_hold_trace`` on this run's two final databases printed the lines
that run 016's record gives in its section "Clocks before and after",
among them:

.. code-block:: text

   hold release_1_0: u_model_store.u_store.u_ram from u_model_store.staging_q[15]_reg to wd_in[15]: launch clock pin 149.9 ps, memory clock pin 187.0 ps, common-path credit 16.3 ps, slack 5.1 ps
   hold release_1_1: u_model_store.u_store.u_ram from u_cfg_engine.cmd_wdata_q[31]_reg to wd_in[63]: launch clock pin 155.4 ps, memory clock pin 175.5 ps, common-path credit 18.9 ps, slack 5.8 ps

For the four capture memories the worst hold path keeps its startpoint, and
the memory pin's earlier arrival (10 to 11 ps at FF) raises the slack by
that much: 5.5 to 15.6, 10.7 to 20.9, 7.0 to 18.6 and 9.2 to 17.7 ps.

Not run
-------

- ``make handoff`` and ``make handoff_check`` on release 1.0's views: run
  014 ran them on a database equal to this one.
- A CI run on the commit that adds this record; the one before it, 3d2f74d,
  passed the CI script on a clean clone with an empty HOME (7 passed, 0
  failed).
- ``make power_split``: its inputs equal run 014's.
- The layout picture was not drawn again; the databases equal those of
  the committed pictures.

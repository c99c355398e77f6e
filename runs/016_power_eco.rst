Run 016: the memory clock gate ECO
==================================

Release 1.0 draws 54.24 mW at SS on the workload, and 14.9 mW of it is the
five memory clock pins, which toggle on every edge (run 015). This run adds
a clock gate in front of each memory pin as an ECO on release 1.0's final
database and signs the result off with ``signoff/nobeoka_eq_power.toml``.
The start database is run 014's (commit 82b92f4), copied into a development
checkout, and the ECO ran from commit c6b8ed8 with ``THREADS=12``. Sign-off
was ``signoff 1.6d``.

The run ended ``SIGNOFF PASS`` with 30 checks passed, and ``antenna``,
``rebuilt``, ``levels`` and ``record`` had nothing to judge. Power fell to
39.34 mW against the 43.0 mW goal. The ECO's own checks passed 4 of 4.

RTL patch
---------

``eco/memory_clock_gates.patch`` gives each memory wrapper an
``eq_memory_clock_gate`` (an ``ICGx8DC``) opened by the memory's enable and
by ``scan_en``, and carries ``scan_en`` to the wrappers. ``make eco_rtl``
applies it to a copy in ``build/power/rtl`` with a design.json of its own.
The bench of release 1.0.1 passed on the patched RTL (16 items), and the
fault ``tests/cases/store_gate_early.patch``, whose model store gate closes
on the last word of each load, failed it (``faults`` 1 of 1). ``make
eco_synth`` put the patched RTL through release 1.0's synthesis script:
52,630 cells against 53,707, with the same 4,113 flops under the same names.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - figures from the stage's log
   * - gates (``flow/power_gates.tcl``)
     - 2
     - 5 gates placed 0.11 to 0.13 um from their places beside the pins
   * - gate route and extraction
     - 42
     - 5 cells added, 25 nets rerouted, 212, 76, 73, 2, 2 and 0 violations
   * - repair (``flow/power_repair.tcl``)
     - 10
     - setup +2.2 ps and hold +2.6 ps at the start, 5 leaf buffers resized,
       2 Vt swaps, 16 hold buffers, setup +5.5 ps and hold +5.0 ps at the end
   * - shift hold (``flow/power_shift.tcl``)
     - 3
     - crossing shortfall 0.0 ps, no ``cfg_clk`` delay added, 26 hold
       buffers, hold +2.4 to +5.0 ps
   * - route (``flow/power_route.tcl``)
     - 40
     - 49 cells added or resized, 99 nets rerouted, 211, 67, 67, 4, 2, 2 and
       0 violations, 0 antenna violations
   * - final and GDS
     - 5
     - setup +1.2 ps, hold +5.0 ps, 57,243 cells, 51 SLVT
   * - own checks and ``signoff run --record``
     - 20
     - 4 of 4, ``SIGNOFF PASS``

Each gate takes its clock from the net that fed its memory's leaf buffer.
The gate then stands in for the leaf buffer (41 ps at SS with the memory pin
on its net) and the wire to the pin, so each memory pin arrives 13 to 16 ps
earlier than in release 1.0 at SS and 9 to 11 ps at FF. That side was chosen on purpose, since
the memory inputs' hold at FF had only 5.1 to 10.7 ps.

Repair crashed on the routed database at first. ``repair_timing`` stopped
with signal 11 in the global router (``getPinGridPositions`` when it
rebuffered, ``addDirtyNet`` when it swapped a cell) in every variant
tried: with and without the leaf resizing before it, with the guides cleared,
and with a placement estimate under the extraction. An incremental global
route refused the extraction (EST-0104). A full ``global_route`` in the same
session before repair removed the crash, so the repair and shift sessions
now route globally first. Release 1.0's ECO ran the same commands on its
routed database without a crash (its log shows one failed rebuffering and
two Vt swaps). What differs was not found.

Clocks before and after
-----------------------

From ``make eco_clock_report``, on each release's final database with its
own extraction (SS / FF, ps).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - ``clk`` registers, mean
     - 270.5 / 162.2
     - 270.6 / 162.3
   * - ``clk`` registers, min to max
     - 249.8 to 295.4 / 147.1 to 177.9
     - 248.9 to 288.6 / 146.3 to 175.9
   * - registers at input ports (781), mean
     - 273.8 / 165.3
     - 274.3 / 165.7
   * - registers at output ports (339), mean
     - 272.0 / 164.4
     - 271.9 / 164.3
   * - crossing ``clk`` registers, mean
     - 270.4 / 162.4
     - 270.7 / 162.7
   * - ``cfg_clk`` registers, mean
     - 284.6 / 165.9
     - 284.3 / 165.7
   * - memory clock pins
     - 290.1 to 301.3 / 173.7 to 183.3
     - 276.8 to 286.6 / 164.6 to 173.0
   * - memory clock pin slew at SS
     - 51.7 to 54.4
     - 32.3 to 33.1

The leaf buffers went from ``BUFx8`` to ``BUFx4`` (four) and ``BUFx2``
(one), in place. Their registers then arrive within 2.3 ps of release 1.0
at FF and 3 to 7 ps earlier at SS, which the sizes on offer allow no closer.

.. list-table::
   :header-rows: 1

   * - memory
     - input hold FF
     - input setup SS
     - read setup SS
     - read hold FF
   * - ``g_bank[0].u_sample_mem``
     - 5.5 to 15.6
     - 392.8 to 374.1
     - 269.6 to 283.6
     - 263.7 to 253.5
   * - ``g_bank[0].u_soft_mem``
     - 10.7 to 20.9
     - 337.2 to 316.2
     - 228.1 to 243.2
     - 273.3 to 263.0
   * - ``g_bank[1].u_sample_mem``
     - 7.0 to 18.6
     - 394.0 to 376.1
     - 221.7 to 237.5
     - 249.4 to 238.3
   * - ``g_bank[1].u_soft_mem``
     - 9.2 to 17.7
     - 303.8 to 290.7
     - 151.2 to 164.3
     - 251.1 to 242.0
   * - ``u_model_store.u_store``
     - 5.1 to 5.8
     - 342.4 to 323.1
     - 393.3 to 409.5
     - 186.4 to 175.6

Slacks in ps, release 1.0 to release 1.1. The model store's worst input
hold moved little although its pin arrives 11 ps earlier at FF. ``make
eco_hold_trace``, run later on this run's two final databases and their
extractions, names the path:

.. code-block:: text

   hold release_1_0: u_model_store.u_store.u_ram from u_model_store.staging_q[15]_reg to wd_in[15]: launch clock pin 149.9 ps, memory clock pin 187.0 ps, common-path credit 16.3 ps, slack 5.1 ps
   hold release_1_1: u_model_store.u_store.u_ram from u_cfg_engine.cmd_wdata_q[31]_reg to wd_in[63]: launch clock pin 155.4 ps, memory clock pin 175.5 ps, common-path credit 18.9 ps, slack 5.8 ps

The path of release 1.0's worst, into ``wd_in[15]``, gained 11.5 ps (16.5
ps in release 1.1). The new worst, from ``cmd_wdata_q[31]`` into
``wd_in[63]``, was 5.2 ps in release 1.0. Its register sat on the memory's
former leaf net, ``clkbuf_leaf_3_clk_regs``. In release 1.0 that leaf drove
the memory's clock pin as well, and its register pin came 6.2 ps after the
leaf's output at FF. With the memory on its gate, the leaf was resized from
``BUFx8`` to ``BUFx4`` to keep its output at 154.8 ps, but its lighter net
brings the register pin only 0.5 ps after it. So the launch moved 5.6 ps
earlier, the memory's pin 11.5 ps earlier, and the common-path credit fell
by 2.4 ps, because the two clock paths now part at
``clkbuf_6_1__f_clk_regs``: a net gain of 0.6 ps.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 94 (control): build/power/rtl/eq_model_regs.sv:75
   PASS  goals        4 of 4 items passed
   PASS  faults       1 of 1 items passed
   figures: ... power_mw=39.335 ... setup_slack_ns=0.001221 hold_slack_ns=0.004308
   SIGNOFF PASS nobeoka_eq_power: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 014)
     - release 1.1 (run 016)
   * - setup, ``func``, SS / TT / FF (ps)
     - +3.1 / +159.9 / +219.2
     - +1.2 / +159.5 / +219.9
   * - hold, ``func`` and ``shift``, SS / TT / FF (ps)
     - +4.5 / +7.5 / +2.6
     - +9.2 / +8.2 / +4.3
   * - power at SS (mW)
     - 54.24
     - 39.34
   * - of which memories, with the 13.5 mW figure (mW)
     - 29.02
     - 14.15
   * - of which clock tree and gates (mW)
     - 4.77
     - 4.73
   * - clock slew at TT (ps)
     - 47.6
     - 37.5
   * - port registers from their mean (ps)
     - 24.9
     - 21.7
   * - IR drop, worse rail
     - 1.76%
     - 1.60%
   * - cells
     - 57,196
     - 57,243 (47 added, 7 resized, 0 moved or removed)
   * - wire (um)
     - 413,576
     - 413,654 (225 nets rerouted)

``frozen`` kept placement, pins, pin order and outline against run 014's
final database and needed no exception: the final stage places the fill
again under the same names wherever no new cell stands. The slice placement
check on the ECO database found all 3,437 registers at their sites (largest
0.000 um), and the scan shift, four-state and feedthrough simulations passed
on its netlist.

The thinnest figure is now setup at SS, +1.2 ps. Repair left +5.5 ps on the
gate route's extraction, and the final route and extraction took 4.3 ps of
it, as release 1.0's ECO lost 1.9 ps the same way.

``make eco_signoff_release`` then ran ``signoff run --release`` on the same
database. It ended ``SIGNOFF PASS`` with 31 checks passed, ``record`` 18 of
18 against the figures that the recorded run wrote to ``runs/signoff.csv``,
and nothing open.

Hand-off
--------

``make eco_handoff`` wrote the views of the ECO database by the 1.0.1
method in 8 minutes, and ``make eco_handoff_check`` passed 21 of 21 items:
every compared port is 0.50 ps below flat timing at SS and FF.

Not run or not checked
----------------------

- This run started from a copy of run 014's build folder, not from an
  empty one. A clean ``make signoff`` of both releases is the next run.
- The ``cfg_clk`` delay was not changed, since the crossing shortfall was
  already zero. The path that lets the chain grow has not run on this
  database.
- Power rests on the memories' abstract views and the 13.5 mW figure, as
  in release 1.0 (``runs/015_power_split.rst``).

Hand-off check
==============

``make handoff`` writes the block's views from the final database into
``build/handoff/``, and ``make handoff_check`` holds them to each other and to
flat timing with ``scripts/check_handoff.py``. The check prints one ``PASS``
or ``FAIL`` line per item, a ``NOT CHECKED`` line for the ports that the
timing comparison leaves out, and a summary line. It exits non-zero on any
failure and on any file, session or line that it cannot read. Both targets
read their inputs as they stand and build nothing before them.

Since commit 82b92f4 each corner has a max and a min Liberty view, fitted to
flat timing (integration notes, "Timing models"), and the check holds every
port to two-sided bounds. The figures below are from the final database of
run 013 (``runs/013_models.rst``)::

    make -j2 handoff BUILD=<copy of run 013's final database> THREADS=2
    make handoff_check BUILD=<the same>

Items
-----

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - ``lef outline``
     - the LEF ``SIZE`` equals the die area of the GDS
   * - ``lef pins against netlist``
     - the LEF signal pins are exactly the ports of ``nobeoka_eq.v``, with
       the same direction
   * - ``power netlist ports``
     - ``nobeoka_eq_pg.v`` has the same ports and ``VDD`` and ``VSS``
   * - ``lef signal pins against gds``
     - each LEF pin equals in layer and box the GDS pin shapes (datatype 251)
       that hold a label of its name (datatype 2)
   * - ``lef VDD pin``, ``lef VSS pin``
     - ``USE POWER`` and ``USE GROUND``, shapes on M8 and M9 only, the M9
       shapes equal to the GDS pin shapes of the net and the M8 shapes equal
       to its drawn M8 straps
   * - ``lef obstructions``
     - M1 to M7 obstructed over the whole outline, and no supply shape under
       an obstruction of its layer
   * - ``liberty CORNER VIEW pins against netlist``
     - for the max and the min view, one pin per port with the same
       direction, ``VDD`` and ``VSS`` as supply pins, the clock pins those
       of the SDC's clocks, and a clock-to-output arc on every output
   * - ``liberty CORNER max and min arcs``
     - the two views have the same pins, and each pin the same arcs by
       related pin and timing type
   * - ``liberty CORNER sessions``
     - no message while the flat and wrapper sessions read their constraints
   * - ``liberty CORNER setup``, ``liberty CORNER hold``
     - for each port and each rising and falling transition, the slack
       through the two views, less the flat slack, lies between -15 ps and
       +1 ps
   * - ``sdc func``, ``sdc shift``
     - the file reads on ``nobeoka_eq.v`` without any message and sources
       no other file

The flat timing reads ``nobeoka_eq.v``, the corner's SPEF and
``nobeoka_eq_func.sdc`` in OpenSTA. The model timing reads a wrapper netlist
that instantiates ``nobeoka_eq`` as a Liberty cell, with the max view read
by ``read_liberty -max`` and the min view by ``read_liberty -min``, and with
the same constraints at the wrapper ports. Their port delays count from a
register clock pin inside the block, so each delay is moved by that pin's
flat clock arrival, late for a maximum delay and early for a minimum one.
The wrapper keeps the global 5% derates for the port drivers and sets the
block instance's cell derate to 1.0, as the chip does.

Models against flat timing
--------------------------

``make handoff`` writes the tool's model (``write_timing_model``) and the
flat port slacks of the database in one OpenROAD session per corner, then
measures the tool's model in the wrapper, moves each arc by its port's
offset and reads the fitted views back (``flow/handoff_fit.py``). The table
gives the model's slack less the flat slack on the run 013 database, over
all compared port transitions, for the tool's model read as the chip now
reads it and for the fitted views.

.. list-table::
   :header-rows: 1

   * - corner
     - ports and check
     - tool's model (ps)
     - fitted views (ps)
   * - SS
     - inputs, setup
     - +14.7 to +23.6
     - -0.50
   * - SS
     - ``rst_n``, ``cfg_rst_n``, ``scan_in[2]``, setup
     - +237.7 to +285.0
     - -0.50
   * - SS
     - inputs, hold
     - +13.8 to +24.6
     - -0.50
   * - SS
     - outputs, setup
     - +8.3 to +21.0
     - -0.50
   * - SS
     - outputs, hold
     - +35.8 to +57.7
     - -0.50
   * - FF
     - inputs, setup
     - +10.4 to +17.5
     - -0.50
   * - FF
     - ``rst_n``, ``cfg_rst_n``, ``scan_in[2]``, setup
     - +151.0 to +166.9
     - -0.50
   * - FF
     - inputs, hold
     - +5.6 to +11.4
     - -0.50
   * - FF
     - outputs, setup
     - +2.2 to +9.1
     - -0.50
   * - FF
     - outputs, hold
     - +21.1 to +32.5
     - -0.50

The tool's model leaves out the 5% derates and holds the block's clock
latency in every check. Without the chip's derate on its clock-to-output
arcs, it also reads better in output setup, and its single clock-to-output
arc, from the latest path, reads up to 57.7 ps better in output hold. The
fit moves each arc by exactly the offset above plus 0.5 ps. The flat port
slacks of the fitting session (the database in OpenROAD) and of the check
(the hand-off netlist in OpenSTA) were equal on every port to the sixth
decimal of a ps, so every compared port reads 0.50 ps below flat timing.

The tables keep the tool's load dependence, so the fit holds exactly only at
the constraints' 5 fF output load and ``BUFx4_ASAP7_75t_R`` input drive. The
check compares no other load or drive.

Passing run
-----------

::

    PASS liberty ss max pins against netlist: 823 pins for 823 ports, 0 with another direction, supply pins ['VDD', 'VSS'], clock pins ['cfg_clk', 'clk'] for clocks on ['cfg_clk', 'clk'], 387 of 387 outputs with a clock-to-output arc
    PASS liberty ss min pins against netlist: 823 pins for 823 ports, 0 with another direction, supply pins ['VDD', 'VSS'], clock pins ['cfg_clk', 'clk'] for clocks on ['cfg_clk', 'clk'], 387 of 387 outputs with a clock-to-output arc
    PASS liberty ss max and min arcs: 825 and 825 pins, 0 with other arcs
    PASS liberty ss setup: 1638 port transitions between -15.0 and +1.0 ps of flat timing, model less flat from -0.50 ps (cfg_wdata[10] setup rise) to -0.50 ps (cfg_rdata[14] setup fall), 0 unconstrained in both
    PASS liberty ss hold: 1632 port transitions between -15.0 and +1.0 ps of flat timing, model less flat from -0.50 ps (ft_in_data[194] hold rise) to -0.50 ps (dec_symbol[2] hold rise), 6 unconstrained in both
    NOT CHECKED liberty ss: cfg_clk (clock port), clk (clock port), scan_en (held by case analysis), test_mode (held by case analysis)
    PASS liberty ff setup: 1638 port transitions between -15.0 and +1.0 ps of flat timing, model less flat from -0.50 ps (cfg_rdata[10] setup rise) to -0.50 ps (cfg_addr[3] setup rise), 0 unconstrained in both
    PASS liberty ff hold: 1632 port transitions between -15.0 and +1.0 ps of flat timing, model less flat from -0.50 ps (dec_symbol[8] hold fall) to -0.50 ps (smp_data[67] hold rise), 6 unconstrained in both
    handoff_check: 21 passed, 0 failed

The six unconstrained hold transitions are those of ``rst_n``, ``cfg_rst_n``
and ``scan_in[2]``, whose hold the constraints do not check.

Bad inputs
----------

Two copies of the run 013 hand-off folder were checked, each with one arc
changed by a short script.

- The SS max view's setup arc of ``smp_data[5]``, rising, lowered by 2.5 ps
  (``-109.8079`` to ``-112.3079``), which makes the model 2.0 ps optimistic.
  One item failed and the check exited 1::

    FAIL liberty ss setup: 1638 port transitions between -15.0 and +1.0 ps of flat timing, model less flat from -0.50 ps (cfg_wdata[10] setup rise) to +2.00 ps (smp_data[5] setup rise), 0 unconstrained in both; 1 outside: smp_data[5] setup rise flat 365.69 model 367.69 ps
    handoff_check: 20 passed, 1 failed

- The FF min view's clock-to-output table of ``dec_soft[3]``, rising,
  lowered by 19.5 ps at every load, which makes its hold 20.0 ps
  pessimistic. One item failed and the check exited 1::

    FAIL liberty ff hold: 1632 port transitions between -15.0 and +1.0 ps of flat timing, model less flat from -20.00 ps (dec_soft[3] hold rise) to -0.50 ps (smp_data[67] hold rise), 6 unconstrained in both; 1 outside: dec_soft[3] hold rise flat 134.37 model 114.37 ps
    handoff_check: 20 passed, 1 failed

The bad inputs of run 008 (a LEF pin moved, a constraint naming a missing
port, an SDC that sources another file) are below, under Run 008.

Not checked
-----------

- ``clk`` and ``cfg_clk`` carry the block's internal paths in flat timing,
  and ``test_mode`` and ``scan_en`` are held by case analysis, so their
  slacks are not compared.
- ``cfg_rst_n`` has setup arcs to ``clk`` and ``cfg_clk``. Both are moved by
  the offset of its worse slack, and the other arc is not compared.
- The hold arcs of ``scan_in[2]`` to ``cfg_clk`` keep the tool's figures,
  since flat timing checks no hold from ``clk`` to ``cfg_clk``.
- Only the constraints' drive and load are compared. The clock tree path
  arcs and the pin capacitances of the models are not compared with flat
  figures.
- There is no Liberty model of the ``shift`` mode, so shift timing through
  the models is not compared.
- The SPEF files are copies of the final extraction and are not read by
  the check. The netlists are not compared with the database beyond their
  port lists.
- The M8 supply shapes have no pin datatype in the GDS, so they are held to
  the drawn straps. The M8 and M9 obstructions are checked only for overlap
  with the supply pins.
- The GDS and the netlists are judged by sign-off (DRC, LVS, equivalence),
  not here.

Run 014
-------

On release 1.0.1 from a clean checkout (commit 82b92f4), ``make -j2 handoff
THREADS=2`` (3 min 9 s) and ``make handoff_check`` (60 s) passed 21 of 21
items with the lines above, and the four Liberty views equal run 013's byte
for byte.

Run 008
-------

The views of releases up to 1.0 had one Liberty view a corner, compared
within 40 ps either way. ``make -j2 handoff THREADS=2`` took 3 min 25 s and
``make handoff_check`` 1 min 6 s on a copy of the run 008 database.

``write_timing_model`` sets the constraints' derates aside. Every setup and
hold arc therefore holds the block's clock latency without its OCV derate,
and each output has a single clock-to-output arc, from its latest path,
which also serves hold. Against flat timing the model reads better at the
inputs and in output hold, and slightly worse in output setup. The table
gives the model's slack less the flat slack over all compared port
transitions of the run 008 database.

.. list-table::
   :header-rows: 1

   * - corner
     - ports
     - setup (ps)
     - hold (ps)
   * - SS
     - inputs
     - +15.0 to +23.5
     - +11.8 to +24.8
   * - SS
     - outputs
     - -10.6 to +3.4
     - +12.5 to +33.5
   * - FF
     - inputs
     - +11.3 to +17.8
     - +4.8 to +12.2
   * - FF
     - outputs
     - -9.0 to -2.5
     - +9.4 to +17.1

Against the same flat timing with the derates removed, the input arcs agree
within 3.2 ps, which places the input gap on the derates alone. The tolerance
is 40 ps, the largest difference of 33.5 ps (``cfg_ack`` hold at SS) with
about a fifth on top for the clock tree of another database.

::

    PASS lef signal pins against gds: 823 of 823 pins equal in layer and box to the labelled GDS pin shapes
    PASS lef VDD pin against gds: USE POWER, straps M8 20, M9 41, equal to the GDS straps
    PASS lef VSS pin against gds: USE GROUND, straps M8 21, M9 42, equal to the GDS straps
    PASS liberty ss setup: 1632 port transitions within 40.0 ps of flat timing, largest difference +23.5 ps (smp_data[84] setup rise), 0 unconstrained in both
    PASS liberty ss hold: 1632 port transitions within 40.0 ps of flat timing, largest difference +33.5 ps (cfg_ack hold rise), 0 unconstrained in both
    PASS liberty ff setup: 1632 port transitions within 40.0 ps of flat timing, largest difference +17.8 ps (smp_data[84] setup fall), 0 unconstrained in both
    PASS liberty ff hold: 1632 port transitions within 40.0 ps of flat timing, largest difference +17.1 ps (dec_soft[29] hold fall), 0 unconstrained in both
    PASS sdc func: 2 clocks, 0 messages reading it on the hand-off netlist
    PASS sdc shift: 2 clocks, 0 messages reading it on the hand-off netlist
    handoff_check: 17 passed, 0 failed

The flat session gives a setup WNS of +6.6 ps at SS, the figure of the run
008 sign-off.

Two copies of the hand-off folder were checked with one defect each set.

- ``dec_valid`` moved up by 48 nm in the LEF, and the SS
  setup constraint of ``ctl_commit`` for a rising input made 100 ps looser
  in the Liberty. Two items failed and the check exited non-zero::

    FAIL lef signal pins against gds: 822 of 823 pins equal in layer and box to the labelled GDS pin shapes; first: dec_valid LEF [('M6', (212.8, 58.224, 213.3, 58.256))] GDS [('M6', (212.8, 58.176, 213.3, 58.208))]
    FAIL liberty ss setup: 1632 port transitions within 40.0 ps of flat timing, largest difference +115.5 ps (ctl_commit setup rise), 0 unconstrained in both; 1 outside: ctl_commit setup rise flat 226.9 model 342.4 ps
    handoff_check: 15 passed, 2 failed

- In ``nobeoka_eq_func.sdc`` the minimum input delay of ``ctl_capture``
  named a port ``ctl_capture_n``, and ``nobeoka_eq_shift.sdc`` sourced the
  sign-off helper. Four items failed, the timing sessions included::

    FAIL liberty ss sessions: 2 messages reading the constraints: Warning 366: nobeoka_eq_func.sdc line 110, port 'ctl_capture_n' not found.
    FAIL sdc func: 2 clocks, 1 messages reading it on the hand-off netlist: Warning 366: nobeoka_eq_func.sdc line 110, port 'ctl_capture_n' not found.
    FAIL sdc shift: 2 clocks, 0 messages reading it on the hand-off netlist; reads other files: ['source /opt/signoff/sdc.tcl']
    handoff_check: 13 passed, 4 failed

The rising transition alone carries the Liberty defect. A first version of
the check compared each port's worst slack only, and the falling arc hid
it, so the check now compares both transitions.

Run 010
-------

On the final database of run 010 (commit 61f2910), ``make -j2 handoff
THREADS=2`` and ``make handoff_check`` passed 17 of 17 items::

    PASS lef signal pins against gds: 823 of 823 pins equal in layer and box to the labelled GDS pin shapes
    PASS lef VDD pin against gds: USE POWER, straps M8 20, M9 41, equal to the GDS straps
    PASS liberty ss setup: 1632 port transitions within 40.0 ps of flat timing, largest difference +23.7 ps (smp_data[47] setup rise), 0 unconstrained in both
    PASS liberty ss hold: 1632 port transitions within 40.0 ps of flat timing, largest difference +33.7 ps (cfg_ack hold rise), 0 unconstrained in both
    PASS liberty ff setup: 1632 port transitions within 40.0 ps of flat timing, largest difference +17.5 ps (smp_data[80] setup fall), 0 unconstrained in both
    PASS liberty ff hold: 1632 port transitions within 40.0 ps of flat timing, largest difference +17.1 ps (dec_soft[29] hold fall), 0 unconstrained in both
    handoff_check: 17 passed, 0 failed

The ports left out are the same as on run 008.

Run 011
-------

On the final database of run 011 (commit abaa5de), ``make -j2 handoff
THREADS=4`` and ``make handoff_check THREADS=4`` passed 17 of 17 items. The
views of this run are the released ones::

    PASS lef signal pins against gds: 823 of 823 pins equal in layer and box to the labelled GDS pin shapes
    PASS lef VDD pin against gds: USE POWER, straps M8 20, M9 41, equal to the GDS straps
    PASS liberty ss setup: 1632 port transitions within 40.0 ps of flat timing, largest difference +23.6 ps (smp_data[47] setup rise), 0 unconstrained in both
    PASS liberty ss hold: 1632 port transitions within 40.0 ps of flat timing, largest difference +33.4 ps (cfg_ack hold rise), 0 unconstrained in both
    PASS liberty ff setup: 1632 port transitions within 40.0 ps of flat timing, largest difference +17.5 ps (smp_data[80] setup fall), 0 unconstrained in both
    PASS liberty ff hold: 1632 port transitions within 40.0 ps of flat timing, largest difference +17.1 ps (dec_soft[29] hold fall), 0 unconstrained in both
    handoff_check: 17 passed, 0 failed

Run 012
-------

On the final database of run 012 (commit 562d314, one ``make signoff`` from
an empty build folder), ``make -j2 handoff THREADS=4`` and ``make
handoff_check THREADS=4`` passed 17 of 17 items, with the same largest
differences against flat timing as in run 011 (+23.6 and +33.4 ps at SS,
+17.5 and +17.1 ps at FF, setup and hold), and the same ports left out.

IR drop estimate on the placed database
=======================================

A static IR analysis of both rails ran on the repaired placement, before
any clock tree or routing, to size the power grid against design review
finding R8. Power comes from the bench's workload at the SS corner with the
memory figures of the specification (Power) added, and each rail is fed from
16 um bumps 50 um apart. VDD drops 20.66 mV (3.28%) and VSS 16.59 mV
(2.63%), against the limit of 3% per rail. Over the positions that the
block can take under the bump map, the worse rail reads 2.6 to 3.9%. The
grid as built does not hold the limit, so R8 stays open.

This is the project's own estimate on the placed database. Sign-off's ir check judges
the routed block.

Run
---

- database: ``build/placed.odb`` of run 006 (commit d6c30d2)
- command: ``make ir THREADS=4`` (the target is in ``ir.mk``, which the
  Makefile includes)
- time: 5 min 49 s, of which about 2 min build the traced bench (only when
  the RTL or bench change), 1.5 min measure the activity and 2.5 min are
  OpenROAD
- outputs in ``build/ir``: ``ir_placed.log``, ``power.rpt``, the voltage of
  every supply pin (``VDD.voltage.csv``, ``VSS.voltage.csv``), the feed
  points (``VDD.vsrc``, ``VSS.vsrc``, ``power_sources.toml``) and a heat map
  of each rail

The make target exits with an error while a rail is over the limit, as it
does now. From ``build/ir/ir_placed.log``::

    activity: 4113 cycles, flops 4113 of 4113 (100.0%), input ports 434 of 434, clock gates 16 of 16
    power: total 72.11 mW, sequential 8.97, combinational 47.60, clock 0.01, memories 15.53 (Liberty)
    power: 13.50 mW added for 5 memories, 85.61 mW in all
    bumps VDD: 8 bumps, 32 feed points on M9, lattice shifted by {0 0} um
    bumps VSS: 8 bumps, 32 feed points on M9, lattice shifted by {0 0} um
    ir VDD: worst drop 20.66 mV (3.28% of 0.63 V) at u_capture.g_bank\[0\].u_soft_mem.u_ram (M1, 202.76, 83.62 um), limit 3%
    ir VSS: worst drop 16.59 mV (2.63% of 0.63 V) at u_model_store.u_store.u_ram (M1, 33.36, 12.58 um), limit 3%
    FLOW ERROR: static drop over 3% on VDD

Activity
--------

The bench may not write files, so ``scripts/trace_top.sv`` instantiates it
and dumps the design, and Verilator runs ``+test=workload +period_ns=0.9035``
through it. A small model of ``ICGx1_ASAP7_75t_L`` stands beside it. The
window is the bench's own throughput measurement: 4,113 cycles from 822.6 ns
to 4,540.8 ns, with a valid random word every cycle, a committed model and
the feedthrough valid 15 cycles in 16. ``scripts/activity_from_vcd.py``
gives every register and port bit its toggles per cycle and its duty, under
the name that its flop has in the netlist
(``u_datapath.g_l1_pos[3].sample_q[5]``). The IR script sets these on the
flop outputs, the input ports and the clock gate outputs, and OpenSTA
propagates them through the logic. Scan flops have only QN, so the duty is
inverted there.

.. list-table::
   :header-rows: 1

   * - object
     - measured
     - of
   * - flops
     - 4,113 (100%)
     - 4,113
   * - input ports other than clocks
     - 434
     - 434
   * - clock gate outputs
     - 16
     - 16

The script fails if fewer than 90% of the flops get a measured activity.
The datapath and feedthrough registers toggle 0.46 to 0.50 times a cycle,
because the bench's samples are uniform random, and the model registers do
not toggle. The mean over all flops is 0.34.

Power
-----

.. list-table::
   :header-rows: 1

   * - group
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - sequential
     - 7.07
     - 1.80
     - 0.10
     - 8.97
   * - combinational
     - 27.06
     - 20.05
     - 0.49
     - 47.60
   * - clock
     - 0.01
     - 0
     - 0.00
     - 0.01
   * - memories, Liberty views
     - 14.89
     - 0
     - 0.64
     - 15.53
   * - memories, fixed figures
     -
     -
     -
     - 13.50
   * - total
     -
     -
     -
     - 85.61

The memories' Liberty views are typical-only and give each memory 3.1 mW,
nearly all of it on the clock pin, which toggles every cycle. The
specification's 3.0 mW for each capture memory and 1.5 mW for the model
store come on top, as sign-off's ``macro_mw`` does. The script reads them
from the sign-off limits and sets them with ``set_pdnsim_inst_power``, which
adds to the power that OpenSTA gives the instance (a setting of 0 left the
drop unchanged). Each capture memory therefore draws 6.1 mW on 702 um2.

The 85.6 mW over the core of 208.98 x 102.33 um is 4.0 W/mm2, twice the
2 W/mm2 of finding R8. R8's 4.3 W/mm2 over the capture memories is 3.0 mW
each, where sign-off counts 6.1 mW (8.7 W/mm2).

Bumps
-----

Each rail has its bumps on a 50 um square lattice, and the VSS lattice sits
25 um from the VDD lattice in both directions, so that bumps of opposite
rails are 35.4 um apart. The M8 and M9 straps repeat every 10 um, which
divides the bump pitch. ``scripts/bumps.tcl`` therefore places the lattice
so that every pad is centred 0.9 um from the midpoint of two straps of its
own rail in both directions. Each 16 um pad then covers two M9 and two M8
straps of its rail and feeds the M9 straps at their four crossings, where
the via stacks take the current down. The first VDD bump stands a quarter
pitch or more from the die corner, which gives both rails eight bumps.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres (um)
     - feed points
   * - VDD
     - x = 13.26, 63.26, 113.26, 163.26 and y = 13.26, 63.26
     - 32 on M9
   * - VSS
     - x = 38.26, 88.26, 138.26, 188.26 and y = 38.26, 88.26
     - 32 on M9

Each point is given to ``analyze_power_grid`` in a voltage source file as a
1.6 um square, the strap width, around the crossing.

Drop
----

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - of 0.63 V
     - limit
     - where
     - worst standard cell
   * - VDD
     - 20.66 mV
     - 3.28%
     - 3%
     - north-east soft memory, 44 um from the nearest VDD bump
     - 16.30 mV at (69.5, 47.8) um
   * - VSS
     - 16.59 mV
     - 2.63%
     - 3%
     - model store, 26 um from the nearest VSS bump
     - 16.13 mV at (68.9, 48.1) um

.. figure:: ir_placed_vdd.png

   VDD drop on the M1 rails, in 10 um bins, with the memories outlined. The
   north-east corner has no VDD bump within 40 um.

The memories are the hot spots. PSM joins the 56 supply bars of a memory to
one node at its centre, so a memory's figure is close to the mean over its
bars.

The layers above a level were then made ideal in turn, to see where the drop
lies. With M8, M9 and their vias ideal, the worst drop falls to 12.8 mV on
VDD and 12.0 mV on VSS, both at a cluster of tree cells near (69, 48) um,
and the memories drop 5.6 mV at most. With every layer from M5 up ideal,
the memories drop 1.4 mV at most, but VDD still drops 12.1 mV in the top
row of the west pin gap (x = 2 to 5 um, y = 61.29 um), where the input
buffers sit. The M5 strap at
x = 2.59 um there has no via stack to the rails, the one at x = 7.99 um has
them only above y = 54.8 um, and the floorplan's log reports the row itself
losing its vias::

    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (2.6520 um, 61.2890 um) for VDD
    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (8.0520 um, 61.2890 um) for VDD

The same warning stands for five more places at that height, two of them
in the west gap and three in the east gap.

Other cases
-----------

The cases below change one thing each from the run above. They ran in
scratch sessions that source ``scripts/ir_placed.tcl`` on the same database
and then analyse again, and the analysis prints their drops to three
digits.

.. list-table::
   :header-rows: 1

   * - case
     - VDD
     - VSS
   * - as run
     - 20.66 mV (3.28%)
     - 16.59 mV (2.63%)
   * - M8 and M9 at sign-off's 0.01 kohm/um (0.40 ohm/sq) in place of 8.4e-3
       and 8.9e-3
     - 22.8 mV (3.62%)
     - 18.1 mV (2.87%)
   * - lattice moved by 0 to 40 um in steps of 10 um in x and y, 25 positions
     - 14.4 to 20.7 mV (2.29 to 3.29%)
     - 14.9 to 24.5 mV (2.37 to 3.89%)
   * - the sources that ``flow/power_sources.tcl`` writes for sign-off
     - 18.3 mV (2.90%)
     - 24.3 mV (3.86%)
   * - propagated activity capped at one transition per cycle
     - 19.2 mV (3.05%)
     - 15.9 mV (2.52%)
   * - memories at the fixed figures alone (added power set to the figure
       less the Liberty power)
     - 16.1 mV (2.56%)
     - 15.8 mV (2.51%)
   * - both of the above
     - 13.8 mV (2.19%)
     - 7.8 mV (1.23%)
   * - M8 and M9 at half the resistance, as twice the strap metal would give
     - 14.8 mV (2.35%)
     - 14.3 mV (2.27%)
   * - the same, lattice moved by (10, 10) um
     - 15.3 mV (2.43%)
     - 16.3 mV (2.59%)

- 10 of the 25 lattice positions put a rail over 3%, VDD in 3 and VSS in 7.
  The worst is (10, 10) um, where VSS reads 3.89% at the model store
  (``make ir IR_BUMP_SHIFT="10 10"`` gives 24.52 mV), and the best (20, 40)
  um reads 2.60% on its worse rail. The
  block's position under the chip's bump map is not known yet, and its
  outline is not a multiple of the bump pitch, so the grid has to hold the
  worst position.
- Propagation through the carry-save trees gives 23% of the gate outputs
  more than one transition per cycle, and some over ten. A zero-delay
  simulation cannot exceed one, so the capped case bounds what sign-off's
  netlist activity will give. Cell power falls from 72.1 to 49.0 mW, but
  the drop at the memories hardly moves, and the worst position still reads
  3.62% on VSS.
- Halving the resistance of the M8 and M9 mesh brings both rails under 3% at
  both positions tried, with the propagated activity. The technology LEF
  allows M8 and M9 at most 2.0 um wide (PDN-0107 for a request of 3.2), so
  twice the metal means straps at a 5 um pitch. This was modelled by the
  layer resistance alone, which leaves out the added vias. Rebuilding the
  grid in the scratch session stopped with ORD-2008, so the real grid
  change has to be measured after ``make floorplan``.

Checks that fail
----------------

- ``make ir IR_DB=build/no_such.odb`` stops with
  ``FLOW ERROR: build/no_such.odb is missing``.
- An activity table without the feedthrough registers stops with
  ``FLOW ERROR: measured activity covers 87.6% of the flops, under 90%``.
- A table line with a missing field stops with ``FLOW ERROR: ...: unparsed
  line: u_capture.armed_q 0.5``.
- ``scripts/activity_from_vcd.py`` stops on a marker that is not in the
  trace, on a trace cut short (``unparsed value change: b``), and on a
  window that does not close.
- A rail over the limit ends the make target with an error, as above.

What was estimated
------------------

- The placed database has no clock tree. The clock net's switching (1.24 to
  1.65 pF of pins ahead of the clock gates, about 0.7 mW at 0.63 V before
  any wire) and the tree buffers are not counted, since the port drives the
  net.
- Signal wires are estimated from placement (``estimate_parasitics
  -placement``), and the supply grid is the floorplan's, with no decap.
- Activity is measured at the registers and ports only, and propagated by
  OpenSTA. Glitches are not modelled, and the propagation overstates deep
  XOR logic, as the capped case shows.
- The samples are uniform random, which is close to the most switching that
  the datapath can see.
- Memory power rests on the typical-only Liberty views and the
  specification's fixed figures, so every memory figure here is an
  estimate.
- Only the SS corner was run. Current density was not checked.
- M8 and M9 take the resistance of the platform's extraction rules
  (0.336 and 0.356 ohm/sq). Sign-off takes 0.40 ohm/sq for both, which
  reads 0.34 points higher on VDD.

Open
----

- The grid must be strengthened before routing. The estimate points to
  twice the M8 and M9 metal (5 um pitch), which has to be measured on a new
  floorplan at the worst lattice position (``IR_BUMP_SHIFT="10 10"``).
- The missing M2 to M5 via stacks at the top rows of the west and east pin
  gaps cost about 12 mV locally, and should be restored whatever the mesh.
- A cluster of tree cells near (69, 48) um keeps 12.8 mV even under an
  ideal mesh, on the propagated activity. It is the next place to look once
  the netlist activity of sign-off is available.
- Sign-off needs the same sources as this estimate. ``make ir`` writes
  ``build/ir/power_sources.toml`` with ``sources.VDD`` and ``sources.VSS``
  for the ``[power]`` table of the sign-off configuration.
  ``flow/power_sources.tcl`` writes a different set (VDD at 25 + 50i um,
  three points along each strap), which reads 3.86% on VSS here. One of
  the two patterns should be kept.

Against sign-off
----------------

The sign-off power check of run 008 read 54.3 mW at SS on the routed block,
against the 85.6 mW of this estimate. Both add the specification's memory
figures (13.5 mW in all) to the memories' Liberty power, since the sign-off
``macro_mw`` entries are added to each instance, so the memories are counted
alike (29.0 mW in sign-off, 15.5 + 13.5 mW here). The gap is in the logic.

.. list-table::
   :header-rows: 1

   * - group
     - this estimate (mW)
     - sign-off, run 008 (mW)
   * - combinational
     - 47.60
     - 13.82
   * - sequential
     - 8.97
     - 6.64
   * - clock
     - 0.01 (no tree yet)
     - 4.78
   * - memories
     - 29.03
     - 29.02

Sign-off annotates every pin (191,639) from its own gate-level simulation of
the workload. This estimate annotates the registers and ports only, and
OpenSTA propagates the rest under an independence assumption, which over
the adder and XOR trees of the datapath gives about 3.4 times the simulated
combinational power. The drop scales with it, so the 3.28% here stood
against 1.77% at sign-off.

The estimate is retired as a figure. ``make ir`` stays as a design-time tool
for sizing the grid and for the bump feed points that the sign-off
configuration takes, and its drop is read as an upper bound. Every IR figure
in the documents is the sign-off figure of a named run.

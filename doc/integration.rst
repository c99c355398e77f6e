Nobeoka-EQ integration notes
============================

Nobeoka-EQ (``nobeoka_eq``) goes into the chip as a hard block. The chip
carries 48 of them, six to each 53.125 GBd lane, and each one handles eight
symbols in every cycle of its 1.1068 GHz clock. The block is one flat ASAP7
layout with five memory macros. Its signals are routed on M2 to M7, under a
mesh on M8 and M9 that carries power only.

Figures marked run 008 come from the final database of that run (commit
cf2453c) and its whole sign-off run, and figures marked run 011 from the
closing run (commit abaa5de), which signed off with ``SIGNOFF PASS`` and is
the database of release 1.0. Run 012 (commit 562d314, the release's build
inputs) rebuilt that database from an empty build folder in one ``make
signoff`` and gave every run 011 figure again, as did runs 013 (release 1.0)
and 014 (release 1.0.1). Figures marked run 013 come from the timing models
fitted on that run's database. The pin map and the outline are the same in
these runs. The other figures are requirements of the specification or
settings of the flow.

Outline
-------

The outline has been fixed since RTL freeze. The origin is the lower-left
corner of the die, and every coordinate in these notes is in um from it, as
in the DEF and the LEF.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 213.30 x 106.65 um (22,748 um2), from (0, 0) to (213.30, 106.65)
   * - core
     - 208.98 x 102.33 um, from (2.16, 2.16) to (211.14, 104.49)
   * - margin
     - 2.16 um between die and core on every side
   * - rows
     - 0.270 um high on the 0.054 um ``asap7sc7p5t`` site
   * - utilization
     - 49.7% after routing, memories counted (run 008)

The memories stand where the specification's Floorplan section puts them.
The chip needs their positions for two reasons. They hold the points of
worst supply drop, and they are empty cells in the GDS (see Views).

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - lower-left corner (um)
     - orientation
   * - ``u_capture.g_bank[0].u_sample_mem.u_ram``
     - ``fakeram_256x64``
     - (2.160, 62.448)
     - mirrored (FN)
   * - ``u_capture.g_bank[1].u_sample_mem.u_ram``
     - ``fakeram_256x64``
     - (2.160, 2.160)
     - mirrored (FN)
   * - ``u_capture.g_bank[0].u_soft_mem.u_ram``
     - ``fakeram_256x64``
     - (194.400, 62.448)
     - N
   * - ``u_capture.g_bank[1].u_soft_mem.u_ram``
     - ``fakeram_256x64``
     - (194.400, 2.160)
     - N
   * - ``u_model_store.u_store.u_ram``
     - ``fakeram7_128x64``
     - (25.002, 2.160)
     - mirrored (FN)

Pins
----

Every signal pin is a rectangle on the die edge, 0.5 um deep and as wide as
the minimum width of its layer (0.024 um on M4 and M5, 0.032 um on M6 and
M7). West and east pins are on M4 and M6, north and south pins on M5 and M7,
and pins on one layer are at least two tracks apart. The table gives the
pins of the DEF of run 008, which the LEF of that run repeats. The span is
in y on the west and east edges and in x on the north and south edges.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layers (pins)
     - span (um)
   * - samples
     - ``smp_valid``, ``smp_data[107:0]``
     - west
     - M4 (66), M6 (43)
     - 45.264 to 61.356
   * - controls
     - ``ctl_commit``, ``ctl_capture``
     - west
     - M6 (1), M4 (1)
     - 53.196 to 53.520
   * - core clock and reset
     - ``clk``, ``rst_n``
     - west
     - M4 (1), M6 (1)
     - 53.200 to 53.436
   * - decisions
     - ``dec_valid``, ``dec_symbol[15:0]``, ``dec_soft[63:0]``
     - east
     - M4 (48), M6 (33)
     - 45.264 to 61.328
   * - feedthrough in
     - ``ft_in_valid``, ``ft_in_data[255:0]``
     - north
     - M5 (257)
     - 59.052 to 189.132
   * - feedthrough out
     - ``ft_out_valid``, ``ft_out_data[255:0]``
     - south
     - M5 (257)
     - 59.052 to 189.132
   * - configuration
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_write``,
       ``cfg_ack``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``,
       ``cfg_rdata[31:0]``
     - south
     - M5 (47), M7 (34)
     - 46.736 to 53.776
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - M5 (19), M7 (15)
     - 53.820 to 56.796
   * - supply
     - ``VDD``, ``VSS``
     - top face
     - M9 (41 VDD, 42 VSS straps)
     - x = 4.16 to 209.16, full core height

The order of the pins along each edge is fixed by ``flow/pins.tcl``.

- West, from north to south: ``smp_valid``, ``smp_data[0]`` to
  ``smp_data[53]``, ``ctl_commit``, ``clk``, ``rst_n``, ``ctl_capture``, then
  ``smp_data[54]`` to ``smp_data[107]``. Every west pin lies in the gap
  between the two sample memories (y = 44.16 to 62.45), so none stands in
  front of a memory.
- East, from north to south: ``dec_symbol[0]`` to ``dec_symbol[15]``,
  ``dec_valid``, then ``dec_soft[0]`` to ``dec_soft[63]``.
- South, from west to east: the configuration port in the order of the
  table, each bus from bit 0 up, then ``test_mode``, ``scan_en``,
  ``scan_in[0]`` to ``scan_in[15]`` and ``scan_out[0]`` to ``scan_out[15]``.
  Neighbouring pins alternate between M5 and M7. The configuration port
  starts just east of the model store's pin channel.
- North and south: ``ft_in_valid`` and ``ft_out_valid`` at x = 59.052, then
  bit 0 to bit 255 from west to east. Bit k leaves on the south edge at
  exactly the x where it enters on the north edge (all 257 bits in run 008).
  Blocks stacked north to south in the same orientation and aligned in x
  therefore connect by straight M5 wires.

The pins that the chip must treat individually stand at these positions
(run 008).

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - layer
     - position (um)
   * - ``clk``
     - west
     - M4
     - y = 53.436
   * - ``rst_n``
     - west
     - M6
     - y = 53.200
   * - ``ctl_commit``
     - west
     - M6
     - y = 53.520
   * - ``ctl_capture``
     - west
     - M4
     - y = 53.196
   * - ``cfg_clk``
     - south
     - M7
     - x = 46.736
   * - ``cfg_rst_n``
     - south
     - M5
     - x = 46.764
   * - ``test_mode``
     - south
     - M5
     - x = 53.820
   * - ``scan_en``
     - south
     - M5
     - x = 53.964

The closest pin pitch in run 008 is 0.144 um (M5, south edge), and 0.240 um
or more on the west and east edges.

Clocks
------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``cfg_clk``
     - relation
   * - ``func``
     - 903.5 ps (1.1068 GHz)
     - 4 ns (250 MHz)
     - asynchronous
   * - ``shift``
     - 10 ns, tester clock
     - 10 ns, the same tester clock
     - one clock, in phase at the pins

The block is signed off with a setup uncertainty of 27 ps on ``clk`` and
120 ps on ``cfg_clk``, and a hold uncertainty of 10 ps on both. The jitter
of the chip's clocks must fit within these figures.

In ``func`` the two clocks are asynchronous. Every path between them inside
the block ends in a two-stage synchronizer or carries data that the
configuration handshake holds stable, so the chip needs no phase relation
between the two pins. There are no generated or divided clocks.

``clk`` enters at the west pin and drives one tree rooted near the core
centre. ``cfg_clk`` enters at the south pin and drives a small tree at the
configuration port. The port budgets below count from the mean clock arrival
at the port registers, not from the pin. For ``clk`` that arrival was 271.0
ps at SS, 201.2 ps at TT and 162.6 ps at FF, counted from the clock edge at
the input of the modelled port driver, with every port register within 24.8
ps of the mean at SS (run 008). The chip's clock must therefore reach the
``clk`` pin earlier, by about this insertion delay, than it reaches the chip
registers that exchange data with the block. The Liberty views carry the
insertion delay in their arcs.

In ``shift`` the tester clock drives both pins in phase. Paths between the
two domains are then timed like any other, and the scan chains cross from
one domain to the other through a lockup latch. The block delays its
``cfg_clk`` root so that the ``cfg_clk`` registers are clocked with the
``clk`` registers that they exchange data with (the Clock tree section of
the specification). In run 011 the ``cfg_clk`` registers arrive on average
14.1 ps after the ``clk`` registers at SS and 3.7 ps at FF (sign-off's means
of all registers of each clock). The chip must drive both pins from
one tester clock with matched delay, because any difference between the
two pins moves this relation one for one. In ``func`` the delay only
lengthens the ``cfg_clk`` insertion delay. The configuration budgets count
from that clock's own mean arrival, and the Liberty views include it.

Port budgets
------------

The budgets are those of the specification's Modes and constraints section,
as the timing constraints set them. A delay outside the block counts from
the mean clock arrival at the port registers, every minimum delay is 0, and
the inside budget is the period less the outside delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - clock
     - outside (ps)
     - inside (ps)
   * - ``func``
     - ``smp_valid``, ``smp_data`` in
     - ``clk``
     - 360
     - 516.5
   * - ``func``
     - ``ctl_commit``, ``ctl_capture`` in
     - ``clk``
     - 500
     - 376.5
   * - ``func``
     - ``ft_in_valid``, ``ft_in_data`` in
     - ``clk``
     - 450
     - 426.5
   * - ``func``
     - ``dec_valid``, ``dec_symbol``, ``dec_soft`` out
     - ``clk``
     - 400
     - 476.5
   * - ``func``
     - ``ft_out_valid``, ``ft_out_data`` out
     - ``clk``
     - 450
     - 426.5
   * - ``func``
     - ``scan_in`` in, ``scan_out`` out (no functional path)
     - ``clk``
     - 450
     - 426.5
   * - ``func``
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` in,
       ``cfg_ack``, ``cfg_rdata`` out
     - ``cfg_clk``
     - 1600
     - 2280
   * - ``shift``
     - ``rst_n``, ``smp_*``, ``ctl_*``, ``ft_in_*``, ``scan_in`` except
       bit 2 in, ``dec_*``, ``ft_out_*``, ``scan_out`` out
     - ``clk``
     - 2000
     - 7973
   * - ``shift``
     - ``cfg_rst_n``, ``cfg_req``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``, ``scan_in[2]`` in, ``cfg_ack``, ``cfg_rdata`` out
     - ``cfg_clk``
     - 2000
     - 7880

The budgets assume that every input, the clock pins included, is driven by
``BUFx4_ASAP7_75t_R`` and that every output drives 5 fF. The Liberty views
give the clock-to-output arcs for other loads (see Timing models). Every signal port has a port
buffer (run 011). As the interface
note states, every output changes only after a rising edge of its clock.

The minimum delay of 0 means that an input may not change before the mean
clock arrival at the port registers. The input hold margin is small
(+2.6 ps at FF in run 008, from ``smp_data[22]``), so the chip must not
clock its launching registers ahead of the block's port registers by more
than its own shortest clock-to-pin delay.

The reset pins are asynchronous in ``func``. The block bounds its own path
from each reset pin to the first synchronizer stages to 903.5 ps. The chip
needs no timing on them beyond holding them low for 8 cycles (see Resets).
In ``shift`` the resets bypass their synchronizers and are ordinary inputs
with the 2000 ps budget. ``test_mode`` and ``scan_en`` are static in both
modes and have no budget. Scan capture is therefore not timed at speed, and
the test program must run its capture cycles at the 10 ns shift period and
change ``scan_en`` while the scan clock is stopped.

Where two blocks abut north to south, ``ft_out`` of the upper one feeds
``ft_in`` of the lower one directly. Each side may use its whole inside
budget of 426.5 ps, so the path between them has 903.5 - 2 x 426.5 - 27 =
23.5 ps for the wire and for the amount by which the lower block's clock
arrives ahead of the upper block's. In run 008 the feedthrough outputs had
+29.4 ps of setup slack at SS beyond their budget, which adds to that margin.
For hold, the upper block's outputs change no sooner than 10 ps after its
own clock arrival. The lower block's clock may therefore lag the upper
block's by at most 10 ps plus the output hold slack (+36.4 ps at FF on the
worst output in run 008).

Resets
------

Each reset pin is asynchronous and acts through a two-stage synchronizer in
its own clock domain. The interface note (Resets) gives the behaviour at the
ports, and the chip must follow this sequence.

1. Start both clocks, and hold ``test_mode``, ``scan_en`` and ``cfg_req``
   low.
2. Pull ``rst_n`` and ``cfg_rst_n`` low for at least 8 cycles of their own
   clocks (7.2 ns of ``clk``, 32 ns of ``cfg_clk``). ``clk`` must run during
   a configuration reset as well, because the core side of the handshake is
   reset through a synchronizer in the ``clk`` domain.
3. Release the resets in either order. A reset released between two rising
   edges takes effect at the second rising edge after the release, and the
   block accepts transfers from the third edge on. A configuration access
   made while the core is still in reset is held and made exactly once
   after it.
4. Until a model set is committed, the active model is the zero model. Every
   soft value is then 0 and every decision is level 3 (``10``).
5. Firmware writes the model sets into the store, starts a load by writing
   ``LOAD``, waits for ``SHADOW_COMPLETE`` with ``LOAD_BUSY`` clear in
   ``STATUS``, and then the chip commits through ``ctl_commit``. The store
   keeps its contents through both resets, but nothing initializes it at
   power-up.

.. list-table::
   :header-rows: 1

   * - condition
     - effect
   * - ``rst_n`` low alone
     - ``dec_valid`` and ``ft_out_valid`` are 0, and no sample word, commit,
       trigger or feedthrough word is accepted. The active model becomes the
       zero model. The load, the capture unit, the shadow-complete bit, the
       staging register and the sticky flags are cleared, and
       ``CORE_RESET`` is set. The model store and capture memory keep their
       contents, and the feedthrough data keeps passing. ``dec_symbol`` and
       ``dec_soft`` are not specified in reset and for 8 cycles after it,
       and ``ft_out_valid`` stays 0 for 2 cycles after it.
   * - ``cfg_rst_n`` low alone
     - ``cfg_ack`` and ``cfg_rdata`` are 0 and no request is accepted. A
       held access is cancelled, and one already issued to a memory or
       register finishes without an acknowledge. The datapath, model, load,
       capture and status are not affected. The host keeps ``cfg_req`` low
       throughout.
   * - ``test_mode`` = 1
     - Both synchronizers are bypassed, so the resets act directly from
       their pins and the tester controls them. This is for test only. In
       functional operation ``test_mode`` is tied to 0.

Latency and slice alignment
---------------------------

A word sampled by the port registers at edge n has its decisions launched
on ``dec_*`` at edge n + 8, so the latency from sample to decision is 8
cycles. It is the same for every word and every slice, and ``dec_valid``
at edge n + 8 equals ``smp_valid`` sampled at edge n. The bench measured 8
on every word (run 008). The feedthrough has exactly two register stages,
so ``ft_out_*`` launched at edge n + 1 equals ``ft_in_*`` sampled at
edge n.

Samples 5 to 12 of a word are the slice's eight symbols, and samples 0 to 4
and 13 to 17 are the five symbols on either side, which belong to the
neighbouring slices. For the first and the last slice of a lane these lie in
the previous and the next cycle of the lane, so the chip must hold one cycle
of the lane to form them.

The six slices of a lane switch to a new model set on the same word only if
each of them takes ``ctl_commit`` on the same edge. The chip must guarantee
the following.

- All six slices run on one ``clk`` from one tree, so that edge n is the
  same edge in all of them.
- ``ctl_commit`` is launched on one ``clk`` edge and reaches every slice
  between 0 and 500 ps after the mean arrival of that edge at the slice's
  port registers. Every slice then samples it at the following edge,
  edge n. The spread of the six clock arrivals and of the six wires must
  fit in that window.
- Every slice is ready. A slice accepts the commit only when its shadow set
  is complete, no load is running and the core is out of reset. Otherwise
  it keeps its old set and sets ``COMMIT_IGNORED`` while the others switch.
  Firmware therefore loads the same set into all six, checks
  ``SHADOW_COMPLETE`` and ``LOAD_BUSY`` in each before the commit, and
  checks ``COMMIT_IGNORED`` in each after it.

The words sampled at edge n + 1 and later are then computed with the new set
in all six slices, and their decisions leave on the same edge. A pulse of one
cycle is the intended use. A second commit within the 8 cycles after an
accepted one commits the same set again. ``ctl_capture`` has the same
budget, and six armed slices that take it on the same edge capture the same
words.

Power
-----

The block's own grid runs from the M1 and M2 rails through M5, M6 and M7
straps to a mesh on M8 and M9 that carries power only. The chip connects to
the M9 straps, which are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - gap between VDD and VSS (um)
     - pitch of one rail (um)
     - straps (run 008)
   * - M8
     - horizontal
     - 1.6
     - 0.9
     - 5.0
     - 20 VDD, 21 VSS, across the core width
   * - M9
     - vertical
     - 1.6
     - 0.9
     - 5.0
     - 41 VDD, 42 VSS, y = 2.151 to 104.499

Both layers have an offset of 2.0 um from the core origin in
``flow/config.tcl``. In the DEF of run 008 the first strap is VSS, centred
at 4.16 um, and the VDD strap follows 2.5 um further on. VSS straps
therefore lie at 4.16 + 5k um and VDD straps at 6.66 + 5k um, in x on M9 and
in y on M8.

For the IR analysis each rail is fed from bumps 50 um apart, each a 16 um
pad (``scripts/bumps.tcl``). A pad feeds the M9 straps of its rail that lie
wholly beneath it, at every crossing with an M8 strap of the same rail under
it, which gives nine feed points for each bump. The VSS lattice is offset
from the VDD lattice by half a bump pitch in x and in y.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres, x (um)
     - bump centres, y (um)
     - feed points
   * - VDD
     - 15.41, 65.41, 115.41, 165.41
     - 15.41, 65.41
     - 72
   * - VSS
     - 40.41, 90.41, 140.41, 190.41
     - 40.41, 90.41
     - 72

The sign-off configuration lists these feed points, which
``scripts/bumps.tcl`` gives on the grid of run 008 with no offset of the
chip's bump map from the lattice. Where the chip's bumps land elsewhere,
the offset goes into ``bump_shift`` in ``scripts/bumps.tcl``, the feed
points are generated again by ``make ir`` and the IR check is run again.

The static IR drop of the block at sign-off is its own drop from ideal
supplies at those feed points, at SS with the workload's activity (run 008;
run 011 read 1.76%, 11.1 mV, on the worse rail).
The specification's limit is 3% per rail (18.9 mV of 0.63 V) for the whole
path. The drops of the block and of the chip add, so the chip's grid and
bumps up to the feed points may drop only what the block leaves.

.. list-table::
   :header-rows: 1

   * - rail
     - block drop (run 008)
     - worst point
     - left for the chip
   * - VDD
     - 1.75% (11.0 mV)
     - soft memory of bank 0, (202.76, 83.62)
     - 1.25% (7.9 mV)
   * - VSS
     - 1.77% (11.1 mV)
     - model store, (33.36, 12.58)
     - 1.23% (7.8 mV)

The block draws 54.3 mW at SS with the workload (run 008), or about 86 mA
through each rail. Of this, 29.0 mW is memory power, taken from the memory
Liberty views with 3.0 mW added for each capture memory and 1.5 mW for the
model store, and 4.8 mW is clock power. Both the power and the drop are
estimates (see Views).

Keep-outs and routing over the block
------------------------------------

- The LEF abstract obstructs M1 to M7 over the whole outline, and the
  threshold-voltage implant layers as well. On M8 and M9 it obstructs the
  outline less the supply straps, which are the ``VDD`` and ``VSS`` pins.
  Chip wires may not cross the block on any of these layers. They reach each
  signal pin from outside the die edge on the pin's own layer.
- Inside the block signals use M2 to M7. In run 008 no signal wire lies on
  M1, M8 or M9, and sign-off found no net above M7.
- M8 and M9 hold only the VDD and VSS mesh, 1.6 um straps with gaps of
  0.9 um, so there is no room for chip wires on them. The chip puts nothing
  of its own on M8 or M9 over the block. It connects from above, through V9
  from the Pad layer onto the M9 supply straps at the bump sites. The Pad
  layer is the only layer the abstract leaves free, and any chip wiring on
  it must keep clear of those sites.
- The rows are filled, with taps and fillers in every row, and the margin
  between die and core holds no cells. Apart from the pins and the wires
  that reach them, every shape of the block stays at least 1.69 um from the
  north edge and 2.13 um from the other edges (run 008).

Views
-----

``make handoff`` collects the views of the final database into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the whole layout, with the standard cells of the kit's GDS. The
       memories are empty cells, since the kit has no layout for them.
   * - LEF abstract
     - outline, signal pins, the M8 and M9 supply straps as ``VDD``
       (``USE POWER``) and ``VSS`` (``USE GROUND``) pins, and the
       obstructions above
   * - Liberty, SS and FF, max and min
     - timing models of the ``func`` mode with ``test_mode`` and
       ``scan_en`` at 0, written from the final database and its SPEF
       without the input drive, so that the chip adds its own, and fitted
       to flat timing (see Timing models)
   * - netlist
     - Verilog of the final database without power pins, with fill and
       taps left out
   * - netlist with power pins
     - the same with the ``VDD`` and ``VSS`` connections of every cell, and
       the tap cells, but no fillers
   * - SPEF, SS and FF
     - parasitics of the final database. The kit has one extraction rule
       set, so the two files hold the same extraction.
   * - SDC
     - the ``func`` and ``shift`` constraints

There is no Liberty view of ``shift``. The chip times scan shift through the
block from its netlist, SPEF and ``shift`` constraints. Both SDC files take
as reference pin of the port delays the register clock pin nearest the mean
arrival, so they are read with the block's netlist and not with the Liberty
models.

The views are rebuilt from a clean checkout with ``make signoff``, which
takes every stage from synthesis to the GDS, the ECO round included, and
runs the sign-off and the project's own checks. It takes several hours.
``make handoff`` then builds the views from that final database.

Some figures of the views are estimates.

- The memories (``fakeram_256x64`` and ``fakeram7_128x64``) have a typical
  timing view only, which both corners read. Their cell delays are derated
  by 10% instead of 5%, and every path that touches a memory is an estimate.
- The memory power is the figure of their Liberty views plus the listed
  3.0 mW for each capture memory and 1.5 mW for the model store. The power
  and the IR drop are estimates for that reason. The activity comes from a
  simulation without cell delays, which leaves out glitch power.
- The kit has a single RC extraction rule set, so the SS, TT and FF corners
  read the same parasitics (72.56 pF of wire at every corner, run 008), and
  wire delay does not move with the corner.
- DRC and LVS take the memories as black boxes from their LEF pins. ASAP7
  has no LVS deck, so LVS traced the metal and vias of the GDS to the cell
  pins without extracting devices. The DRC deck ran on 49 of the die's 242
  windows. Its 43,255 markers lie in 17 rules that stock blocks break as
  well, and sign-off does not judge those rules (run 008).

The scan chains are 16 chains of 257 and 258 elements with 4,113 flops and
one lockup latch (run 008). Scan stitching writes their order to
``build/scan_chains.tsv``. A chain of an odd number of flops passes its data
inverted, and ``scan_out`` is not specified while ``test_mode`` is 0.

Timing models
-------------

Each corner has two Liberty views of the ``func`` mode, a max view
(``nobeoka_eq_ss_max.lib``, ``nobeoka_eq_ff_max.lib``) and a min view
(``nobeoka_eq_ss_min.lib``, ``nobeoka_eq_ff_min.lib``). Both have the same
pins and arcs, and their setup and hold arcs are equal. The clock-to-output
arcs of the max view come from each output's latest path and those of the
min view from its earliest path. The chip reads them as the late and early
libraries of the corner and applies no derate to the block's instances::

    read_liberty -corner ss -max nobeoka_eq_ss_max.lib
    read_liberty -corner ss -min nobeoka_eq_ss_min.lib
    set_timing_derate -cell_delay -early 1.0 [get_cells BLOCK_INSTANCES]
    set_timing_derate -cell_delay -late 1.0 [get_cells BLOCK_INSTANCES]

The block's 5% OCV derate is inside the arcs. The chip's own derates stay on
its cells and nets, the drivers of the block's inputs among them, and its
propagated clocks reach the block's clock pins. Every arc counts from the
block's clock pin, so the block's clock latency is inside the arcs.

``write_timing_model`` gives the arcs and the load tables. It sets the
constraints' derates aside and gives each output one clock-to-output arc,
from its latest path, so on its own it read up to 23.6 ps better than flat
timing at the inputs and up to 33.4 ps better in output hold (run 012).
``make handoff`` therefore fits the tool's model to flat timing of the final
database, read with its SPEF and the ``func`` constraints, port drivers and
loads included. Each setup and hold arc, and each clock-to-output table, is
moved by one offset per port and transition, so that the port's slack
through the views is 0.5 ps below its flat slack. The clock-to-output arcs
are fitted to setup in the max view and to hold in the min view. This is a
calibration against flat timing, and every fitted arc carries the figure by
which it was moved. The tables keep the tool's dependence on the output
load. The setup and hold arcs are single values, so they hold for an input
transition like that of ``BUFx4_ASAP7_75t_R``, the constraints' driver.

The offsets of run 013 (ps), over the rising and falling tables of every
arc:

.. list-table::
   :header-rows: 1

   * - arcs
     - tables
     - SS
     - FF
   * - setup, both views
     - 858
     - +15.2 to +24.1
     - +10.9 to +18.0
   * - setup of ``rst_n``, ``cfg_rst_n``, ``scan_in[2]``, both views
     - 8
     - +238.3 to +285.5
     - +151.5 to +167.4
   * - hold, both views
     - 858
     - +14.3 to +25.1
     - +6.1 to +11.9
   * - clock-to-output, max view
     - 774
     - +8.8 to +21.5
     - +2.7 to +9.6
   * - clock-to-output, min view
     - 774
     - -58.2 to -36.3
     - -33.0 to -21.6

The hold arcs of ``scan_in[2]`` to ``cfg_clk`` stay as the tool wrote them,
since the constraints check no hold from ``clk`` to ``cfg_clk``.
``cfg_rst_n`` has setup arcs to both clocks, and both move by the offset of
its worse slack, so only that arc is held to flat timing.

``make handoff_check`` reads the views as above in a wrapper and compares
every port's slack, setup and hold at SS and FF for each transition, with
flat timing of the hand-off netlist and SPEF in OpenSTA. The model may read
at most 1 ps better and at most 15 ps worse than flat timing. The fit aims
0.5 ps below the flat slack, and the two flat timings gave equal slacks on
every port, to the sixth decimal of a ps, in run 013, so a model that reads
more than 1 ps better has an arc that no longer belongs to the database. The
15 ps bound limits what the chip gives away against flat timing on any port
to about half the setup uncertainty of ``clk``.

The reset pins and ``scan_in[2]`` are bounded in the block by
``set_max_delay -ignore_clock_latency`` of 903.5 ps: the resets from the pin
to the first synchronizer stages, and ``scan_in[2]``, whose ``func`` path
ends at a ``cfg_clk`` register, as a crossing from ``clk``. Their arcs carry
these bounds. Each is a setup check against the clock pin whose value is the
delay from the pin to the first stage plus that stage's setup, without the
block's clock latency, and the hand-off check compares it with the bound's
flat slack like any other port. The chip must hold the reset pins low for 8
cycles and needs no other timing on them. It may leave the arcs of
``rst_n`` and ``cfg_rst_n`` unused by declaring its paths to them false,
since the synchronizers take an asynchronous release. Where the chip
releases a reset from a register of the pin's clock, the arc is the bound.
There are no hold arcs on these pins, as the block checks no hold on them.

Release 1.1
-----------

Release 1.1 gates the clocks of the five memories and changes nothing that
the chip connects to. Pins, outline, grid, constraints, port budgets and
the scan chains are release 1.0's, and the layout is release 1.0's with 47
cells added and 7 resized in place (run 016, the ECO's sign-off). Its views
come from ``make eco_handoff`` into ``build/power/handoff/`` and must be
used in place of release 1.0's, because the timing arcs moved.

- Each memory clock pin is driven by a gate of its own, opened by the
  memory's enable and held open by ``scan_en``. A memory that is not
  accessed sees no clock edge, and its read data then holds its last value
  where release 1.0's model went unknown. The block reads a memory's data
  only in the cycle after a read, so no output changes.
- Estimated power at SS on the bench's workload falls from 54.24 mW to
  39.34 mW per slice, of which 14.15 mW is the memories with the listed
  13.5 mW. For the 48 slices of the chip that is about 1.89 W against
  2.60 W.
- The saving rests on the memories' abstract views, which charge a fixed
  energy on every rise and fall of ``clk`` whatever the enable. Of the
  14.90 mW saved, 14.87 mW is their Liberty power, which falls from 15.52 to
  0.65 mW (the listed 13.5 mW is in both figures), and the rest of the block
  changes by 0.03 mW. A memory macro whose clock power already falls while
  its chip enable is low would save little of it, so the choice between
  releases 1.0.1 and 1.1 depends on the memories that the chip uses.
- The mean ``clk`` arrival at the port registers moved by at most 0.5 ps
  (274.3 ps at SS for the input registers, 271.9 ps for the output ones),
  so the chip's clock balance needs no change. Every port register lies
  within 21.7 ps of the mean at SS.
- In ``shift`` the ``cfg_clk`` registers arrive 13.6 ps after the ``clk``
  registers on the crossings at SS and 3.0 ps at FF (14.2 and 3.5 ps in
  release 1.0). The ``cfg_clk`` delay chain was not changed.
- The thinnest margin is now setup at SS, +1.2 ps. Hold at FF is +4.3 ps in
  both modes. The static drop is 1.60% on the worse rail.
- The fitted models of release 1.1 read every compared port 0.50 ps below
  flat timing, as in release 1.0.1 (``make eco_handoff_check``, 21 of 21).

Open items
----------

The whole sign-off of run 014, release 1.0.1 built from a clean checkout,
ended ``SIGNOFF PASS``, and nothing is pending. Release 1.1's ECO signed off
with ``SIGNOFF PASS`` on a copy of run 014's build folder (run 016), and
run 017 built both releases in one ``make signoff`` from an empty build
folder to ``SIGNOFF PASS``, with the same databases and figures. Its thinnest
margin is setup at SS, +1.2 ps.
The views of release 1.0.1 are built from its final database, whose layout
equals release 1.0's, and its thinnest margin is hold at FF, +2.6 ps in
both modes.

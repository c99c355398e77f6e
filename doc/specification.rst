Nobeoka-EQ specification
========================

Nobeoka-EQ is one slice of the lane equalizer in an 800G PAM4 optical
receiver. A 53.125 GBd lane is split into six slices of eight symbols, so a
chip carries 48 of them. Each cycle of the 1.1068 GHz core clock the slice
takes eighteen 6-bit samples (the eight new symbols and five overlap samples
on each side) and returns eight Gray-coded PAM4 decisions with their 8-bit
soft values. The equalizer is a three-layer convolutional network with
ternary weights, so every multiply is a select and every layer is a set of
add/subtract trees. The block also holds 16 model sets in an SRAM, captures
512 words of samples and soft values for retraining, and carries the
neighbouring lane's 256-bit bus from its north edge to its south edge.

The block is one flat level on ASAP7, placed in a 2:1 outline. What is seen
at its ports and registers is specified in the interface note; this note
covers how the block is built.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core clock ``clk``
     - 1.1068 GHz, 903.5 ps (line rate / 48)
   * - configuration clock ``cfg_clk``
     - 250 MHz, asynchronous
   * - throughput
     - 8 symbols per cycle, no backpressure
   * - latency
     - 8 cycles, fixed (limit 12)
   * - ``CHANNELS``
     - 4 (accepted 3 to 5), see sizing below
   * - model store
     - ``fakeram7_128x64``, 16 sets of 8 words
   * - capture memory
     - four ``fakeram_256x64``, 512 entries
   * - corners
     - SS 0.63 V 100 C for setup, FF for hold, 5% OCV
   * - size
     - about 49,000 cells at ``CHANNELS`` = 4, ceiling 98,000
   * - outline
     - die 213.30 x 106.65 um (22,748 um2), frozen at RTL freeze

The size target is the design's own cell count, reported by the flow at each
stage. The sign-off limits carry a ceiling of 98,000 cells, twice the
estimate, because synthesis settings alone can move the count by half. The
ceiling guards against a runaway netlist and is not the size target.

Datapath
--------

Layer outputs are indexed by the symbol position on which they are centred.
Layer 1 is needed at positions -2 to 9, layer 2 at -1 to 8 and the output
layer at 0 to 7, so the 18 samples of a word cover the layer 1 windows
exactly.

.. list-table::
   :header-rows: 1

   * - layer
     - trees
     - inputs per tree
     - accumulator
     - after the tree
   * - 1
     - 12 positions x C
     - 7 samples, 6 bits
     - 9 bits
     - shift, round, saturate to 4 bits, table 1
   * - 2
     - 10 positions x C
     - C x 3 activations, 4 bits
     - 8 bits
     - shift, round, saturate to 4 bits, table 2
   * - output
     - 8 positions
     - C x 3 activations, 4 bits
     - 8 bits
     - shift, round, saturate to 8 bits, three thresholds

A term ``w * x`` is built as ``(x XOR neg) AND nonzero``. For a weight of -1
this gives ``-x - 1``, so each tree adds the count of its weights that are
both negative and non-zero. That count is a property of the model set: it
is computed from the shadow weights and copy it with them at commit, one
constant per tree row. Forming it from ``neg AND nonzero`` rather than from
``neg`` alone keeps the unused code ``10`` at weight 0.

The requantizer computes ``(acc >>> s) + acc[s-1]`` for ``s > 0``. This is
the round-half-up shift ``(acc + 2^(s-1)) >>> s`` in full precision, but it
cannot overflow the accumulator, since the shifted value is at least one bit
narrower. Every width is sized for C = 5.

The select stage sets the period and the congestion. Each sample bit feeds up
to seven positions times C channels, and each weight bit feeds every position
of its layer. The sample fanout is taken out of the tree stage by giving every
layer 1 position its own copy of the seven sample registers it reads, so the
broadcast happens on the input path, which has about 450 ps after the 360 ps
budget.

Pipeline
~~~~~~~~

The pipeline has nine register stages and no stall. A word sampled by the
port registers at edge n has its decisions launched at edge n + 8.

.. list-table::
   :header-rows: 1

   * - stage
     - logic ahead of the stage's registers
     - registers
   * - 1
     - port fanout
     - sample copies, one set per layer 1 position, and valid
   * - 2
     - layer 1 select and carry-save tree
     - sum and carry vectors per tree
   * - 3
     - layer 1 final add and shift
     - shifted value and round bit per tree
   * - 4
     - layer 1 round, saturate and table 1
     - 4-bit activations
   * - 5
     - layer 2 select and tree
     - 8-bit accumulators
   * - 6
     - layer 2 requantization and table 2
     - 4-bit activations
   * - 7
     - output select and tree
     - 8-bit accumulators
   * - 8
     - output shift and round
     - 8-bit soft values
   * - 9
     - slicer and Gray code
     - output registers ``dec_*``

A valid bit and, for the capture, a tag bit travel alongside. Only these
carry a reset. The data registers have none, since the data is defined again
8 cycles after any reset.

Model sets, load and commit
---------------------------

A set needs 355 bits at C = 4 and 435 at C = 5. The format places every
field for C = 5 in a 512-bit set of eight 64-bit words, so firmware builds
one image for any build.

- The shadow registers hold the used fields of one set. The loader reads the
  set's eight words from the store in order and writes each into its part of
  the shadow, behind one clock gate per word.
- A shadow-complete bit is cleared when a load starts and by a core reset,
  and set by the eighth word.
- ``ctl_commit`` is registered at the port. A commit accepted at edge n
  starts a marker that travels down the pipeline with the word sampled at
  edge n + 1.
- Each parameter group has active registers behind a clock gate of its own,
  copied from the shadow at the edge where the marked word enters the stage
  whose outputs feed the logic that reads the group. A field read in two
  stages has a copy for each.
- The shadow is frozen from the commit until the thresholds are copied, so a
  load requested in that time waits.

.. list-table::
   :header-rows: 1

   * - group
     - read by the logic of stage
     - copied as the marked word enters stage
   * - layer 1 weights and constants
     - 2
     - 1
   * - layer 1 shifts
     - 3
     - 2
   * - table 1
     - 4
     - 3
   * - layer 2 weights and constants
     - 5
     - 4
   * - layer 2 shifts and table 2
     - 6
     - 5
   * - output weights and constant
     - 7
     - 6
   * - output shift
     - 8
     - 7
   * - thresholds
     - 9
     - 8

A core reset clears every active group to zero through the gate enables,
into which the domain's reset is ORed.

Capture
-------

Four 256x64 memories hold 512 entries. Entry e lies in row ``e[7:0]`` of
sample memory ``e[8]`` (eight 6-bit symbols, 48 of the 64 bits) and of soft
memory ``e[8]`` (eight 8-bit soft values). The sample side is written from
the stage 1 registers as a captured word enters, and the soft side when the
same word's decisions leave, with a separate write counter. Both sides see
the words in the same order, so the two counters give the same entry and no
delay line is needed. The capture ends with the 512th soft write.

The capture memories have one port each. While a capture runs the writes own
the ports, and a configuration read of capture memory is answered at once
with zero and a sticky flag instead of being held. A held read would lock the
configuration port for as long as the sample stream stops, and firmware could
then neither read status nor abort.

Configuration port
------------------

The ``cfg_clk`` domain holds only the port registers: the registered
request, write flag, address and write data, and the acknowledge and read
data outputs. The request crosses to ``clk`` through a two-stage
synchronizer. The access engine in the core makes the access and raises its
acknowledge, which returns through a two-stage synchronizer in the
``cfg_clk`` domain. Address, write data and read data are held stable by the
handshake and cross as qualified data.

The access engine is reset by ``cfg_rst_n`` through a synchronizer in the
``clk`` domain, never by ``rst_n``, so a core reset cannot drop an
acknowledge that the host may already have seen. A configuration reset
cancels an access that is still held, and an access already issued to a
memory finishes from the address and data held in the core without an
acknowledge. A request that arrives while the core is in reset waits and is
served after it.

Clocks, resets and test
-----------------------

- ``clk`` drives everything but the configuration port registers, which run
  on ``cfg_clk``. There are no generated or divided clocks.
- ASAP7 scan flops have no asynchronous reset, so every flop has a
  synchronous reset or none. Each reset pin passes a two-stage synchronizer
  in its own domain, and ``test_mode`` bypasses the synchronizer so that the
  tester controls the reset.
- Clock gates (``ICGx*`` behind the ``eq_clock_gate`` wrapper, test enable
  from ``scan_en``) gate the shadow words, the active groups and the capture
  registers. The domain's reset is ORed into every gate's enable.
- Full scan in 16 chains balanced within 5%, stitched by location after
  global placement. In ``shift`` mode both clock pins are driven by the
  tester's 100 MHz scan clock, and a chain that changes clock domain does so
  through a lockup latch. No chain ends on a synchronizer's first stage.
- Memories, clock gates and synchronizers are instantiated behind wrappers
  (``eq_sram_*``, ``eq_clock_gate``, ``eq_sync``).
- From release 1.1 each memory wrapper also gates its memory's clock with
  an ``eq_memory_clock_gate``, opened by the memory's enable and by
  ``scan_en``. The memory's ``ce_in`` is still driven by the same enable.

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``cfg_clk``
     - held by case analysis
   * - ``func``
     - 903.5 ps
     - 4.0 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``test_mode`` = 1, ``scan_en`` = 1

Setup uncertainty is 27 ps on ``clk`` and 120 ps on ``cfg_clk``, hold
uncertainty 10 ps on both. Port delays count from the mean clock arrival at
the port registers. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded
with 5 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - budget
   * - samples
     - west, middle
     - 360 ps of ``clk``
   * - commit and trigger
     - west, middle
     - 500 ps of ``clk``
   * - decisions
     - east, middle
     - 400 ps of ``clk``
   * - feedthrough
     - north in, south out
     - 450 ps of ``clk``
   * - configuration
     - south, west end
     - 1.6 ns of ``cfg_clk``
   * - test
     - south, beside configuration
     - 2.0 ns of the 10 ns shift clock
   * - scan ports in ``func``
     - south, beside configuration
     - 450 ps of ``clk``
   * - resets
     - west (``rst_n``), south (``cfg_rst_n``)
     - one ``clk`` period from the pin to every first synchronizer stage

The block is implemented as one flat level with no hardened partition, so
its own timing at sign-off is also its flat timing. No separate flat timing
run across a hierarchy is needed.

Floorplan
---------

The outline is a 2:1 rectangle sized from the first synthesis at 46%
utilization, counting standard cells and macros over the core. At RTL freeze
it is fixed at a die of 213.30 x 106.65 um (22,748 um2) and a core of
208.98 x 102.33 um, with 2.16 um between them on every side.

- The four capture memories (16.72 x 42.0 um) stand in two end columns. The
  sample memories are at the north-west and south-west corners, mirrored so
  that their pins face east. The soft memories are at the north-east and
  south-east corners with their pins facing west. The gap between each pair
  carries the west and east port pins on M4 and M6, two tracks apart or more.
  Where the gap is short, the pins continue on M6 along the edge in front of
  the memories, whose obstructions stop at M4.
- The model store (16.72 x 21.6 um) stands at the south edge just east of the
  west column, pins facing east, beside the configuration logic and port.
- Between the columns the core is cut into eight vertical stripes, one per
  symbol position, west to east. Stripe 0 also holds layer 1 positions -2 and
  -1 and layer 2 position -1, and stripe 7 holds layer 1 positions 8 and 9
  and layer 2 position 8, so the end stripes are wider in proportion.
- Within a stripe, from north to south: feedthrough stage 1, sample copies
  and layer 1, layer 2, the output layer and output registers, feedthrough
  stage 2.
- Layer and output registers are placed by the slice placement script at
  computed sites, bits in order within each stripe. Every one must lie
  within 1 um of its site after legalization and after every ECO.
- Each memory's pin edge gets a channel of about 5 um for pin access and
  hold buffers, kept free by soft blockages.
- Feedthrough pins are spread evenly along the north and south edges over
  the stripes east of the configuration port, bit k above bit k.

Power
-----

The grid uses M1 and M2 rails, M5 and M6 straps with a macro grid over each
memory reaching its M4 pins, M7 straps, and an M8 and M9 mesh that carries
power only. Signals route on M2 to M7, and M1 holds the cell pins and rails.
For IR analysis each rail is fed from bumps 50 um apart, each a 16 um pad
feeding the M9 straps beneath it at several points, with 3.0 mW added for each
capture memory and 1.5 mW for the model store. The limit is 3% per rail at the
SS corner.

Clock tree
----------

``clk`` has one register tree, fed from the west pin to a root near the core
centre. The memory clock pins join the leaves of the register tree after it
is built, rather than a separate macro tree, and never a leaf behind a clock
gate. LVT is the base flavour for flops and clock buffers, and SLVT is used
only where repair needs it, within 35% of all cells. ``cfg_clk`` has a small
local tree at the configuration port.

The tree builder takes the 16 clock gates for macro sinks. They get a gate
tree of their own from the ``clk`` pin, balanced against the register tree
by delay buffers, and each gate then has a small tree for its registers. That
structure is kept, for these reasons.

- The gate tree and the register tree share only the pin, so a path from a
  gated register to an ungated one carries the 5% derate over both insertion
  delays, about 27 ps at SS on the worst setup path of run 008. That path
  launches from the ``l2_shift`` branch, whose registers arrive 7.5 ps after
  the mean, and is captured 18 ps before it.
- The balancing leaves the gated branches between 22 ps early and 5 ps late
  at the tree stage, and between 18 ps early and 8 ps late after routing.
  The large branches (``l2_weight``, ``l1_table``, ``l1_weight``, shadow word
  0) come out early, which helps setup from the parameter registers into the
  datapath and costs hold buffers only.
- Moving the gates onto the register tree was tried twice (on the nets of
  the register tree whose arrival matches each gate's target, directly and
  through a feed buffer of its own). Both left branches up to 35 ps late or
  41 ps early, because the tree's levels are about 30 ps apart and the
  gates' wires load the nets they join. The builder's own level balancing
  changed nothing.

The clock tree stage reports every gated branch's mean arrival against the
mean of all ``clk`` registers at SS (``build/reports/cts.gated_branches.rpt``).

Release 1.1 gates the memory clocks, because a memory's clock pin draws its
internal power on every edge whether or not the memory is enabled. The
change is an ECO on release 1.0's final database (``eco.mk``).

- Each memory pin is driven by an ``ICGx8DC`` gate in the pin channel beside
  it. An ``ICGx1`` would give the 25 fF pin far more than the 60 ps slew
  limit.
- The gate takes its clock from the net that fed the memory's leaf buffer,
  one level above the leaf. Its delay then takes the place of the leaf
  buffer's, and the memory pins arrive a little earlier than in release 1.0,
  which the memory inputs' hold at FF needs.
- A leaf that lost its memory pin drives 25 fF less. Its buffer is resized
  in place to the size that brings its registers' mean arrival nearest
  release 1.0's at SS and FF.
- In ``shift`` the gates are open, since ``scan_en`` is their test enable.

In ``shift`` the tester drives one clock into both pins, so every path
between a ``cfg_clk`` register and a ``clk`` register becomes a
same-clock path with a hold check. These are the functional crossings (48
capture registers in ``clk`` and 34 launch registers, all beside the
configuration logic), ``cfg_rst_n`` through the reset bypass, and
``scan_in[2]`` into the configuration chain. Without a delay the ``cfg_clk``
tree reaches its registers about 220 ps before the ``clk`` registers at SS.

With the ``cfg_clk`` registers arriving at ``a_cfg`` and a crossing
register of ``clk`` at ``a_clk``, a crossing path from ``cfg_clk`` has a hold
slack of ``(a_cfg - a_clk) + d - h - u``, and one into ``cfg_clk`` has
``(a_clk - a_cfg) + d - h - u``, with ``d`` the path's shortest data delay (a
clock-to-output and a wire at least), ``h`` the hold time and ``u`` the
10 ps hold uncertainty. The two directions are about equal in number, so
the best point is ``a_cfg`` at the mean of the crossing registers, where
both keep ``d - h - u``. A delay there costs nothing in ``func``, where the
two clocks are asynchronous and each one's port budgets count from its own
mean arrival.

- The clock tree stage inserts delay buffers (``BUFx4``) at the ``cfg_clk``
  pin until the mean ``cfg_clk`` arrival lies within half a buffer of the
  crossing registers' mean at SS (a buffer there is about 24 ps at SS). It
  stops the flow if the two lie more than 15 ps apart at SS or FF.
- The shift session of the same stage then adds or takes off one buffer at
  a time while the summed hold shortfall of all crossing endpoints, at SS
  and FF against the 5 ps repair margin, falls. Hold repair in ``shift``
  mends the individual paths that remain.
- The ECO repeats both steps on the routed block's extraction.
- The power ECO of release 1.1 runs the shift session again but only adds
  delay buffers, so that no cell of release 1.0 is removed.

RTL freeze
----------

The RTL is frozen as it stands at commit 6542317, the last change to
``rtl``. The first pass through routing and sign-off called for no RTL
change. From now on an RTL change needs a reason from a report, a review
finding or a failing test, and is recorded in ``runs``.

Verification
------------

The reference model in ``model`` is bit-exact and generates the vectors in
``tests/cases``. The self-checking testbench in ``tb`` is written from the
interface note. Its workload run sends a valid word every cycle with a
committed model and prints the throughput and latency figures, and it gives
the switching activity for power analysis.

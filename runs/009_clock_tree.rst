Run 009: clock tree and shift-mode clocking
===========================================

Run 008 left two fixes in the ECO stage only (the scan output buffers and
the ``cfg_clk`` delay), one unbuffered scan input with a hold miss in
``shift``, and a worst setup path that launched from a clock-gated parameter
register. This run moves those fixes to the stages that own them and looks
at the gated branches of the ``clk`` tree. Every trial below ran on the
placed database of the frozen outline (``build/placed.odb``, the same
netlist and placement as run 007), at the tree stage with placement
estimates, in scratch folders outside the build. Commits 3c3d43b and
61f2910 hold the result.

Scan ports
----------

Scan stitching now gives every ``scan_in`` and ``scan_out`` pin a
``BUFx2`` of its own beside the pin, in ``flow/scan_stitch.tcl``. The port
buffers of global placement came before the chains existed, so all 32 scan
ports were unbuffered until then, and stitching joined them straight to a
flop (run 008 buffered the outputs in its ECO, and repair had buffered
the longer input wires). The stage prints
``scan stitch: 32 scan port buffers added`` and fails if a scan port is
left without a buffer of its own. The ECO keeps its check and adds none.

Frozen outline
--------------

``core_size`` in ``flow/config.tcl`` now holds the frozen core of
208.98 x 102.33 um, so the outline no longer follows the netlist. The
floorplan check of CI (``scripts/check_floorplan.tcl``) gained the item
``outline/frozen``, which holds the die to 213.30 x 106.65 um at the origin
and the core to 208.98 x 102.33 um at (2.16, 2.16), within 1 nm. It passed
32 of 32 items on the stitched database. A copy whose die was made 0.54 um
taller failed it::

    FAIL outline/aspect: die 213.300 x 107.190 um
    FAIL outline/frozen: die 213.300 x 107.190 um, core 208.980 x 102.330 um at (2.160, 2.160)
    floorplan check: 30 passed, 2 failed

Gated branches
--------------

The tree builder counts the 16 clock gates as macro sinks. They get a gate
tree from the ``clk`` pin (``clkbuf_0_clk``, four leaves and seven
``delaybuf`` cells), beside the register tree (``clkbuf_regs_0_clk``,
``clkbuf_0_clk_regs`` and six levels), and a small tree behind each gate.
The earlier root check of the tree stage looked at ``clkbuf_0_clk``, which
is the gate tree's root. It now checks ``clkbuf_0_clk_regs``, at
(106.9, 53.2) um against a core centre of (106.7, 53.3) um.

The worst setup path of run 008 (+6.6 ps at SS) launches from the
``l2_shift`` branch at 297.6 ps (late, with the 5% derate) and is captured
by a datapath register at 252.6 ps (early). The two clock paths part at the
``clk`` pin, so no reconvergence credit applies, and the derate alone counts
about 27 ps. The branch itself is 7.5 ps late on the mean of all ``clk``
registers at SS (271.0 ps on the extraction of run 008), and the capture
register 18 ps early.

Mean arrival of the registers behind each gate, against the mean of every
``clk`` register at SS (the tree stage's ``gated_branches`` report):

.. list-table::
   :header-rows: 1

   * - tree
     - register mean (ps)
     - gated branches (ps)
     - ungated registers (ps)
   * - stock, tree stage
     - 290.6
     - -21.7 to +5.2
     - 283.4 to 313.6
   * - stock, run 008 extraction
     - 271.0
     - -17.7 to +7.5
     - 260.0 to 295.8
   * - gates moved onto register tree nets
     - 301.7
     - -6.2 to +35.4
     - 285.3 to 328.0
   * - each gate fed by its own buffer from the register tree
     - 292.2
     - -41.1 to +37.3
     - 279.2 to 310.8
   * - stock with ``-balance_levels``
     - 290.6
     - -21.7 to +5.2
     - 283.4 to 313.6

Moving the gates onto the register tree would give the gated paths a
common clock path. The first trial hung each gate on the register tree net
whose arrival plus the gate's own branch delay came nearest the mean, and
removed the 14 buffers of the gate tree left without loads. The levels of
the register tree lie about 30 ps apart, several gates landed on one
level-3 net, and their wires slowed every register below it (the mean rose
by 11 ps). The second trial gave each gate a feed buffer placed at its tree
buffer and moved the feeds in four passes by the measured stage delay. The
predicted arrivals missed by 13 to 40 ps, since the feed's wire to the
gate runs up to 60 um, and the passes oscillated instead of converging, so
the trial was stopped. The builder's own ``-balance_levels`` changed
nothing on this tree. The flow keeps the stock tree, and the tree stage
reports the gated branches on every run. The large branches
(``l2_weight``, ``l1_table``, ``l1_weight``, shadow word 0) come out early,
which helps setup from the parameter registers and costs only hold
buffers. Neither trial's script was kept.

cfg_clk delay
-------------

In ``shift`` one tester clock drives both pins. Without a delay the
``cfg_clk`` registers are clocked at 68.1 ps at SS, against 289.4 ps for the
81 ``clk`` registers on the crossings (48 capture registers of the
``cfg_clk`` to ``clk`` paths and 34 launch registers the other way, one of
them on both). Run 008 set the delay in the ECO to 20 ps past the mean of
all ``clk`` registers. The tree stage now inserts ``BUFx4`` cells at the
pin until the ``cfg_clk`` mean lies within half a buffer of the crossing
registers' mean, and stops if the two lie more than 15 ps apart at SS or FF.
On the placed database that took nine buffers:

::

    clock: cfg_clk mean arrival 68.1 ps against 289.4 ps at the crossing registers at SS, before delay
    clock cts_delayed: SS mean arrival cfg_clk 286.7 ps, clk crossing registers 289.4 ps (81), all clk registers 290.6 ps, cfg_clk offset -2.7 ps, 9 delay buffers
    clock cts_delayed: FF mean arrival cfg_clk 166.5 ps, clk crossing registers 171.9 ps (81), all clk registers 172.5 ps, cfg_clk offset -5.4 ps, 9 delay buffers

The shift session then reads ``shift.sdc`` and lengthens or shortens the
chain, one buffer at a time, while the summed hold shortfall of every
crossing endpoint (against the 5 ps repair margin, at SS and FF) falls.
Hold repair in ``shift`` follows, with ``scan_en`` freed so that OpenSTA
clocks the registers behind the gates.

Clock wire RC in the shift session
----------------------------------

The first shift session found a shortfall of 1,781 ps, added three delay
buffers and then 521 hold cells, and 259 endpoints at FF missed hold before
repair, most of them scan paths from gated parameter registers. The same
paths passed in the tree stage. The shift session had not set the clock
wire RC (``set_wire_rc -clock -layer M5``), so its placement estimates gave
the clock nets the platform's default of 51 ohm/um and moved every arrival.
With the tree stage's setting the session reads:

::

    timing cts_shift_start: setup WNS 4808.7 ps, TNS 0.0 ps, hold WNS -31.1 ps
    shift: crossing hold shortfall 74.4 ps before tuning the cfg_clk delay
    shift: +1 delay buffers on cfg_clk, crossing hold shortfall 25.2 ps
    shift hold: 11 cells added or resized
    timing shift fast corner: setup WNS 4850.8 ps, hold WNS 5.0 ps

So the chain of nine set by the mean was one buffer short, and the shift
repair now adds 11 cells instead of 521. The clock tree cells are also
fixed in place after the tree. That changed no figure of the tree stage.

ECO in three sessions
---------------------

The ECO now runs the functional repair (``flow/eco.tcl``, written as
``eco_repair.odb``), the shift repair on the same extraction
(``flow/eco_shift.tcl``, ``eco_shift.odb``) and the incremental route
(``flow/eco_route.tcl``, ``eco.odb``), since a session holds one set of
constraints. The functional session lists the routed cells and their pins
(``build/eco_before.tsv``), and the route session destroys the wires of
every net whose pins changed since routing and joins its pins again after
``global_route -start_incremental``, so that the router gives it new
guides. On the routed database of run 007 the three sessions repaired 157
cells and rerouted 478 nets. In that session ``estimate_parasitics
-global_routing`` after the incremental route stops with EST-0005, so the
route session reports no timing of its own and the final stage reads the
extraction.

Not checked here
----------------

- The gated-branch trials ran at the tree stage only, on placement
  estimates. Neither was routed.
- The crossing counts come from the functional mode, where both directions
  are bounded paths. The shift session times more crossing endpoints
  (``cfg_rst_n`` through the reset bypass, ``scan_in[2]``), which the
  shortfall includes.

Run 008: ECO round on the routed block
======================================

The first whole sign-off (run 007) left four groups of misses that the
routed database could carry without a new placement. This run fixes them
by one scripted ECO round, ``make eco`` (``flow/eco.tcl``), on the routed
database of run 007, and takes the result as the final block.

Changes
-------

- The final stage writes the database, the DEF and the netlist before it
  extracts, because ``extract_parasitics`` drops the router's patches from
  the database in memory. The ECO reads a SPEF made in a session of its own
  (``flow/extract.tcl``) for the same reason.
- The rows are filled with ``FILLER`` and ``FILLERxp5`` cells of both
  flavours, without decap cells, which can break the spacing to wires once
  placed after routing.
- Each ``scan_out`` port gets a buffer (14 were driven straight by a flop,
  one already had a repair buffer and one a port buffer).
- Ten ``BUFx4`` delay buffers at the ``cfg_clk`` pin bring the ``cfg_clk``
  tree's mean arrival at SS to 301.5 ps, 30.7 ps behind the ``clk`` tree's
  270.8 ps. In shift mode one tester clock feeds both pins, and the paths
  from ``cfg_clk`` registers and ``cfg_rst_n`` into ``clk`` registers had
  missed hold by up to 210 ps. The functional mode keeps the two clocks
  asynchronous, and the ``cfg`` port budgets count from the tree's own mean
  arrival, so the delay costs nothing there.
- Repair on the extracted parasitics: 12 setup endpoints (one weight bit
  that drove 28 loads through one buffer, RSZ-0075 on its first buffering
  attempt), 70 hold endpoints with 112 hold buffers. In all 143 cells were
  added or resized, and unchanged cells were locked during legalization, so
  no other cell moved.
- The 283 nets on changed cells lost their wires and were routed again
  incrementally. Detailed routing took five iterations (603, 477, 168, 2
  and 0 violations) in 43 minutes at 12 threads, since the first iteration
  still visits every tile.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - run 008
   * - setup WNS, func, SS / TT / FF
     - -13.8 / +222.1 / +266.3 ps
     - +6.6 / +142.2 / +198.1 ps
   * - hold WNS, func, SS / TT / FF
     - +4.5 / +4.9 / -0.9 ps
     - +4.6 / +7.6 / +2.6 ps
   * - hold WNS, shift, SS
     - -210 ps (89 endpoints)
     - -93 ps (3 endpoints) before the constraint fix below
   * - router markers at sign-off
     - 23,433
     - 0
   * - deck markers beyond the stock rules
     - 18,254
     - 0
   * - IR drop, worse rail
     - 1.76%
     - 1.77% (11.1 mV)
   * - power at SS
     - 54.2 mW
     - 54.3 mW
   * - port register skew, clock slew
     - 24.9 ps, 47.6 ps
     - 24.8 ps, 47.6 ps
   * - GDS wires missing
     - 4
     - 0
   * - ports without a buffer
     - 15 (``scan_out``)
     - 1 (``scan_in[2]``)
   * - cells (no fill, taps or decap)
     - 57,077
     - 57,213
   * - SLVT cells
     - 47
     - 52

The flow's own reading on the final extraction is setup +6.6 ps at SS and
hold +5.0 ps at FF. The whole ``signoff run -j 8 --record`` took 24 minutes
and ended ``SIGNOFF FAIL``, but each failing check failed only on a pending
row written before routing under which nothing failed any more. The checks
themselves passed except ``slack`` (shift hold) and ``electrical`` (one port
buffer), which are now the only sign-off rows in ``signoff/pending``. The
figures are in ``runs/signoff.csv``. Its shift hold figure (-93 ps) is from
before the constraint fix below, so the record check will need a new
``--record`` at the next whole run. The own checks passed 7 of 7 on this
block.

Remaining misses
----------------

- ``scan_in[2]`` starts chain 2, whose first flops are clocked by
  ``cfg_clk``, and the shift constraints gave it an input delay against
  ``clk``. With ``cfg_clk`` now 30 ps behind, its hold to
  ``u_cfg_port.wdata_q[2]_reg/SI`` read -93 ps at SS. The shift constraints
  now launch ``scan_in[2]`` against ``cfg_clk``, the clock that captures it.
  A timing-only sign-off run (``--only slack``) then read -52 ps at SS,
  -43 ps at TT and -36 ps at FF on the same 3 to 4 endpoints, against -93,
  -73 and -55 ps before. That is better but still a miss, since the input
  has neither a port buffer nor a hold buffer.
- ``scan_in[2]`` has no port buffer, because it was an unused input at
  placement, where the port buffers are inserted, and stitching joined it
  straight to the first flop of chain 2. The ECO buffers only the scan
  outputs. The next round should buffer every scan input too.

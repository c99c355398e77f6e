Gate-level simulation of the placed netlist
===========================================

Three simulations run on a netlist of the block: a scan shift through every
chain, a four-state reset of both clock domains, and the feedthrough's
two-stage delay. The final netlist (``build/final/nobeoka_eq.v``) does not
exist yet, so they ran on netlists written by ``write_verilog`` from the
placed database (``build/placed.odb``) and from the clock tree database
(``build/cts.odb``), with the chains file of the same run. The second one
already has the clock tree and the hold buffers of the clock tree stage.
Every figure below must be taken again on the final netlist.

.. list-table::
   :header-rows: 1

   * - target
     - simulator
     - build
     - run
   * - ``make -f gatesim.mk scan_sim``
     - Verilator 5.046
     - 161 to 167 s on 4 threads
     - 36 to 38 s
   * - ``make -f gatesim.mk four_state_sim``
     - Icarus 13.0
     - 11 s
     - 17 to 18 s
   * - ``make -f gatesim.mk feedthrough_sim``
     - Icarus 13.0
     - 10 to 13 s
     - 16 to 19 s

For these runs ``NETLIST``, ``CHAINS`` and ``GATESIM_DIR`` pointed at a
scratch folder outside ``build/``. Verilator skips its build when the
netlist and chains file are unchanged, so a repeated ``scan_sim`` takes
about 30 s. Icarus ran the scan testbench once by hand on the first placed
netlist and passed it in 11 minutes, which is why the target uses Verilator.

Cell models
-----------

The kit has RVT TT models only. ``scripts/gatesim/prepare_models.py``
derives the LVT and SLVT cells from them at build time by renaming the
module suffix, and adds empty modules for the tap, filler and decap cells.
Two changes to the kit text were needed:

- The sequential models drive their ``delayed_*`` nets only from the
  ``$setuphold`` checks. Icarus with ``-gspecify`` rejects the file
  (``sorry: ifnone with an edge-sensitive path is not supported``), so the
  specify blocks are removed and each delayed net becomes a copy of its pin.
- Every flop and latch output gets a 10 ps delay, while clock buffers keep
  none. With the kit's zero-delay flops, Verilator lets a flop whose clock
  passes more buffers take its scan neighbour's new value in the same time
  step. A two-flop case with four buffers on the second clock showed it, and
  so did the clock tree netlist.

.. list-table::
   :header-rows: 1

   * - scan_sim on the clock tree netlist
     - kit flops, zero delay
     - 10 ps clock-to-Q
   * - marker seen after
     - 53 to 117 shifts
     - 257 or 258 shifts
   * - element checks failing
     - 3,066,555 of 7,495,708
     - 0
   * - result
     - ``FAIL``
     - ``PASS``

The memories use the simulation models in ``rtl/models``.

Scan shift
----------

In shift mode one 100 MHz tester clock drives both ``clk`` and ``cfg_clk``
in phase, as the shift constraints time them, with ``test_mode`` and
``scan_en`` high. Every scan flop is an ``SDFHx*`` with only a ``QN`` output,
and the stitch connects each ``QN`` straight to the next ``SI``. A bit that
has passed ``p`` flops therefore sits inverted ``p`` times, and ``scan_out``
shows ``scan_in`` inverted on the 257-flop chains and true on the 258-flop
chain. The lockup latch does not invert and adds no shift cycle.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - contents
     - at ``scan_out``
   * - 0, 1, 3 to 14
     - 257 each
     - ``clk`` flops
     - inverted
   * - 2
     - 257
     - 83 ``cfg_clk`` flops, the lockup latch, 174 ``clk`` flops
     - inverted
   * - 15
     - 258
     - ``clk`` flops
     - true

The driver first reads the chains file and stops on any line it cannot
parse, a gap in the positions, a chain missing, an instance that is not in
the netlist or has the wrong cell, or a change of clock without a lockup
latch. The testbench then shifts:

- zeros to flush, then a single one whose arrival at ``scan_out`` gives the
  length of each chain, which must equal the file's and arrive once
- alternating data, in opposite phase on neighbouring chains, and random
  data, with ``scan_out`` compared in every cycle
- in every cycle after the flush, the ``QN`` of every element in the file
  peeked and compared with the bit expected at its position, and the lockup
  latch's ``D`` and ``Q`` compared with the flop ahead of it

The peeks check the order of all 4,113 flops, not only the chain ends. The
result on both netlists was::

    scan_tb: 2083 shifts, 24864 scan_out and 7495708 element checks, 0 errors
    scan_sim: PASS 16 chains, 4113 flops and 1 lockup latch, lengths 257 to 258, every element in order

Four-state reset
----------------

Both resets are low from power-up with both clocks running, ``cfg_rst_n``
for 12 ``cfg_clk`` cycles and ``rst_n`` for 60 ``clk`` cycles, with
``test_mode`` low, as the interface note's reset section asks. Data inputs
carry known random values throughout, so only state that a reset fails to
clear can leave an output unknown. After the release the testbench sends
random samples and feedthrough words for 160 cycles and reads ``ID`` and
``STATUS``.

.. list-table::
   :header-rows: 1

   * - outputs
     - treated as
     - checked
   * - ``dec_valid``, ``ft_out_valid``
     - control
     - known on every ``clk`` cycle from the 8th reset cycle on, 0 in reset
   * - ``cfg_ack``, ``cfg_rdata``
     - control (the note defines ``cfg_rdata`` after a reset)
     - known on every ``cfg_clk`` cycle from the 8th reset cycle on, 0 in reset
   * - ``dec_symbol``, ``dec_soft``
     - data
     - from 12 cycles after the release, the zero model's ``aaaa`` and 0
   * - ``ft_out_data``
     - data
     - not here, by ``feedthrough_sim``
   * - ``scan_out``
     - data, the last flop of each chain
     - not checked

The reads returned ``4e510104`` and ``00000800`` (``CORE_RESET`` only), and
the run ended with::

    four_state_tb: 217 core and 43 configuration cycles checked, 152 zero-model decisions, 0 errors

Feedthrough
-----------

Random data and a random valid (three words in four) enter in every one of
400 cycles, with a core reset of 10 cycles in mid-traffic. ``ft_out_data``
launched at edge n + 1 must equal ``ft_in_data`` sampled at edge n in every
cycle, resets included. ``ft_out_valid`` must follow ``ft_in_valid`` the same
way and be 0 at every edge at which the core is in reset, where an edge n is
in reset when ``rst_n`` was sampled low at edge n - 2. Both netlists gave::

    feedthrough_tb: 412 cycles checked, 260 valid words, 65 cycles in core reset, 0 errors

Failures on bad input
---------------------

The mutated netlists were made with ``scripts/gatesim/mutate_netlist.py``
from the placed netlist, for example ``--swap 5 10`` with the chains file,
``--drop 9 100``, ``--float u_cfg_reset_sync.u_sync.stage1_q_reg D`` and
``--bypass-feedthrough 17``. Each check failed with a non-zero exit, and the
unchanged netlist passed before and after.

.. list-table::
   :header-rows: 1

   * - bad input
     - target
     - last line
   * - chain 5 elements 10 and 11 exchanged
     - ``scan_sim``
     - ``FAIL 1572 errors in the testbench, first: chain 5 position 10: QN is 0 after edge 262, expected 1``
   * - chain 9 element 100 taken out of the path
     - ``scan_sim``
     - ``FAIL 141462 errors in the testbench, first: chain 9: scan_out is 0 after edge 262, expected 1``
   * - lockup latch row deleted from the chains file
     - ``scan_sim``
     - ``FAIL chain 2 position 83: clock changes from cfg_clk to clk without a lockup latch``
   * - a line ``5 17 oops`` in the chains file
     - ``scan_sim``
     - ``FAIL ... line 101: cannot parse '5 17 oops'``
   * - chains file or netlist missing
     - all
     - ``FAIL chains file ... is missing``, ``FAIL netlist ... is missing``
   * - ``D`` of the ``cfg_rst_n`` synchronizer's first stage undriven
     - ``four_state_sim``
     - ``FAIL 334 errors in the testbench, first: at 33.370 ns: cfg_rdata is xxxxxxxx``
   * - first feedthrough stage of bit 17 bypassed
     - ``feedthrough_sim``
     - ``FAIL 182 errors in the testbench, first: edge 19: ft_out_data differs from ft_in_data of edge 18 in 1 bits, lowest bit 17``
   * - one flop given an unknown cell name
     - ``feedthrough_sim``
     - ``FAIL Icarus build exited with 2``
   * - run limit lowered to 5 s
     - ``four_state_sim``
     - ``FAIL four-state simulation timed out after 5 s``

The exchange of two elements keeps the length and the polarity, so the
marker and ``scan_out`` checks passed on it and only the peeks caught it.

Findings
--------

- In the netlist ``scan_out`` is driven by the last flop of each chain in
  every mode, and those flops are data registers without a reset. In
  functional operation ``scan_out`` therefore toggles with the datapath and
  is unknown until data has passed, while the RTL ties it low. The interface
  note only describes the RTL, and should say that ``scan_out`` is not
  specified while ``test_mode`` is 0.
- The chains file carries no polarity. The inversion at each element
  follows from every scan flop having only ``QN``. A repair that put an
  inverting cell on a scan path, or a scan flop with a true output, would
  change what ``scan_out`` shows without any change to the file. The
  simulation would catch it, but a pattern generator that reads only the
  file would not.
- The kit's sequential models cannot be simulated as delivered, for the
  two reasons under cell models.

Not checked
-----------

- The final routed netlist, which does not exist yet. The three targets
  must be run on it as soon as it is written.
- Timing. The runs are zero-delay apart from the fixed 10 ps clock-to-Q, so
  clock skew between the domains, the lockup latch's timing and hold in
  shift mode rest on timing analysis in the shift mode.
- Capture. No cycle with ``scan_en`` low in test mode was run, and no test
  patterns. The order of the flops was checked by peeks, not by capture
  and unload.
- Resets in test mode, where ``test_mode`` bypasses both synchronizers.
- Unknown values on the data inputs, and the uninitialized memories, which
  no read in the four-state run touched.
- One seed per run.

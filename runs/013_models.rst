Run 013: release 1.0 rebuilt, and timing models fitted to flat timing
======================================================================

Commit 34195f4 (release 1.0) was cloned into a new checkout with an empty
build folder on a new machine, and ``make signoff THREADS=14`` ran there in
one piece from 18:26 to 20:44. Sign-off was ``signoff 1.6d``. The run ended
``SIGNOFF PASS`` with 28 checks passed, and ``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge. The
own checks passed 8 of 8. Every figure of sign-off equals run 012's, and the
detailed router's violation counts were the same in each iteration (15,446,
1,950, 1,300, 31, 4, 3, 3 and 0).

.. list-table::
   :header-rows: 1

   * - figure
     - run 012
     - run 013
   * - setup, ``func``, SS / TT / FF (ps)
     - +3.1 / +159.9 / +219.2
     - +3.128 / +159.938 / +219.221
   * - hold, ``func`` and ``shift``, SS / TT / FF (ps)
     - +4.5 / +7.5 / +2.6
     - +4.541 / +7.452 / +2.590
   * - setup, ``shift``, SS (ns)
     - +4.792
     - +4.791678
   * - placed cells, wire length
     - 57,196, 413,576 um
     - 57,196, 413,576.009 um
   * - power at SS, static IR drop
     - 54.2 mW, 1.76%
     - 54.24 mW, 1.765%
   * - control mutants
     - 19 of 20
     - 19 of 20 (the same survivor)

The run took 138 minutes against run 012's 71. Detailed routing took 41
minutes (23 in run 012) and the ECO route 28 (15). A bench session and
mutant runs of four jobs ran beside it for most of that time, and the
machine was new, so the two times are not a comparison of the flow.

The GDS of this run has the SHA-256 ``452f28b1...0445f0f``. Run 012's GDS
was not kept, so the two were not compared. Run 014 compares its own GDS
with this one.

Timing models
-------------

The hand-off models of release 1.0 came straight from
``write_timing_model``. That command sets the constraints' derates aside and
gives each output one clock-to-output arc, from its latest path, so the
models read up to 23.6 ps better than flat timing at the inputs and up to
33.4 ps better in output hold. A chip reading them could pass paths that its
own flat timing fails, and the check allowed 40 ps either way.

Commit 82b92f4 changes the models and the check.

- Each corner has a max view and a min view, read with ``read_liberty -max``
  and ``-min``. The min view's clock-to-output arcs come from the earliest
  paths.
- ``flow/handoff_model.tcl`` writes the tool's model and then, in the same
  session with the port drivers read back in, the flat slack of every port.
  ``flow/handoff_fit.py`` measures the tool's model in the wrapper of the
  hand-off check, moves every setup, hold and clock-to-output table by its
  port's offset so that the slack lands 0.5 ps below flat timing, reads the
  fitted views back and stops if any port is more than 0.05 ps off that aim.
  The 5% derate is therefore inside the arcs, and the chip sets the block
  instance's cell derate to 1.0.
- ``rst_n``, ``cfg_rst_n`` and ``scan_in[2]``, which release 1.0 left out of
  the comparison, now carry their bound of 903.5 ps without clock latency
  and are compared like the other ports.
- The check allows a port to read at most 1 ps better and at most 15 ps worse
  than flat timing, and compares the arcs of the two views.

On this run's database ``make handoff`` and ``make handoff_check`` gave 21 of
21 items, every compared port 0.50 ps below flat timing, and the check failed
on a view made 2.0 ps optimistic on one arc and on one made 20.0 ps
pessimistic on one arc (``runs/handoff_check.rst``). The offsets are in the
integration notes' "Timing models" section and in a comment on each arc of
the views.

The first model session stopped because the constraints' driver, an RVT
buffer, was not loaded when the drivers were read back. The session now
reads that Liberty for timing. The first fit stopped on the hold arcs of
``scan_in[2]`` to ``cfg_clk``, a check that the constraints exclude in flat
timing and in the wrapper (``set_false_path -hold`` from ``clk`` to
``cfg_clk``). Such an arc now keeps the tool's figures and is marked as not
fitted.

Control mutant
--------------

The survivor of this run's mutants check is the one of runs 011 and 012:
``rtl/eq_model_regs.sv:75``, where the core reset no longer clears the
commit mark chain. Bench run ``commit_reset`` (commit 82b92f4) resets the
core for the shortest time allowed at each stage of a commit in flight and
checks the zero model and ``STATUS`` after each reset. It passes on the
design, and it passes on the mutant as well. The mutants check of commit
82b92f4's bench still counts 19 of 20 in control (95%, against a bar of
70%), 30 of 30 over all. The reason, given in the design review under
"Mutant survivor", is that a reset of the allowed length empties the chain
on its own edges. The two differ only after a core reset of 1 to 6 cycles
with ``test_mode`` = 1, which the interface note does not allow, and whose
outcome it does not give. The survivor stays listed.

Worst paths and picture
-----------------------

``make worst_paths RUN=013`` tabulates the three worst setup and hold
endpoints of each mode and corner from this run's sign-off reports into
``runs/worst_paths.md``. The worst are setup +3.1 ps at SS, from
``u_model_regs.active_l2_shift_q[1]_reg`` to a layer 2 activation register,
and hold +2.6 ps at FF, from ``u_model_regs.mark_q[1]_reg`` to
``u_model_regs.active_l2_weight_q[14]_reg``. At TT and FF the worst setup
endpoint is ``scan_in[2]`` under its bound of 903.5 ps.

``make image IMAGE_STAGE=eco`` on this run's database drew a picture equal
byte for byte to ``runs/routed.png``, which was drawn from run 011's.

Not run or not checked
----------------------

- ``make signoff_release`` was not run on this database. Run 014 runs it on
  the release candidate.
- The fitted views were checked at the constraints' drive and load only.

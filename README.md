# Nobeoka-EQ

Nobeoka-EQ is one slice of the lane equalizer in an 800G PAM4 optical
receiver: a three-layer convolutional neural equalizer with ternary weights.
Each cycle of its 1.1068 GHz clock it takes eighteen 6-bit samples (eight new
symbols and five overlap samples on each side) and returns eight Gray-coded
PAM4 decisions with 8-bit soft values, eight cycles later. It holds 16 model
sets in an SRAM and switches between them on one word, captures 512 words of
samples and soft values for retraining, and carries the neighbouring lane's
256-bit bus from north to south. It is built flat on ASAP7 with five SRAM
macros, about 50,000 cells at four channels.

![Routed layout](runs/routed.png)

The routed block after its ECO, drawn from run 011's database and again from
run 013's, which gave the same picture byte for byte: memories in the four
corners and beside the model store at the south-west, the eight datapath
stripes between them, signal wiring on M2 to M7.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, chip integration is described in `doc/integration.rst`,
and the design review table is `doc/design_review.rst`.

## Test command

    make ci

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and
`mutants`, the reference model's test and a check that the committed vectors
match their generator, the flow through scan stitching (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal memory
placement or an unconnected supply), `signoff run --early` on the stitched
database, and the floorplan check `scripts/check_floorplan.tcl`. It ends with
a line `N passed, N failed`. `.ci/run` installs what it needs and calls it.

## Building

| command | result |
|---|---|
| `make synth` | `build/synth/nobeoka_eq.v`, synthesized at SS |
| `make place` | `build/placed.odb`, scan stitched with buffered scan ports, legalized and repaired at SS and FF |
| `make cts` | `build/cts.odb`, then `build/cts_shift.odb`: clock trees, the `cfg_clk` delay, repair in `func` and hold repair in `shift` |
| `make grt`, `make route` | `build/global_route.odb`, then `build/routed.odb` |
| `make eco` | `build/eco.odb`: repair in `func` and in `shift` on the routed block's extraction, then global and detailed routing over the kept wires |
| `make final` | `build/final/`: database, DEF, netlist, SDC, LEF, SPEF and GDS, from `FINAL_SOURCE` (`eco` by default, or `routed`) |
| `make signoff` | the final block, the project's own checks and the whole `signoff run --record` |
| `make signoff_release` | `signoff run --release` into `build/signoff/release`, after a recorded run |
| `make own_checks` | layout checks on every stage, scan shift, four-state and feedthrough simulations |
| `make handoff` | `build/handoff/`: GDS, LEF, max and min Liberty views at SS and FF fitted to flat timing, netlists, SPEF and both SDCs of the final block |
| `make handoff_check` | the hand-off views against each other and against flat timing |
| `make worst_paths RUN=N` | a table of the three worst setup and hold endpoints of each mode and corner, from the last sign-off run's reports |
| `make ir` | a design-time IR estimate on the placed database (an upper bound, and the bump feed points for sign-off) |
| `python3 model/gen_vectors.py` | the vectors in `tests/cases` |
| `python3 scripts/compare_gds.py A B` | two GDS files compared record by record, apart from the time stamps of each stream run |

Each stage saves a database under `build/` and is redone when the content
of its inputs changes. `build/` may be a link to a cache folder. A clean
checkout's `make signoff` took 71 minutes with `THREADS=14` in run 012, and
138 minutes on the slower machine of runs 013 and 014 (about 24 GB at most,
in detailed routing).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Targets

Figures come from run 014 unless the run column says otherwise. Run 014 is
one `make signoff THREADS=14` of commit 82b92f4 (release 1.0.1) in a clean
checkout whose build folder was empty: it built every stage from synthesis
to the final block, passed the own checks 8 of 8, and its whole `signoff
run --record` ended **`SIGNOFF PASS`**: 28 checks passed, and `frozen`,
`antenna`, `rebuilt`, `levels`, `faults` and `record` had nothing to judge.
It took 138 minutes on this machine (run 012 took 71 on an earlier one).
Every figure equals those of runs 012 and 013 to the last digit. The record
is `runs/014_release.rst`, and `runs/worst_paths.md` lists the three worst
setup and hold endpoints of each mode and corner (run 013, the same
database).

| target | limit | measured | run |
|---|---|---|---|
| setup, `func` | slack >= 0 at 903.5 ps, SS TT FF | +3.1 ps at SS, +159.9 at TT, +219.2 at FF | run 014, sign-off |
| hold, `func` | slack >= 0, SS TT FF | +4.5 ps at SS, +7.5 at TT, +2.6 at FF | run 014, sign-off |
| setup, `shift` | slack >= 0 at 10 ns | +4.792 ns at SS | run 014, sign-off |
| hold, `shift` | slack >= 0, SS TT FF | +4.5 ps at SS, +7.5 at TT, +2.6 at FF | run 014, sign-off |
| port registers | within 5% or 30 ps of the mean arrival | 24.9 ps at most | run 014, sign-off |
| clock slew | at most 60 ps at TT | 47.6 ps | run 014, sign-off |
| `cfg_clk` in `shift` | with the `clk` registers on the crossings | cfg_clk 284.6 ps against clk 270.5 ps at SS, 165.9 against 162.2 at FF (means of all registers) | run 014, sign-off |
| throughput | 8 symbols per cycle | 8 | bench `workload`, sign-off |
| latency | constant, at most 12 cycles | 8 on every word | bench `workload`, sign-off |
| SLVT share | at most 35% of cells | 49 of 57,196 cells (0.09%) | run 014, `make own_checks` |
| static IR drop | at most 3% per rail at SS | 1.76% (11.1 mV) on the worse rail, fed at 72 bump points a rail | run 014, sign-off |
| power | reported | 54.2 mW at SS with the workload (4.8 mW clock, 29.0 mW memories) | run 014, sign-off |
| slice registers | within 1 um of their sites | 3,437 of 3,437 at placement, tree, routing, ECO and final (largest 0.000 um) | run 014, `make own_checks` |
| feedthrough | exactly two register stages | 257 of 257 bits by structure, 412 cycles in simulation | run 014, `make own_checks` |
| scan | 16 chains, every element shifts | 16 chains of 257 to 258, 4,113 flops and 1 lockup latch in order | run 014, `make own_checks` |
| reset | no unknown control output after reset | passes (four-state Icarus run) | run 014, `make own_checks` |
| size | about 49,000 cells (ceiling 98,000) | 50,140 logic cells, 57,196 placed cells | run 014, sign-off |
| outline | frozen at RTL freeze, at most 22,749 um2 | die 213.30 x 106.65 um (22,748 um2), 49.7% utilization after routing | run 014, sign-off |
| routing and decks | no marker, no open | 0 router markers, 0 deck markers beyond the stock rules (43,496 stock markers, not judged), 0 open nets | run 014, sign-off |
| bench | every run passes | 12 of 12, and on both netlists in gate simulation | run 014, sign-off bench and gatesim checks |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | run 014, sign-off coverage check |
| mutants | 85% of 30, 70% of 20 in control | 100%, 95.0% (one survivor, see Known weaknesses) | run 014, sign-off mutants check |
| hand-off models | slack through the models at most 1 ps better and 15 ps worse than flat timing, every port and transition, SS and FF | 0.50 ps worse on every compared port | run 014, `make handoff_check` |

## Release

Release 1.0.1 is commit 82b92f4, tagged `v1.0.1`. Its design,
constraints, flow and layout are those of release 1.0. It changes:

- the hand-off views: two Liberty views per corner, max and min, whose
  clock-to-output arcs come from the latest and the earliest paths, with
  every arc fitted to flat timing and the block's 5% derate inside it; the
  reset pins and `scan_in[2]` carry their bound without clock latency. The
  chip reads them as the integration notes' "Timing models" section says.
- the hand-off check: each port at most 1 ps better and at most 15 ps worse
  than flat timing, in setup and hold at SS and FF for each transition,
  and the two views' arcs compared (21 items)
- the bench: run `commit_reset`, a core reset at each stage of a commit in
  flight, with the design review's R3 row and its survivor note
- `make worst_paths`, a table of sign-off's worst endpoints

Run 014 built commit 82b92f4 from a clean checkout with an empty build
folder: `make signoff` ended `SIGNOFF PASS` (28 passed), `make
signoff_release` ended `SIGNOFF PASS` (29 passed, the record's 18 figures
among them, nothing open), and `make handoff` and `make handoff_check`
passed 21 of 21. Its GDS equals run 013's, a clean
rebuild of release 1.0's commit, record by record apart from the time
stamps of the stream run (`scripts/compare_gds.py`), and KLayout's `strmcmp`
found no difference between the two layouts. The final database, DEF and
netlist of the two runs are equal byte for byte. The commits after 82b92f4
hold the records of runs 013 and 014 (`runs/worst_paths.md` among them), a
run label for `make worst_paths` and `scripts/compare_gds.py`, none of which
`make signoff` reads. The routed picture was drawn again from run 013's
database and came out equal to the committed one.

Release 1.0 is commit 34195f4, tagged `v1.0`. Its design, constraints and
flow are those of commit abaa5de, on which run 011 ran; the tagged commit
adds the run's record (`runs/signoff.csv`, `runs/011_closing.rst`), the
documents and the `make signoff_release` target. `signoff run --release` on
run 011's database, after the recorded run, ended `SIGNOFF PASS`: 29 checks
passed (the record's 18 figures among them), with nothing open, and
`frozen`, `antenna`, `rebuilt`, `levels` and `faults` had nothing to judge.
The hand-off views were built from the same database by `make handoff` and
passed `make handoff_check` 17 of 17.

On a clean checkout of the release, `make signoff`, then `make
signoff_release` and `make handoff` rebuild these results. Run 012 did so
from an empty build folder in one `make signoff THREADS=14` on commit
562d314, whose build inputs are the release's: every figure equalled run
011's, `make signoff_release` ended `SIGNOFF PASS` (29 passed, the record's
18 figures among them, nothing open), and `make handoff_check` passed 17 of
17. Every stage is repeatable: runs 011 (8 threads) and 012 (14 threads)
gave the same figures in every stage.

## Status

**Signed off.** Run 014, one `make signoff` of release 1.0.1 from an empty
build folder, ended `SIGNOFF PASS` (see Targets), and `signoff/pending` is
empty.

Closed:

- specification, interface note, integration notes and design review table
- bit-exact reference model and its vectors
- full RTL at `CHANNELS` = 4, frozen at commit 6542317
- self-checking testbench with twelve runs, passing, with mutants and coverage
- constraints for `func` and `shift`, with no exception in `shift`
- the flow from synthesis to GDS on the frozen outline: scan in 16 chains with
  buffered scan ports, one `clk` register tree rooted at the core centre,
  the `cfg_clk` delay and shift-mode hold repair at the tree stage, routing on
  M2 to M7 with M8 and M9 for power, a scripted ECO in three sessions whose
  route stage fails on any signal net without guides or wires, and GDS
- the power grid up to M9, with the bump feed points given to sign-off
- the hand-off views (`make handoff`): max and min Liberty views at SS and
  FF fitted to flat timing, with the 5% derate inside the arcs, and their
  check with bounds of 1 ps optimistic and 15 ps pessimistic, 21 of 21 items
  on runs 013 and 014 (`runs/handoff_check.rst`)
- the project's own checks (`make own_checks`), 8 of 8 on runs 011 to 014, each seen
  to fail on a bad input (`runs/layout_checks.rst`, `runs/gate_simulation.rst`)
- the 35 open nets of run 010: the ECO's repair sessions added nets that an
  incremental global route in the route session never saw; that session now
  routes the block globally, and run 011 has no open net
  (`runs/011_closing.rst`)
- release 1.0 (see Release)
- one `make signoff` of the release's build inputs from an empty build
  folder to `SIGNOFF PASS` (run 012, `runs/012_rebuild.rst`)

- release 1.0.1 (see Release), built from a clean checkout to `SIGNOFF
  PASS` (run 014, `runs/014_release.rst`)

Open: nothing. The control mutant survivor below is listed with its reason.

Known weaknesses, left as they are:

- one control mutant survives (`rtl/eq_model_regs.sv:75`, the core reset
  no longer clearing the commit mark chain), 19 of 20 in control against a
  bar of 70%. A core reset of the allowed length (8 cycles, `test_mode` = 0)
  empties the chain on its own edges, so no input sequence within the
  interface note tells the two apart. Bench run `commit_reset` checks that
  case and passes on both. The two differ only after a 1 to 6 cycle reset in
  test mode, whose outcome the interface note does not give (design review,
  "Mutant survivor").
- the hand-off models are fitted at the constraints' input drive and 5 fF
  output load. The clock-to-output tables keep the tool's load slope, and
  the setup and hold arcs are single values. `cfg_rst_n` has setup arcs to
  both clocks, of which only the one of its worse slack is held to flat
  timing, and the hold arcs of `scan_in[2]` to `cfg_clk` keep the tool's
  figures, since flat timing checks no hold there.
- the gated branches of the `clk` tree stay on the tree builder's own gate
  tree, 17 ps early to 8 ps late at SS after routing in run 010; two trials
  of moving them onto the register tree did not converge
  (`runs/009_clock_tree.rst`). Timing passes with them.
- hold at FF is +2.6 ps in `func` and `shift`, the thinnest figure: the ECO
  repairs to a 5 ps margin on the routed block's extraction, and the final
  extraction reads 2.4 ps less.
- `signoff run` reports `lock` as not applicable from a clone without the
  lock folder beside it, as in run 010; the sign-off runs of runs 011 to
  014 ran in checkouts that have it and gave `lock` PASS.
- the GDS of release 1.0 from run 011 was not kept. Release 1.0.1's GDS was
  compared with run 013's rebuild of release 1.0's commit, not with that
  file.

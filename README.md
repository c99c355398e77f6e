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

![Routed layout](runs/routed_power_eco.png)

The routed block of release 1.1 (run 016): memories in the four corners and
beside the model store at the south-west, the eight datapath stripes between
them, signal wiring on M2 to M7. The five memory clock gates stand in the
pin channels beside the memories' clock pins. Release 1.0's picture,
`runs/routed.png`, differs from it by a few wires only.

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
database, and the floorplan check `scripts/check_floorplan.tcl`. It also
applies release 1.1's RTL patch (`make eco_rtl`) and runs `lock`, `design`
and `bench` with `signoff/nobeoka_eq_power.toml`. It ends with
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
| `make signoff` | release 1.0's final block, its own checks and its whole `signoff run --record`, then the same for release 1.1's ECO |
| `make signoff_release` | `signoff run --release` into `build/signoff/release`, after a recorded run |
| `make own_checks` | layout checks on every stage, scan shift, four-state and feedthrough simulations |
| `make handoff` | `build/handoff/`: GDS, LEF, max and min Liberty views at SS and FF fitted to flat timing, netlists, SPEF and both SDCs of the final block |
| `make handoff_check` | the hand-off views against each other and against flat timing |
| `make eco_rtl`, `make eco_synth` | release 1.1's RTL, `eco/memory_clock_gates.patch` applied to a copy in `build/power/rtl` with its design.json, and its synthesis |
| `make eco_final` | `build/power/final/`: the memory clock gate ECO on release 1.0's final database (gates, gate route, repair, shift hold, route, final, GDS) |
| `make eco_signoff`, `make eco_signoff_release` | the ECO's own checks and `signoff run` with `signoff/nobeoka_eq_power.toml`, and its release run |
| `make eco_handoff`, `make eco_handoff_check` | the hand-off views of the ECO database in `build/power/handoff/` and their check |
| `make eco_clock_report` | clock arrivals and memory path slacks of release 1.0's and the ECO's final databases |
| `make eco_hold_trace` | the worst hold path into each memory at FF on both final databases: startpoint, launch and memory clock pins, common-path credit |
| `make power_split SIGNOFF_DIR=...` | a sign-off run's power split by instance group (`runs/015_power_split.rst`) |
| `make worst_paths RUN=N` | a table of the three worst setup and hold endpoints of each mode and corner, from the last sign-off run's reports |
| `make ir` | a design-time IR estimate on the placed database (an upper bound, and the bump feed points for sign-off) |
| `python3 model/gen_vectors.py` | the vectors in `tests/cases` |
| `python3 scripts/compare_gds.py A B` | two GDS files compared record by record, apart from the time stamps of each stream run |

Each stage saves a database under `build/` and is redone when the content
of its inputs changes. `build/` may be a link to a cache folder. A clean
checkout's `make signoff` took 71 minutes with `THREADS=14` in run 012, and
138 minutes on the slower machine of runs 013 and 014 (about 24 GB at most,
in detailed routing). Release 1.1's ECO stages took about 100 minutes
more with `THREADS=12` in run 016, most of it in two detailed routes. Run
017's `make signoff THREADS=14`, both releases with their sign-off runs,
took 278 minutes.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Targets

Release 1.0 figures come from run 014, one `make signoff THREADS=14` of
commit 82b92f4 (release 1.0.1) in a clean checkout whose build folder was
empty. It built every stage from synthesis to the final block, passed the
own checks 8 of 8, and its whole `signoff run --record` ended
**`SIGNOFF PASS`** (28 checks passed). Every figure equals those of runs 012
and 013. The record is `runs/014_release.rst`, and `runs/worst_paths.md`
lists the three worst setup and hold endpoints of each mode and corner (run
013, the same database).

Release 1.1 figures come from run 016, the memory clock gate ECO (commit
c6b8ed8) on a copy of run 014's build folder. Its own checks passed 4 of 4,
and `signoff run` with `signoff/nobeoka_eq_power.toml` ended
**`SIGNOFF PASS`** (30 checks passed, `frozen`, `goals` and `faults` among
them). The record is `runs/016_power_eco.rst`.

Run 017, one `make signoff THREADS=14` of commit f916ab5 from an empty
build folder, built both releases again and signed both off
(**`SIGNOFF PASS`**, 28 and 30 passed). Every figure of both columns
equals its run's, and every database equals run 014's and run 016's byte
for byte, apart from release 1.0's global route database
(`runs/017_release_1_1.rst`).

| target | limit | release 1.0 (run 014) | release 1.1 (run 016) | from |
|---|---|---|---|---|
| setup, `func` | slack >= 0 at 903.5 ps, SS TT FF | +3.1 ps at SS, +159.9 at TT, +219.2 at FF | +1.2 ps at SS, +159.5 at TT, +219.9 at FF | sign-off |
| hold, `func` | slack >= 0, SS TT FF | +4.5 ps at SS, +7.5 at TT, +2.6 at FF | +9.2 ps at SS, +8.2 at TT, +4.3 at FF | sign-off |
| setup, `shift` | slack >= 0 at 10 ns | +4.792 ns at SS | +4.792 ns at SS | sign-off |
| hold, `shift` | slack >= 0, SS TT FF | +4.5 ps at SS, +7.5 at TT, +2.6 at FF | +9.2 ps at SS, +8.2 at TT, +4.3 at FF | sign-off |
| port registers | within 5% or 30 ps of the mean arrival | 24.9 ps at most | 21.7 ps at most | sign-off |
| clock slew | at most 60 ps at TT | 47.6 ps | 37.5 ps | sign-off |
| `cfg_clk` in `shift` | with the `clk` registers on the crossings | cfg_clk 284.6 ps against clk 270.5 ps at SS, 165.9 against 162.2 at FF (means of all registers) | 284.3 against 270.6 at SS, 165.7 against 162.3 at FF | sign-off |
| throughput | 8 symbols per cycle | 8 | 8 | bench `workload`, sign-off |
| latency | constant, at most 12 cycles | 8 on every word | 8 on every word | bench `workload`, sign-off |
| SLVT share | at most 35% of cells | 49 of 57,196 cells (0.09%) | 51 of 57,243 cells (0.09%) | own checks |
| static IR drop | at most 3% per rail at SS | 1.76% (11.1 mV) on the worse rail, estimate | 1.60% (10.1 mV), estimate | sign-off, an estimate on the power below |
| power | at most 43.0 mW at SS on the workload (release 1.1) | 54.2 mW (4.8 mW clock, 29.0 mW memories), estimate | 39.3 mW (4.7 mW clock, 14.2 mW memories), estimate | sign-off, an estimate on the kit's abstract memory views |
| slice registers | within 1 um of their sites | 3,437 of 3,437 at every stage (largest 0.000 um) | 3,437 of 3,437 (largest 0.000 um) | own checks |
| feedthrough | exactly two register stages | 257 of 257 bits by structure, 412 cycles in simulation | the same | own checks |
| scan | 16 chains, every element shifts | 16 chains of 257 to 258, 4,113 flops and 1 lockup latch in order | the same | own checks |
| reset | no unknown control output after reset | passes (four-state Icarus run) | passes | own checks |
| size | about 49,000 cells (ceiling 98,000) | 50,140 logic cells, 57,196 placed cells | 49,118 logic cells after the patched synthesis, 57,243 placed cells | sign-off |
| outline | frozen at RTL freeze, at most 22,749 um2 | die 213.30 x 106.65 um (22,748 um2), 49.7% utilization | the same, nothing moved (`frozen`) | sign-off |
| ECO frozen | no start cell moved or removed, pins and outline kept | | 47 cells added, 7 resized in place, 0 moved or removed | sign-off `frozen` |
| routing and decks | no marker, no open | 0 router markers, 0 deck markers beyond the stock rules, 0 open nets | the same | sign-off |
| bench | every run passes | 12 of 12, and on both netlists in gate simulation | 12 of 12 on the patched RTL and both netlists | sign-off |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | 100% lines, 99.0% branches | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 100%, 95.0% (one survivor, see Known weaknesses) | 100%, 95.0% (the same survivor) | sign-off |
| hand-off models | at most 1 ps better and 15 ps worse than flat timing, every port and transition, SS and FF | 0.50 ps worse on every compared port | 0.50 ps worse on every compared port | `make handoff_check`, `make eco_handoff_check` |

## Release

Release 1.1, the memory clock gate ECO, is the commit tagged `v1.1`. Its
design, constraints and flow are those of commit f916ab5, on which run 017
ran `make signoff` from an empty build folder: release 1.0 and the ECO
both ended `SIGNOFF PASS`, `make eco_signoff_release` on the ECO's
database ended `SIGNOFF PASS` (31 passed, the record's 18 figures among them, nothing open), and the ECO's hand-off views passed `make
eco_handoff_check` 21 of 21. The commits after f916ab5 add `make
eco_hold_trace`, the records of run 017 and wording changes in the
documents, none of which changes what `make signoff` builds. Power is 39.34 mW at SS
against the goal of 43.0 mW, an estimate on the kit's abstract memory views,
whose clock power the gates remove almost entirely (integration notes,
"Release 1.1"). Against release 1.0.1 it changes:

- the RTL, by `eco/memory_clock_gates.patch` applied to a copy: a gate
  (`eq_memory_clock_gate`, an `ICGx8DC`) in each memory wrapper, opened by
  the memory's enable and by `scan_en`. Release 1.0's RTL and bench are
  unchanged and stay locked.
- the layout, by the ECO stages of `eco.mk` on release 1.0's final
  database: 5 gates beside the memory clock pins, 5 leaf buffers resized in
  place, 2 Vt swaps and 42 hold buffers, no start cell moved or removed
- sign-off: `signoff/nobeoka_eq_power.toml` with the `[frozen]` table, the
  power goal and the fault `tests/cases/store_gate_early.patch`; the
  configuration both releases share is `signoff/nobeoka_eq.setup.toml`
- the specification's clock tree section, the design review (E1 to E3) and
  the integration notes' "Release 1.1" section
- make: release 1.0's routed extraction follows a stamp of its script's
  content instead of the script's date; release 1.0's databases are
  unchanged (run 017)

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

**Release 1.1 signed off.** Run 017, one `make signoff` of both releases
from an empty build folder, ended `SIGNOFF PASS` for release 1.0.1's block
and for release 1.1's ECO (`signoff/nobeoka_eq_power.toml`, power 39.34
mW, an estimate), and the ECO's release run ended `SIGNOFF PASS` (31 passed, the record's 18 figures among them, nothing open). `signoff/pending` is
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
- the power ECO of release 1.1 (run 016): RTL patch, ECO stages, its
  sign-off configuration with `[frozen]`, the 43.0 mW goal and a fault, the
  power split before the change (run 015), hand-off views and their check

- release 1.1 (see Release), built with release 1.0 from a clean checkout
  to `SIGNOFF PASS` (run 017, `runs/017_release_1_1.rst`)

Open: nothing is open in the sign-off configurations or the records.

The control mutant survivor below is listed with its reason.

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
- hold at FF is +2.6 ps in `func` and `shift` in release 1.0, its
  thinnest figure: the ECO repairs to a 5 ps margin on the routed block's
  extraction, and the final extraction reads 2.4 ps less. In release 1.1
  the thinnest figure is setup at SS, +1.2 ps, after repair to +5.5 ps on
  the gate route's extraction.
- the release 1.1 ECO runs `global_route` in its repair and shift sessions
  before repair, because `repair_timing` crashed in the global router on the
  routed database without it (`runs/016_power_eco.rst`). The cause was not
  found.
- release 1.1's leaf buffers match release 1.0's register arrivals within
  2.3 ps at FF, but leave them 3 to 7 ps earlier at SS, the nearest the
  buffer sizes allow.
- `signoff run` reports `lock` as not applicable from a clone without the
  lock folder beside it, as in run 010; the sign-off runs of runs 011 to
  014 ran in checkouts that have it and gave `lock` PASS.
- the GDS of release 1.0 from run 011 was not kept. Release 1.0.1's GDS was
  compared with run 013's rebuild of release 1.0's commit, not with that
  file.

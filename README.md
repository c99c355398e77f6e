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

The routed block of run 010: memories in the four corners and beside the
model store at the south-west, the eight datapath stripes between them,
signal wiring on M2 to M7.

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
| `make own_checks` | layout checks on every stage, scan shift, four-state and feedthrough simulations |
| `make handoff` | `build/handoff/`: GDS, LEF, Liberty at SS and FF, netlists, SPEF and both SDCs of the final block |
| `make handoff_check` | the hand-off views against each other and against flat timing |
| `make ir` | a design-time IR estimate on the placed database (an upper bound, and the bump feed points for sign-off) |
| `python3 model/gen_vectors.py` | the vectors in `tests/cases` |

Each stage saves a database under `build/` and is redone when the content
of its inputs changes. `build/` may be a link to a cache folder. A clean
checkout's `make signoff` takes about 3.5 hours with `THREADS=8`.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Targets

Figures come from run 010 unless the run column says otherwise: `make signoff THREADS=8` on a clean clone of commit 61f2910 with an empty build folder, whose whole `signoff run --record` wrote `runs/signoff.csv`. Its own checks first stopped on a fault of the ECO layout check, which commit 407cea2 fixed, and a second `make signoff` on 407cea2 rebuilt nothing and ran the own checks and the sign-off. **The design is not signed off.** That run ended `SIGNOFF FAIL`: 24 checks passed, and `routing`, `lvs` and `parasitics` failed on 35 nets that the ECO route left open (see Status). Timing, electrical, IR, power, DRC and the benches all pass.

| target | limit | measured | run |
|---|---|---|---|
| setup, `func` | slack >= 0 at 903.5 ps, SS TT FF | +3.0 ps at SS, +159.8 at TT, +219.8 at FF | run 010, sign-off |
| hold, `func` | slack >= 0, SS TT FF | +4.7 ps at SS, +7.4 at TT, +2.7 at FF | run 010, sign-off |
| setup, `shift` | slack >= 0 at 10 ns | +4.794 ns at SS | run 010, sign-off |
| hold, `shift` | slack >= 0, SS TT FF | +4.7 ps at SS, +7.4 at TT, +2.7 at FF | run 010, sign-off |
| port registers | within 5% or 30 ps of the mean arrival | 24.9 ps at most | run 010, sign-off |
| clock slew | at most 60 ps at TT | 47.6 ps | run 010, sign-off |
| `cfg_clk` in `shift` | with the `clk` registers on the crossings | cfg_clk 282.5 ps against clk 270.7 ps at SS, 164.8 against 162.4 at FF (means of all registers) | run 010, sign-off |
| throughput | 8 symbols per cycle | 8 | bench `workload`, sign-off |
| latency | constant, at most 12 cycles | 8 on every word | bench `workload`, sign-off |
| SLVT share | at most 35% of cells | 49 of 57,196 cells (0.09%) | run 010, `make own_checks` |
| static IR drop | at most 3% per rail at SS | 1.76% (11.1 mV) on the worse rail, fed at 72 bump points a rail | run 010, sign-off |
| power | reported | 54.2 mW at SS with the workload (4.8 mW clock, 29.0 mW memories) | run 010, sign-off |
| slice registers | within 1 um of their sites | 3,437 of 3,437 at placement, tree, routing, ECO and final (largest 0.000 um) | run 010, `make own_checks` |
| feedthrough | exactly two register stages | 257 of 257 bits by structure, 412 cycles in simulation | run 010, `make own_checks` |
| scan | 16 chains, every element shifts | 16 chains of 257 to 258, 4,113 flops and 1 lockup latch in order | run 010, `make own_checks` |
| reset | no unknown control output after reset | passes (four-state Icarus run) | run 010, `make own_checks` |
| size | about 49,000 cells (ceiling 98,000) | 50,140 logic cells, 57,196 placed cells | run 010, sign-off |
| outline | frozen at RTL freeze, at most 22,749 um2 | die 213.30 x 106.65 um (22,748 um2), 49.7% utilization after routing | run 010, sign-off |
| routing and decks | no marker, no open | 0 router markers and 0 deck markers beyond the stock rules (43,137 stock markers), but 35 nets open after the ECO route (open) | run 010, sign-off |
| bench | every run passes | 11 of 11 | sign-off bench check |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | sign-off coverage check |
| mutants | 85% of 30, 70% of 20 in control | 100%, 95.0% | sign-off mutants check |

## Status

Closed:

- specification, interface note, integration notes and design review table
- bit-exact reference model and its vectors
- full RTL at `CHANNELS` = 4, frozen at commit 6542317
- self-checking testbench with eleven runs, passing, with mutants and coverage
- constraints for `func` and `shift`, with no exception in `shift`
- the flow from synthesis to GDS on the frozen outline: scan in 16 chains with
  buffered scan ports, one `clk` register tree rooted at the core centre,
  the `cfg_clk` delay and shift-mode hold repair at the tree stage, routing on
  M2 to M7 with M8 and M9 for power, a scripted ECO in three sessions, and
  GDS
- the power grid up to M9, with the bump feed points given to sign-off
- the hand-off views (`make handoff`) and their check, 17 of 17 items on
  run 010 (`runs/handoff_check.rst`)
- the project's own checks (`make own_checks`), 8 of 8 on run 010, each seen
  to fail on a bad input (`runs/layout_checks.rst`, `runs/gate_simulation.rst`)

Open:

- 35 nets open after the ECO route of run 010 (`routing`, `lvs` and
  `parasitics` at every corner). The repair sessions of the ECO had added
  nets that the route session's incremental global route never saw, so they
  got no guides and detailed routing left them unrouted while it reported 0
  violations. The ECO route stage now routes the block globally in its own
  session, which gives the changed and new nets guides, and fails on any
  signal net without guides before detailed routing or without wires after
  it; on the database of run 010 that check counts the 35 nets. The closing
  run on this flow is run 011. `signoff/pending` is empty, so that run
  decides.
- the gated branches of the `clk` tree stay on the tree builder's own gate
  tree, 17 ps early to 8 ps late at SS after routing; two trials of moving
  them onto the register tree did not converge (`runs/009_clock_tree.rst`)
- release 1.0 is not cut: `signoff run --release` needs a passing run
- `signoff run` in the clone of run 010 reported `lock` as not applicable,
  because the clone had no lock folder beside it; `signoff lock` in the
  working checkout gave `LOCK PASS` on the same limits file

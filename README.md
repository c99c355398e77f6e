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

The routed block of run 008, after its ECO round: memories in the four corners and beside the
model store at the south-west, the eight datapath stripes between them,
signal wiring on M2 to M7.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the design review table is `doc/design_review.rst`.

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
| `make place` | `build/placed.odb`, scan stitched, legalized and repaired at SS and FF |
| `make cts` | `build/cts.odb`, clock trees built and repaired with propagated clocks |
| `make grt`, `make route` | `build/global_route.odb`, then `build/routed.odb` |
| `make eco` | `build/eco.odb`, one repair round on the routed block's extraction |
| `make final` | `build/final/`: database, DEF, netlist, SDC, LEF, SPEF and GDS, from `FINAL_SOURCE` (`routed` or `eco`) |
| `make views` | Liberty timing views of the final block, one corner a session |
| `make signoff` | the final block, the project's own checks and the whole `signoff run` |
| `make own_checks` | layout checks on every stage, scan shift, four-state and feedthrough simulations |
| `make ir` | a design-time IR estimate on the placed database (an upper bound, and the bump feed points for sign-off) |
| `python3 model/gen_vectors.py` | the vectors in `tests/cases` |

Each stage saves a database under `build/` and is redone when the content
of its inputs changes. `build/` may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Targets

Figures come from the whole sign-off run of run 008 (final database built at
commit cf2453c with `FINAL_SOURCE=eco`, `signoff run` with `--record`) unless the run column says
otherwise. The design is not signed off yet. That run ended `SIGNOFF FAIL`,
and every check that failed did so only on a pending row written before
routing under which nothing failed any more. Those rows have since been
removed. The two checks left open (`slack` for hold in `shift`, and
`electrical` for one port buffer) stand in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| setup, `func` | slack >= 0 at 903.5 ps, SS TT FF | +6.6 ps at SS, +142.2 at TT, +198.1 at FF | run 008, sign-off |
| hold, `func` | slack >= 0, SS TT FF | +4.6 ps at SS, +7.6 at TT, +2.6 at FF | run 008, sign-off |
| setup, `shift` | slack >= 0 at 10 ns | +4.757 ns at SS | run 008, sign-off |
| hold, `shift` | slack >= 0 | -52 ps at SS, -43 at TT, -36 at FF, 3 to 4 endpoints from `scan_in[2]` (open) | timing-only sign-off after the `shift` constraint fix |
| port registers | within 5% or 30 ps of the mean arrival | 24.8 ps at most | run 008, sign-off |
| clock slew | at most 60 ps at TT | 47.6 ps | run 008, sign-off |
| throughput | 8 symbols per cycle | 8 | bench `workload`, sign-off |
| latency | constant, at most 12 cycles | 8 on every word | bench `workload`, sign-off |
| SLVT share | at most 35% of cells | 52 of 57,213 cells (0.09%) | run 008, `make own_checks` |
| static IR drop | at most 3% per rail at SS | 1.77% (11.1 mV) on the worse rail, fed at 72 bump points a rail | run 008, sign-off |
| power | reported | 54.3 mW at SS with the workload (4.8 mW clock) | run 008, sign-off |
| slice registers | within 1 um of their sites | 3,437 of 3,437 at placement, tree, routing and final | run 008, `make own_checks` |
| feedthrough | exactly two register stages | 257 of 257 bits by structure, 412 cycles in simulation | run 008, `make own_checks` |
| scan | 16 chains, every element shifts | 16 chains of 257 to 258, 4,113 flops and 1 lockup latch in order | run 008, `make own_checks` |
| reset | no unknown control output after reset | passes (four-state Icarus run) | run 008, `make own_checks` |
| size | about 49,000 cells | 50,140 logic cells, 57,213 placed cells | run 008, sign-off |
| outline | 2:1 at 46% | die 213.30 x 106.65 um (22,748 um2), 49.7% utilization after routing | run 008, sign-off |
| routing and decks | no marker | 0 router markers, 0 deck markers beyond the 17 rules that stock blocks break, LVS traced clean | run 008, sign-off |
| bench | every run passes | 11 of 11 | sign-off bench check |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | sign-off coverage check |
| mutants | 85% of 30, 70% of 20 in control | 100%, 95.0% | sign-off mutants check |

## Status

Closed:

- specification, interface note and design review table
- bit-exact reference model and its vectors
- full RTL at `CHANNELS` = 4, frozen at commit 6542317
- self-checking testbench with eleven runs, passing, with mutants and coverage
- constraints for `func` and `shift`
- the flow from synthesis to GDS: scan in 16 chains, one `clk` tree rooted
  near the core centre, routing on M2 to M7 with M8 and M9 for power, an ECO
  round on the routed block, views (DEF, netlist, SDC, LEF, SPEF, Liberty
  by `make views`) and GDS
- the power grid up to M9, with the bump feed points given to sign-off
- the project's own checks (`make own_checks`): layout checks on every stage,
  scan shift, four-state and feedthrough simulations, each seen to fail on a
  bad input (`runs/layout_checks.rst`, `runs/gate_simulation.rst`)
- the first whole sign-off runs (runs 007 and 008)

Open (each miss is listed with its figure in `signoff/pending`):

- `scan_in[2]` has no port buffer and misses hold in `shift` by up to 52 ps
  into the first `cfg_clk` flops of chain 2
- the locked cell limit is twice the planned count, listed as a pending row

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

The routed block of run 007: memories in the four corners and beside the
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
| `make ir` | the static IR estimate on the placed database |
| `python3 model/gen_vectors.py` | the vectors in `tests/cases` |

Each stage saves a database under `build/` and is redone when the content
of its inputs changes. `build/` may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Targets

Figures come from run 006 (commit d6c30d2) unless the run column says otherwise. The
design is not signed off: no clock tree, routing or GDS exists yet, so every
timing figure below is placed timing with ideal clocks.

| target | limit | measured | run |
|---|---|---|---|
| setup, `func`, SS | slack >= 0 at 903.5 ps | +44.2 ps (placed, ideal clocks) | run 006 |
| hold, `func`, FF | slack >= 0 | +5.2 ps (placed, ideal clocks) | run 006 |
| setup and hold, `shift` | slack >= 0 at 10 ns | not timed yet | |
| throughput | 8 symbols per cycle | 8 | bench `workload`, signoff bench check |
| latency | constant, at most 12 cycles | 8 on every word | bench `workload` |
| SLVT share | at most 35% of cells | 0.0% (1 cell), before the tree | run 006 |
| static IR drop | at most 3% per rail | VDD 3.28%, VSS 2.63% (estimate on the placed database; worse rail 2.6 to 3.9% over bump positions) | `runs/ir_placed.rst` |
| slice registers | within 1 um of their sites | 3,437 of 3,437 after legalization | run 006 |
| size | about 49,000 cells | 50,145 logic cells (53,712 with buffers) | run 001 |
| outline | 2:1 at 46% | die 213.30 x 106.65 um, 45.97% | run 003 |
| bench | every run passes | 10 of 10 | signoff bench check |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | signoff coverage check |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 95.0% | signoff mutants check |

## Status

Closed:

- specification, interface note and design review table
- bit-exact reference model and its vectors
- full RTL at `CHANNELS` = 4, chosen from the first synthesis count
- self-checking testbench with ten runs, passing, with mutants and coverage
- constraints for `func` and `shift`, passing the early sign-off
- flow through legalized and repaired placement, with scan stitched in 16
  chains that each end on a `clk` flop, and placed timing met at SS

Open (each miss is listed with its figure in `signoff/pending`):

- the power grid above M6, which gives 3.28% of drop on VDD in the placed estimate
- clock tree, routing, GDS and the first whole sign-off run
- `scan_en` is still one unbuffered net of 4,130 pins at placement
- own scripts for the scan shift simulation, the four-state simulation, the
  stand-alone slice placement, feedthrough and SLVT checks

# Gangneung-BWT

Gangneung-BWT is a streaming BWT engine for an inline storage compression
chip. It computes the Schindler transform of order 4 of 2 KiB blocks: every
rotation is sorted by its first four bytes, ties by position, and the engine
emits the last column and the primary index. It is built in ASAP7 for
1.125 GHz (888.8 ps) at SS, 0.63 V, 100 C, as a frame partition, four
identical pass partitions and a top, with 54 SRAM macros. Blocks enter on a
128-bit AXI4-Stream and leave on a 16-bit stream with the primary index as
sideband. The specification is in `doc/specification.rst` and the ports and
registers in `doc/interface.rst`.

![routed top](runs/bwt_top_final.png)

## Status

The design is not signed off. Every level has been taken once from synthesis
through clock trees and routing to GDS and a whole sign-off run (the first
full pass, `runs/first_full_pass.rst`), with the detailed router bounded at
three iterations, so the work left is known. The RTL is frozen (below).
`signoff/pending` lists every open check with its figure.

The table gives the targets of the specification against measured results.
Each figure names the commit and the run that produced it. Figures at the
SRAM pins rest on the abstract SRAM views and are estimates.

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| sustained block rate (workload) | at most 1,300 cycles a block | 1,258 | 36f91ef, `signoff run signoff/bwt_top.toml --only lock,design,bench` | met |
| block rate, source at one beat per 10 cycles | at most 1,300 | 1,280 | 36f91ef, same run (`bench_paced_block_cycles`) | met |
| worst single period in the workload | no limit | 1,363 (205-byte gradient, as the model predicts) | 36f91ef, same run | known weakness |
| code coverage, lines / branches | at least 90% / 90% | top 100% / 99.8%, pass and frame 100% / 100% | 3a833af, `--only coverage` (`runs/coverage.rst`) | met |
| mutants caught, all | 85% (26 of 30) | frame 30, top 26, pass 25 | 3a833af, `--only mutants` (`runs/mutants.rst`) | open for the pass |
| routed setup slack at SS, bwt_pass / bwt_frame | at least 0 | -15.7 ps / -15.0 ps (estimate at the SRAM pins) | dcee1fa, `signoff run --record` | open |
| routed hold slack at FF, bwt_pass | at least 0 | -4.4 ps on 5 SRAM write-data pins (estimate) | dcee1fa, same run | open |
| flat timing, func, SS / FF | no violation | setup -70.2 ps, hold -4.4 ps | dcee1fa, `make flat-timing-all` (`runs/flat_timing.rst`) | open |
| flat timing, shift, SS / FF | no violation | setup +270.8 ps, hold +4.8 ps; most flops have no capture edge in shift (see the record) | dcee1fa, same run | open |
| clock insertion delay, flat | at most 595 ps | 548.7 ps | dcee1fa, `make clock-targets` | met |
| clock skew within a partition | at most 80 ps (50 by specification 11.2) | pass 63.1 ps, frame 79.6 ps | dcee1fa, same run | met at 80, open at 50 |
| clock skew across the hierarchy | at most 100 ps | 116.6 ps | dcee1fa, same run | open |
| partition clock pins | 240 ps, matched within 10 ps | 238.4 to 276.2 ps | dcee1fa, same run | open |
| hold buffers | under 10% of cell area | pass 5.7%, frame 5.9%, top 13.6% | dcee1fa, same run | open for the top |
| SLVT share of cells | at most 25% | pass 7.7%, frame 10.5%, top 5.2% | dcee1fa, same run | met |
| static IR drop, partitions | at most 0.5% | pass 1.14%; frame not computed (limit names a macro it lacks) | dcee1fa, partition `signoff run` | open |
| routing markers after the bounded router | none | pass 57, frame 26, top 38 | dcee1fa, flow `route` stage | open |
| four-state reset, scan shift | no unknown control output, every chain shifts | pass (RTL, top netlist; chains of the placed and globally routed levels) | 872b1d1, `make reset-sim`, `make scan-sim-all` (`runs/simulations.rst`) | met, not yet on the final netlists |
| sign-off command at every level | SIGNOFF PASS | pass OPEN (20 checks pass), frame OPEN (16 pass), top: every check but drc and levels run, none failing outside `signoff/pending` | dcee1fa, `signoff run --record` (`runs/first_full_pass.rst`) | open |
| static IR drop, top | at most 2.5% | 9.10% VDD, 10.25% VSS | dcee1fa, top `signoff run` | open |

The RTL is frozen at commit 36f91ef: the runs of the first full pass called
for no change to the logic. Any later RTL change needs a reason from a
report, a review or a failing test. Two such reasons are known: the
assertions of the partitions are qualified by the registered partition
reset, which stops every gate-level run before the reset arrives, and the
power-up reset order (review item R-5) is stated in the interface rather
than enforced.

The sign-off command `signoff` is a tool that the project needs; only its
SIGNOFF PASS signs a level off. The project's own scripts measure only what
it does not: scan shift, four-state reset, flat timing, the clock targets,
utilization and SLVT share, and the floorplan rules.

## Build and test

The tools are the machine's OpenROAD, Yosys (with `read_slang`), Verilator,
Icarus Verilog and KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off and is needed to judge every level.

| command | what it does |
|---|---|
| `make ci` | the CI checks: lock, design, bench, coverage and mutants of every level, the pass flow through global placement, early sign-off of every level, the floorplan check and the model (this is the test command) |
| `make model` | the reference model against a direct sort on the project's cases, and the cycle model |
| `make synth` / `make place` | synthesis and placement of every level, into `build/` |
| `make views-bwt_pass`, `make gds-bwt_top` and the like | a level through the clock tree, routing, fill, GDS and its timing views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then `clock-targets`, `flat-timing-all`, `reset-sim` and `scan-sim-all` |
| `make coverage` | the sign-off coverage check of every level |

`.ci/run` installs what CI needs and runs `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macros and of the two kit cells in the RTL |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model and the cycle model |
| `tests/cases/` | the project's block cases, generated by `tests/cases/make_cases.py` |
| `constraints/` | SDC of each level and mode |
| `flow/`, `Makefile` | the Tcl flow of each level, driven by make |
| `designs/`, `signoff/` | design files and sign-off configurations, with the locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs, run records and layout pictures |

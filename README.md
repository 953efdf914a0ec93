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

The design is not signed off; of its levels, the pass partition is (SIGNOFF PASS at a0716ee, rebuilt from the committed files).
Every level has been taken from placement through clock trees, routing and fill to GDS, and the second pass
(`runs/second_pass.rst`) did so again with new grids, a new top clock tree
and a threshold-voltage ECO. The third pass (`runs/third_pass.rst`) added
port buffers, drive and hold repair with incremental routing to the ECO
stage, gave each top lockup latch its own clock driver and took the trunk's
non-default rule to double spacing at the default width. The fourth pass
(`runs/fourth_pass.rst`) rebuilt the pass from its floorplan, with an ECO
that reroutes the nets behind DRT-1231 and the route's remaining markers,
cell rails that reach the straps beside the SRAMs and two SRAMs moved off
the causes of the pass's routing marker and the top's DRC markers; the
pass's sign-off now has routing alone open (one marker). The top was
rebuilt on the new pass views with HB2 hold repair at the tree, new clock
targets and a trim of the partition pins on the routed top. The fifth pass
(`runs/fifth_pass.rst`) finished the top: its ECO sizes the clock gates on
the routed arrivals, repairs hold with HB2 alone and reroutes the nets
beside changed cells, a second ECO round mends what the first round's
routing left, and the finish stage moves drivers still over the slew limit
to a faster flavour. The top's sign-off now has only levels open, which
waits on the partitions. The sixth pass (`runs/sixth_pass.rst`) found that
the flat sessions dropped the coupling capacitance of the partitions' port
wires, which had made the one flat hold miss at FF, and took the partition
pins still outside their budget into the top's ECO: flat hold now passes at
both corners in both modes, and one partition pin stays 0.1 ps short of its
hold budget at FF. The seventh pass (`runs/seventh_pass.rst`) gave each
partition a fast view with coupling at its early bound and made it a third
corner of the top's ECO, which now repairs hold behind the pass's long port
wires against it; flat timing at that bound shows the worst early paths
inside the partitions (SRAM write data), which their own repair must take.
The top's sign-off again has only levels open, with hold +2.1 ps at FF. A
`route_fix` stage took the pass's last routing marker, and the pass's
sign-off now passes (SIGNOFF PASS at d6ad1fd); the top was not yet rebuilt
on that pass, whose Liberty views moved by up to 0.76 ps, though flat
timing with it under the top reads the same figures. The eighth pass
(`runs/eighth_pass.rst`) rebuilt every level from the committed files on a
new machine, with the partitions' ECO also repairing hold at `fast_early`
with their own coupling at its early bound: alone at that bound the frame
now reads -1.7 ps on one endpoint (92 endpoints, worst -11.7 ps before) and
the pass -7.5 ps on five (25, worst -16.5 ps). The frame's sign-off is
OPEN on power and ir alone, as before. The pass's first rebuild failed
electrical on two hold buffers that the new repair put on `test_mode`
(slew up to 425 ps against 320); the ECO now leaves the hold of paths that
`test_mode` launches out (a0716ee), since both modes hold it constant, and
the pass's sign-off passes on it. The ninth pass (`runs/ninth_pass.rst`)
ran the frame's ECO again on those scripts (sign-off OPEN on power and ir
alone, setup +5.7 ps, hold +8.1 ps) and rebuilt the top from its floorplan
on the a0716ee pass and that frame (T-8 in `runs/README.rst`): its sign-off
is OPEN on levels alone (the frame's run), with setup 0.0 ps and hold
+2.1 ps at FF. Flat, T-8 holds at both corners in both modes, and five
u_pass1 output pins fall up to 2.7 ps short of their hold budget; with
coupling at its early bound the top's own input paths read -12.0 ps at FF.
Both went into a second ECO of the top (T-9: a new budget list, and the
top's own nets at the early bound): flat timing in functional mode now
passes at both corners with every partition pin within its budget, and at
the early bound the worst hold reads -1.3 ps. T-9's sign-off is OPEN on
levels alone, with setup 0.0 ps and hold +3.0 ps at FF. The tenth pass
(`runs/tenth_pass.rst`) changed no database: the flat shift sessions, which
read the kit's clock gate view and lost the capture edge of 21,561 flops,
now leave `SE` unknown at every gate and pass at both corners with every
flop timed (the sign-off command times them on its own copy of the views);
a hand-off stage writes each level's port budget and clock latency files,
and `make signoff` also builds the top's LEF and Liberty; each level pins
the thread counts of its runs of record, at which T-9's ECO rounds ran
again to the same DEF and netlist, and the pass, rebuilt from an empty
build folder, to the same DEF, netlist and views as its signed-off run. Set beside flat timing on one
path across a boundary, the partitions' views read hold 6.5 ps optimistic
with coupling grounded and 44.9 ps at its early bound, since their
clock-to-output arcs carry the latest arrival, so flat timing stays the
judge of that hold.
The sign-off runs are
recorded in `runs/signoff.csv`. The RTL is frozen (below). `signoff/pending`
lists every open check with its figure.

The table gives the targets of the specification against measured results.
Each figure names the commit and the run that produced it. Figures at the
SRAM pins rest on the abstract SRAM views and are estimates.

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| sustained block rate (workload) | at most 1,300 cycles a block | 1,258 | 36f91ef, `signoff run signoff/bwt_top.toml --only lock,design,bench` | met |
| block rate, source at one beat per 10 cycles | at most 1,300 | 1,280 | 36f91ef, same run (`bench_paced_block_cycles`) | met |
| worst single period in the workload | no limit | 1,363 (205-byte gradient, as the model predicts) | 36f91ef, same run | known weakness |
| code coverage, lines / branches | at least 90% / 90% | top 100% / 99.8%, pass and frame 100% / 100% | 3a833af, `--only coverage` (`runs/coverage.rst`) | met |
| mutants caught, all | 85% (26 of 30) | frame 30, top 26, pass 27 (25 with the top's bench alone, which is what counts at a release) | adb46b6, `--only mutants` (`runs/mutants.rst`) | met, open for a release |
| routed setup slack at SS, bwt_pass / bwt_frame | at least 0 | +4.6 ps / +5.7 ps (estimate at the SRAM pins) | a0716ee pass (eighth pass), 49d7c22 frame (ninth pass), `signoff run --record` | met |
| routed hold slack at FF, bwt_pass / bwt_frame | at least 0 | +6.4 ps / +8.1 ps (estimate) | same runs | met |
| clock skew within a partition, sign-off | 50 ps (specification 11.2) | pass 54.0 ps, frame 50.1 ps | same runs | missed by 4.0 ps (pass) and 0.1 ps (frame); the locked limit of 80 ps passes |
| static IR drop, partitions | at most 0.5% | pass 0.49% (estimate: SRAM power from the stated macro figures); frame not computed (the locked limit names a macro it lacks) | same runs | met for the pass, open for the frame |
| routing markers after the router | none | pass 0 (the `route_fix` stage took the end-of-line marker at an unread SRAM pin), frame 0, top 0 | a0716ee pass, 49d7c22 frame and T-9 top, flow `route`, `eco`, `eco_fix` and `route_fix` stages | met |
| partition clock pins, flat routed | 240 ps, matched within 10 ps | 233.8 to 237.6 ps (spread 3.7 ps) | T-9 top (ECO at 98d723a), `make clock-targets` at 95436e5 (`runs/ninth_pass.rst`, section 3.4) | met |
| hold buffers | under 10% of cell area | pass 5.4%, frame 5.0%, top 8.0% (with the 60 budget cells) | same run | met |
| flat timing, func, SS / FF | no violation | setup 0.0 ps (latch borrowing), hold +10.3 ps at SS and +3.0 ps at FF, +29.2 / +7.2 ps across partition boundaries, every partition pin within its budget | T-9 top, `make flat-timing-all` at 95436e5 (`runs/ninth_pass.rst`, section 3.4) | met |
| flat timing, shift, SS / FF | no violation | setup +329.1 / +557.8 ps, hold +10.3 / +3.0 ps, every flop timed (`SE` unknown at the 1,346 clock gates), every partition pin within its budget | T-9 top, `make flat-timing MODE=shift CORNER=slow` and `CORNER=fast` at f9fd8c8 (`runs/tenth_pass.rst`, section 2) | met |
| hold with coupling at its early bound (factor 0), flat at FF | no target (no check times crosstalk) | func -1.3 ps on three paths across a boundary (`u_pass0/dn_blk_data[110]` into `pass1_up[204]`), no path inside a partition or the top below 0 (T-8: -12.0 ps on the top's own input paths; the seventh pass: -16.6 ps inside each pass); shift the same -1.3 ps with every flop timed | T-9 top, `make flat-timing-all FLAT_COUPLING=early` at 95436e5 (func) and f9fd8c8 (shift) | known weakness (1.3 ps) |
| hold across a boundary on the partitions' views, against flat | no target | `pass1_up[204]` at FF: +37.5 ps on the views against +31.0 ps flat (coupling grounded), +43.6 ps against -1.3 ps at the early bound | T-9 top, `scripts/view_hold.tcl` and `make flat-timing FLAT_PATHS=...` (`runs/tenth_pass.rst`, section 4) | known weakness: the views are optimistic for hold, flat timing judges it |
| hand-off from one clean rebuild | every result from an empty build folder | the pass: DEF, netlist, LEF, Liberty and hand-off files equal to its run of record byte for byte; T-9's two ECO rounds again from T-8's route: the same DEF and netlist; the frame and the top not yet rebuilt from empty | P-9 (pass at 85a7c03) and T-10 (f151f9b), `runs/tenth_pass.rst`, sections 5 and 6 | open (frame and top) |
| hand-off views and files | GDS, LEF, Liberty, budget and clock latency files for every level | all built for the three levels (`runs/handoff` keeps the budget and latency files); the top's LEF is its bounding rectangle with the notch obstructed | 49d7c22 frame, a0716ee pass, T-9 top, `make views-bwt_top` and `make handoff-LEVEL` at e6868d3 | met; the notch is not in the top's LEF |
| hold with coupling at its early bound, each partition alone at FF | no target (as above) | frame -1.5 ps on 1 endpoint, pass -7.5 ps on 3 (input paths with a minimum input delay of 0); the paths that `test_mode` launches are left out, as at sign-off | 49d7c22 frame, a0716ee pass, `scripts/early_hold.tcl` at 56d2550 | known weakness (the pass's input paths) |
| clock insertion delay, flat | at most 595 ps | 534.2 ps | T-9 top, `make clock-targets` | met |
| clock skew across the hierarchy, flat | at most 100 ps | 76.8 ps | T-9 top, same run | met |
| SLVT share of cells | at most 25% | pass 7.8%, frame 10.4%, top 4.8% | T-9 top, same run | met |
| four-state reset, scan shift | no unknown control output, every chain shifts | reset: pass on the RTL and on the top's final netlist; scan shift: pass on the final netlists of all three levels (34,506 strobes at the top, no macro enable in shift) | T-9 top with the a0716ee pass and 49d7c22 frame (the partitions' netlists also on their own with T-8's run), `make reset-sim`, `make reset-sim-gates LEVEL=bwt_top NETLIST=final.v`, `make scan-sim LEVEL=... NETLIST=final.v` | met |
| sign-off command, bwt_pass | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass, setup +4.6 ps, hold +6.4 ps, 0 DRC markers on 36 of 180 windows | a0716ee, `signoff run --record` (`runs/eighth_pass.rst`, section 4; console output `runs/signoff_bwt_pass.log`) | met |
| sign-off command, bwt_frame | SIGNOFF PASS | OPEN: 25 checks pass; power and ir stop on the misstated macro limit (pending); setup +5.7 ps, hold +8.1 ps, 0 DRC markers on 36 of 176 windows | 49d7c22, `signoff run --record` (`runs/ninth_pass.rst`, section 2; console output `runs/signoff_bwt_frame.log`) | open |
| sign-off command, bwt_top | SIGNOFF PASS | OPEN: 28 checks pass, setup 0.0 ps, hold +3.0 ps at FF, 0 DRC markers on 364 of the deck's 1,820 windows, no slew over its limit; levels open (the frame's run is OPEN) | T-9 top (ECO at 98d723a), `signoff run --record` (`runs/ninth_pass.rst`, section 3.4; console output `runs/signoff_bwt_top.log`) | open on the frame |
| static IR drop, top | at most 2.5% | 2.24% (worst rail, estimate) | T-9 top, `signoff run --record` | met |

The RTL is frozen at commit 36f91ef. Any later RTL change needs a reason
from a report, a review or a failing test. One change was made since, in
commit 4ef140c: the top no longer registers the passes' `dn_ord_seed`, which
every pass ties low, because the sign-off crossings and constrained checks
of the first pass reported the four station flops on it as untimed. The
gate-level runs that stopped at RTL assertions before the reset arrived were
answered in the testbench, which arms the design's assertions only after the
power-up reset and outside test mode. The power-up reset order (review item
R-5) is stated in the interface rather than enforced.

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
| `make ci` | the CI checks: lock, design, bench, coverage and mutants of every level, the pass flow through global placement, early sign-off of every level, the floorplan check, the model and the bad-input cases of the flat scripts (this is the test command) |
| `make model` | the reference model against a direct sort on the project's cases, and the cycle model |
| `make synth` / `make place` | synthesis and placement of every level, into `build/` |
| `make views-bwt_pass`, `make gds-bwt_top` and the like | a level through the clock tree, routing, the ECO (repairs with incremental routing, then threshold-voltage swaps; a second round `eco_fix` where the level sets `ECO_FIX`; also hold at `fast_early`: at the top the partitions' fast views with coupling at its early bound, in the partitions their own parasitics with coupling at that bound, and at the top its own as well; the hold of paths that `test_mode` launches is left out, since both modes hold it constant), a `route_fix` stage where the level sets `ROUTE_FIX` (markers at unread macro pins), fill, GDS and its timing views (slow, typical, fast and fast_early) |
| `make signoff` | every level from a clean checkout to GDS, the top's views, the hand-off files, the sign-off command on each, then `clock-targets`, `flat-timing-all`, `reset-sim` and `scan-sim-all`, and last the hand-off folders (`make handoff-copy`); each level's `config.mk` pins the thread count of every placement, tree, routing and ECO stage to that of its run of record (`STAGE_THREADS`, `THREADS_eco`), over `THREADS` |
| `make handoff-bwt_pass` and the like | the level's `LEVEL.budget` (every port's delay budget from its functional constraints) and `LEVEL.latency` (clock arrival at registers and macro clock pins at SS, TT and FF), from its routed database; `make handoff-cases` is its bad input |
| `make handoff` | every level built as `make signoff` builds it, then each level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, constraints, budget and latency files copied into `build/handoff/LEVEL` with a manifest of sizes, SHA-256 sums and the commit (`doc/integration.rst`, section 5); a missing or empty file stops it before it copies; `make handoff-copy-cases` is its bad input, a scratch pass folder without its GDS |
| `make clock-gate-probe`, `make clock-gate-probe PROBE_LEVEL=bwt_pass` | the registers left without a capture edge in shift on the kit's clock gate view, with `SE` held at 1 and with it unknown at the gates, on a case of one gate or on a level's final netlist |
| `make coverage` | the sign-off coverage check of every level |
| `make clock-targets`, `make flat-timing-all` | the clock targets and flat timing across the routed levels; the partitions' SPEFs are read as `scripts/flat_spef.py` writes them, with coupling grounded; `make flat-timing MODE=func CORNER=fast FLAT_COUPLING=early` leaves every coupling capacitor out (its early bound for hold); `FLAT_PATHS='pin ...'` (with `$$` for `$`) writes those endpoints' paths in full |
| `make LEVEL=bwt_top script SCRIPT=scripts/view_hold.tcl STAGE_CORNERS=fast VIEW_HOLD_PINS='pin ...'` | the same endpoints timed at the top on the partitions' views (with `VIEW_EARLY=1` and `MACRO_FAST_LIB_FILES` naming the fast_early views, as the top's ECO reads them) |
| `make script LEVEL=bwt_pass SCRIPT=scripts/early_hold.tcl STAGE_CORNERS=fast SDC_FREE_TEST_PINS=1` | a partition's hold at FF with its own coupling at its early bound, from its final database |
| `make budget-list` | the partition pins short of their hold budget plus 2 ps in the four flat runs, added to `flow/bwt_top/eco_budget.txt`, which the top's ECO reads |
| `make flat-spef-cases budget-list-cases` | the good and bad cases of those two scripts (in CI) |

`.ci/run` installs what CI needs and runs `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macros and of the two kit cells in the RTL |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model and the cycle model |
| `tests/cases/` | the project's block cases, generated by `tests/cases/make_cases.py`, and the cases of the project's own checks |
| `constraints/` | SDC of each level and mode |
| `flow/`, `Makefile` | the Tcl flow of each level, driven by make |
| `designs/`, `signoff/` | design files and sign-off configurations, with the locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs, run records and layout pictures |

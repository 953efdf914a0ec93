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

Every level gives SIGNOFF PASS on its database of record: the pass at a0716ee
(P-8), the frame at 49d7c22 (F-6) and the top of T-9, the frame signed off at
9abbdfb and the top at aaec71f. Those databases were built by the scripts of
earlier commits (P-8 and F-6 at a0716ee and 49d7c22, T-9's ECO at 98d723a);
the committed scripts build the release rebuild's. On those databases the project's flat timing passes in both modes at SS and FF
with coupling grounded, and the clock targets, the scan shift of every chain
and the four-state reset pass. Release 1.0 is not yet built. Its clean
rebuild of every level (`make -j2 signoff` from a fresh clone with an empty
build folder) started at 0b3c557, with the fixes of the eleventh pass for
hold at the early coupling bound and for the pass's routing marker. Its pass
and frame give SIGNOFF PASS, with no endpoint below 0 alone at the early
bound and no routing marker left. Its top is routed through both ECO rounds
with hold +2.0 ps at FF, but flat it has two frame output pins over their
upper budget at SS and -1.2 ps of hold on other station paths at the early
bound, and its sign-off runs had not finished (`runs/eleventh_pass.rst`,
section 9). The history of the passes is in
`runs/README.rst`.

What is open (`signoff/pending`):

- `flat_timing_early`: with coupling at its early bound, flat hold at FF reads
  -1.3 ps on three pass-to-station paths of T-9. In the rebuild the partitions
  alone read +4.9 and +3.6 ps and the 12 listed station endpoints are mended,
  but other station endpoints of its top read down to -1.2 ps.
- `flat_budget_rebuild`: flat at SS, the rebuild's top takes 460.6 and 455.8 ps
  of the 444 ps output budget of `u_frame/in_ready` and `u_frame/out_valid`.
- `clean_rebuild`: exit criterion 4 (every hand-off file from one clean
  rebuild) waits for the release rebuild.

The table gives the targets of the specification against measured results.
Each figure names the commit and the run that produced it. Figures at the
SRAM pins rest on the abstract SRAM views and are estimates.

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| sustained block rate (workload) | at most 1,300 cycles a block | 1,258 | aaec71f, T-9 top sign-off run (`bench_block_cycles`) | met |
| block rate, source at one beat per 10 cycles | at most 1,300 (locked goal) | 1,280 | same run (`bench_paced_block_cycles`) | met |
| worst single period in the workload | no limit | 1,363 (205-byte gradient, as the model predicts) | same run | known weakness |
| code coverage, lines / branches | at least 90% / 90% | top 100% / 99.8% (942 lines), pass and frame 100% / 100% | 852d48c, `--only coverage` (`runs/mutants.rst`, section 8) | met |
| mutants caught, all | 85% (26 of 30) | pass 26 with the top's bench alone (27 with its own bench), top 26, frame 30 | 852d48c, `--only mutants` (`runs/mutants.rst`, section 8) | met |
| routed setup slack at SS, bwt_pass / bwt_frame | at least 0 | +4.6 ps / +5.7 ps (estimate at the SRAM pins) | a0716ee pass (`runs/eighth_pass.rst`), 49d7c22 frame (`runs/eleventh_pass.rst`), `signoff run --record` | met |
| routed hold slack at FF, bwt_pass / bwt_frame | at least 0 | +6.4 ps / +8.1 ps (estimate) | same runs | met |
| clock skew within a partition, sign-off | 65 ps (specification 11.2, derived again in the eleventh pass); 80 ps flat | pass 54.0 ps, frame 50.1 ps | same runs | met |
| static IR drop, partitions | at most 0.5% | pass 0.49%, frame 0.42% (estimates: SRAM power from the stated macro figures) | same runs | met |
| die area | at most 17,450 / 17,272 / 173,531 um2 (locked goals) | pass 17,449, frame 17,271, top 173,531 | same runs, T-9 top run | met |
| routing markers after the router | none | pass 0 (the `route_fix` stage took the end-of-line marker at an unread SRAM pin), frame 0, top 0 | a0716ee pass, 49d7c22 frame and T-9 top | met |
| partition clock pins, flat routed | 240 ps, matched within 10 ps | 233.8 to 237.6 ps (spread 3.7 ps) at SS, 155.7 to 160.1 ps at FF | T-9 top, `make clock-targets` at 1dc8343 | met |
| partition pin to sinks, flat routed | 220 to 285 ps (specification 11.2) | 221.7 to 283.3 ps, every sink inside | same run | met |
| hold buffers | under 10% of cell area | pass 5.4%, frame 5.0%, top 8.0% (with the 60 budget cells) | same run | met |
| flat timing, func, SS / FF | no violation | setup 0.0 ps (latch borrowing), hold +10.3 ps at SS and +3.0 ps at FF, every partition pin within its budget | T-9 top, `make flat-timing-all` at 39b8532 | met |
| flat timing, shift, SS / FF | no violation | setup +329.1 / +557.8 ps, hold +10.3 / +3.0 ps, every flop timed (`SE` unknown at the clock gates) | same run | met |
| hold with coupling at its early bound (factor 0), flat at FF | no target (no check times crosstalk) | -1.3 ps on three paths from a pass output flop to the next pass's station (`u_pass0/dn_blk_data[110]` into `pass1_up[204]`), both modes | T-9 top, `make flat-timing FLAT_COUPLING=early` at 39b8532 | open (`flat_timing_early`); 12 station endpoints in the top's ECO list for the rebuild |
| hold with coupling at its early bound, each partition alone at FF | no target (as above) | release rebuild: pass +4.9 ps, frame +3.6 ps, no endpoint below 0 (the databases of record: pass -7.5 ps on 3 input paths, where the hold repair backs its buffers out, frame -1.5 ps on 1) | release rebuild at 0b3c557, `scripts/early_hold.tcl` (`runs/eleventh_pass.rst`, sections 4 and 9) | met in the rebuild; the flat figure waits for its top |
| sign-off command, release rebuild, bwt_pass / bwt_frame | SIGNOFF PASS | both SIGNOFF PASS (29 checks each): setup +4.6 / +4.7 ps, hold +6.5 / +8.1 ps, IR 0.49% / 0.42% (estimates), 0 DRC markers; the pass's route and ECO route end with 0 markers (the keep-outs at its unread SRAM outputs) | release rebuild, pass at 0b3c557, frame at aaec71f (`runs/eleventh_pass.rst`, section 9) | met |
| hold across a boundary on the partitions' views, against flat | no target | `pass1_up[204]` at FF: +37.5 ps on the views against +31.0 ps flat (coupling grounded), +43.6 ps against -1.3 ps at the early bound | T-9 top, `scripts/view_hold.tcl` (`runs/tenth_pass.rst`, section 4) | known weakness: the views are optimistic for hold, flat timing judges it |
| clock insertion delay, flat | at most 595 ps | 534.2 ps | T-9 top, `make clock-targets` at 1dc8343 | met |
| clock skew across the hierarchy, flat | at most 100 ps | 76.8 ps at SS, 58.7 ps at FF | same run | met |
| SLVT share of cells | at most 25% | pass 7.8%, frame 10.4%, top 4.8% | same run | met |
| four-state reset, scan shift | no unknown control output, every chain shifts | reset: pass on the RTL; scan shift: pass on the final netlists of all three levels | `make reset-sim` and `make scan-sim-all` at 39b8532 on the databases of record | met |
| sign-off command, bwt_pass | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass, setup +4.6 ps, hold +6.4 ps, 0 DRC markers on 36 of 180 windows | a0716ee, `signoff run --record` (`runs/eighth_pass.rst`, section 4; `runs/signoff_bwt_pass.log`) | met |
| sign-off command, bwt_frame | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, setup +5.7 ps, hold +8.1 ps, IR 0.42%, 0 DRC markers on 36 of 176 windows | 49d7c22 frame, `signoff run --record` at 9abbdfb (`runs/eleventh_pass.rst`, section 2; `runs/signoff_bwt_frame.log`) | met |
| sign-off command, bwt_top | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, levels on the pass's and frame's runs, the four goals (block rate, paced block rate, die area), setup 0.0 ps, hold +3.0 ps at FF, 0 DRC markers on 364 of 1,820 windows | T-9 top, `signoff run --record` at aaec71f (`runs/eleventh_pass.rst`, section 2; `runs/signoff_bwt_top.log`) | met |
| static IR drop, top | at most 2.5% | 2.24% (worst rail, estimate) | T-9 top, `signoff run --record` | met |
| hand-off from one clean rebuild | every result from an empty build folder | the release rebuild from a fresh clone at 0b3c557 (aaec71f from 11:40) has built and signed off the pass and the frame; its top is being built | `runs/eleventh_pass.rst`, section 9 | open (`clean_rebuild`) |
| hand-off views and files | GDS, LEF, Liberty, netlist, SPEF, SDC, budget and clock latency files for every level | `make handoff` builds one folder a level; the top's LEF is its bounding rectangle with the notch obstructed | 6c49c52 on the databases of record (`runs/handoff`) | met; the notch is not in the top's LEF |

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
| `make views-bwt_pass`, `make gds-bwt_top` and the like | a level through the clock tree, routing, the ECO (repairs with incremental routing, then threshold-voltage swaps; a second round `eco_fix` where the level sets `ECO_FIX`; also hold at `fast_early`: at the top the partitions' fast views with coupling at its early bound, in the partitions their own parasitics with coupling at that bound, and at the top its own as well; the hold of paths that `test_mode` launches is left out, since both modes hold it constant), delay cells ahead of the endpoints that the hold repair leaves under its margin, keep-outs at unread macro outputs while the route and the ECO route where the level sets `ROUTE_UNREAD_PIN_KEEPOUT`, a `route_fix` stage where the level sets `ROUTE_FIX` (markers at unread macro pins), fill, GDS and its timing views (slow, typical, fast and fast_early) |
| `make signoff` | every level from a clean checkout to GDS, the top's views, the hand-off files, the sign-off command on each, then `clock-targets`, `flat-timing-all`, `reset-sim` and `scan-sim-all`, and last the hand-off folders (`make handoff-copy`); each level's `config.mk` pins the thread count of every placement, tree, routing and ECO stage to that of its run of record (`STAGE_THREADS`, `THREADS_eco`), over `THREADS` |
| `make handoff-bwt_pass` and the like | the level's `LEVEL.budget` (every port's delay budget from its functional constraints) and `LEVEL.latency` (clock arrival at registers and macro clock pins at SS, TT and FF), from its routed database; `make handoff-cases` is its bad input |
| `make handoff` | every level built as `make signoff` builds it, then each level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, constraints, budget and latency files copied into `build/handoff/LEVEL` with a manifest of sizes, SHA-256 sums and the commit (`doc/integration.rst`, section 5); a missing or empty file stops it before it copies; `make handoff-copy-cases` is its bad input, a scratch pass folder without its GDS |
| `make clock-gate-probe`, `make clock-gate-probe PROBE_LEVEL=bwt_pass` | the registers left without a capture edge in shift on the kit's clock gate view, with `SE` held at 1 and with it unknown at the gates, on a case of one gate or on a level's final netlist |
| `make coverage` | the sign-off coverage check of every level |
| `make clock-targets`, `make flat-timing-all` | the clock targets (one session a corner) and flat timing across the routed levels; the partitions' SPEFs are read as `scripts/flat_spef.py` writes them, with coupling grounded; `make flat-timing MODE=func CORNER=fast FLAT_COUPLING=early` leaves every coupling capacitor out (its early bound for hold); `FLAT_PATHS='pin ...'` (with `$$` for `$`) writes those endpoints' paths in full |
| `make LEVEL=bwt_top script SCRIPT=scripts/view_hold.tcl STAGE_CORNERS=fast VIEW_HOLD_PINS='pin ...'` | the same endpoints timed at the top on the partitions' views (with `VIEW_EARLY=1` and `MACRO_FAST_LIB_FILES` naming the fast_early views, as the top's ECO reads them) |
| `make script LEVEL=bwt_pass SCRIPT=scripts/early_hold.tcl STAGE_CORNERS=fast SDC_FREE_TEST_PINS=1` | a partition's hold at FF with its own coupling at its early bound, from its final database |
| `make budget-list` | the partition pins short of their hold budget plus 2 ps in the four flat runs, and the top's endpoints under 2 ps of hold in the two early-bound fast runs (`FLAT_COUPLING=early`), added to `flow/bwt_top/eco_budget.txt`, which the top's ECO reads |
| `make flat-spef-cases budget-list-cases` | the good and bad cases of those two scripts (in CI) |
| `make clock-hold-report` | the figures of `doc/clock_hold_report.rst` (tree, insertion, skew, SRAM pins, link branches, boundary hold with coupling grounded and at its early bound, hold buffers, SLVT), each corner and coupling timed flat in a session of its own; `make clock-hold-report-cases` is its bad input |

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

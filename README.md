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

![routed top, twelfth pass (T-13)](runs/bwt_top_final.png)

## Twelfth pass

The twelfth pass rebuilt every level from an empty build folder, at the
pinned thread counts, for three changes: shift mode times `scan_en` at every
level, `make signoff` runs the floorplan check on every level's final
database, and the top's ECO drives each partition clock pin from a BUFx4 or
stronger (`runs/twelfth_pass.rst`). Its databases are P-11, F-8 and T-13,
and their stage inputs equal those of cd48596. The partitions came out as in
release 1.0 and give SIGNOFF PASS with 29 checks each. The top gives
SIGNOFF PASS with 29 checks, its `levels` check reading the partitions' runs
and its four goals met, from a run with `--record`, which wrote its rows of
`runs/signoff.csv` again because shift mode now times more endpoints.

What is open:

- At the early coupling bound, flat at FF, three partition output pins take
  0.1 to 0.2 ps less than their hold budget of 0 on the top's side
  (`u_frame/dn_blk_data[85]`, `u_pass2/dn_ord_data[41]`,
  `u_pass2/dn_ord_valid[1]`), while flat hold is +0.6 ps. The fix is
  `make budget-list` and the top's two ECO rounds again.
- Outside sign-off, the block rate misses its 1,300-cycle target on data
  whose pass-0 scatter writes keep to one bank (specification 4.5).

`signoff/pending` is empty. The table gives what this pass measured.

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| sign-off command, bwt_pass / bwt_frame | SIGNOFF PASS | SIGNOFF PASS at both, 29 checks each; setup +4.6 / +4.7 ps, hold +6.5 / +8.1 ps | 1cc10ec, `signoff run` on P-11 and F-8 (`runs/twelfth_signoff_bwt_*.log`) | met |
| sign-off command, bwt_top | SIGNOFF PASS | SIGNOFF PASS, 29 checks (`record` not compared, since the run wrote it); setup 0.0 ps (latch borrowing), hold +1.9 ps, IR 2.24% (estimate), engine 441.7 mW (estimate), mutants 86.7% / 80.0%, DRC 0 on 364 of 1,820 windows | cd48596, `signoff run --record` on T-13 (`runs/twelfth_signoff_bwt_top.log`) | met |
| top after both ECO rounds, flow's report | no violation | setup 0.0 ps (latch borrowing), hold +1.9 ps at FF, 0 router markers, 16,341 cells | T-13 (`runs/twelfth_pass.rst`, section 1) | met |
| `scan_en` setup / hold in shift, each level | no violation | pass +4,466.9 / +47.7 ps, frame +4,630.1 / +42.3 ps, top +1,919.8 / +17.1 ps (worst setup at SS, worst hold at FF); before the change no path from `scan_en` was timed | cd48596, `make scan-enable-paths` (section 2) | met |
| flat timing, func, SS / FF | no violation | setup 0.0 / 0.0 ps, hold +12.2 / +1.9 ps, every partition pin within its budget | cd48596, `make flat-timing` | met |
| flat timing, shift, SS / FF | no violation | setup +283.2 / +527.9 ps, hold +12.2 / +1.9 ps; from `scan_en` setup +1,791.6 / +3,083.7 ps, hold +66.7 / +18.6 ps | same runs | met |
| hold with coupling at its early bound, flat at FF | no target | func and shift +0.6 ps; three partition pins 0.1 to 0.2 ps under their budget | same runs, `FLAT_COUPLING=early` | open (budget) |
| floorplan rules, every level's final database | pass | pass, frame and top pass (channels 9.98 to 10.03 um between passes, frame 5.00 um from the notch) | cd48596, `make check-floorplan-final` (section 3) | met |
| partition pin to sinks, flat routed | 220 to 285 ps (specification 11.2) | every partition inside: frame 221.8 to 283.3 ps, passes 222.6 to 281.0 ps | cd48596, `make clock-targets` | met |
| partition clock pins, flat routed | 240 ps, matched within 10 ps | 234.3 to 235.7 ps (spread 1.4 ps) at SS | same run | met |
| clock insertion / skew across the hierarchy, flat | at most 595 / 100 ps | 521.0 / 63.9 ps at SS | same run | met |
| hold buffers / SLVT share of cells | under 10% / at most 25% | pass 5.4% / 7.8%, frame 5.0% / 10.4%, top 8.1% (with the 123 budget cells) / 4.7%, in the flat netlist | 62546d5, `make clock-hold-report` on P-11, F-8 and T-13 (`runs/twelfth_clock_hold_report.txt`, `doc/clock_hold_report.rst`) | met |
| four-state reset, scan shift | no unknown control output, every chain shifts | reset passes; scan shift passes on the final netlists of all three levels (8, 8 and 9 chains) | cd48596, `make reset-sim`, `make scan-sim-all` | met |
| hand-off folders | every level's files and manifest | 11 files and a manifest a level (`runs/handoff`) | cd48596, `make handoff-copy` | met |
| CI (`.ci/run`, empty build folder and HOME) | 11 steps pass | 11 of 11 | 4a46130 | met |

## Release 1.0

Release 1.0 is commit b2eb299, tagged `v1.0`. Its RTL, constraints and flow are
those of 313de58, since the commits between change only records and documents.
Its figures come from one release run: every level was rebuilt from a fresh
clone with an empty build folder by `make signoff` at the pinned thread counts,
its last steps run one at a time (P-10 pass, F-7 frame, T-12 top). The top's
ECO inputs changed once during the run, at 313de58, after the first top's flat
timing. Only the top's two ECO rounds and the stages after them ran again
(`runs/release_1_0.rst`). Every level gives SIGNOFF PASS on that run: the pass,
the frame and the top, whose `levels` check reads the partitions' runs and
whose four goals are met, and again with the release bars (`signoff run
--release`). On the same databases the project's scripts pass: flat timing in
both modes at SS and FF, with coupling grounded and at its early bound, the
clock targets, the scan shift of every level and the four-state reset. The
hand-off folders come from this run (`make handoff`, `doc/integration.rst`).

What was open at release 1.0 (`signoff/pending`): `clock_window`, 59 of the
frame's 4,796 flops up to 2.2 ps past the window of 220 to 285 ps from the
partition pin, flat at SS. The twelfth pass closes it.

Open, outside sign-off: the block rate misses its 1,300-cycle target on data
whose pass-0 scatter writes keep to one bank (table below, specification 4.5).

The table gives the targets of the specification against the release run.
Each figure names its commit and run. Figures that rest on the abstract,
typical-only SRAM views are estimates.

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| sign-off command, bwt_pass / bwt_frame | SIGNOFF PASS | SIGNOFF PASS at both, 29 checks each | pass at fe8c769, frame at 313de58, `signoff run` (`runs/release_1_0.rst`, section 3) | met |
| sign-off command, bwt_top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, with `levels` on the partitions' runs and the four goals | 313de58, `signoff run` | met |
| sign-off command with the release bars (`--release`), every level | SIGNOFF PASS | SIGNOFF PASS at all three (29, 29 and 30 checks) | da5957f on the release run's databases (`runs/release_1_0.rst`, section 6) | met |
| sustained block rate (workload) | at most 1,300 cycles a block | 1,258 | 313de58, top sign-off (`bench_block_cycles`) | met |
| block rate, source at one beat per 10 cycles | at most 1,300 (locked goal) | 1,280 | same run (`bench_paced_block_cycles`) | met |
| block rate on data whose scatter writes keep to one bank | at most 1,300 cycles a block | 1,363 in every period on 205-byte gradients (B[i] = i mod 205); 2,235 on blocks whose pass-0 scatter writes follow one bank of the folded map | cycle model on `tests/cases/modulo205` and `one_bank` (`make model`, cases from `tests/cases/make_rate_cases.py`); the bench has no test for such a stream | missed |
| power, sustained workload at TT (estimate) | no limit | pass 87.6 mW, frame 83.1 mW, top 441.7 mW for the whole engine, each partition counted with its own run | each level's sign-off run (`power`) | figure |
| code coverage, lines / branches | at least 90% / 90% | pass 100% / 100%, frame 100% / 100%, top 100% / 99.8% | each level's sign-off run | met |
| mutants caught, all / control | 85% / 70% | pass 90.0% / 90.0% (86.7% / 90.0% with the top's bench alone), frame 100% / 85.0%, top 86.7% / 80.0% | each level's sign-off run | met |
| setup slack at SS, bwt_pass / bwt_frame / bwt_top | at least 0 | +4.6 / +4.7 / 0.0 ps (estimates at the SRAM pins) | each level's sign-off run | met |
| hold slack at FF, bwt_pass / bwt_frame / bwt_top | at least 0 | +6.5 / +8.1 / +2.2 ps (estimates at the SRAM pins) | each level's sign-off run | met |
| static IR drop, partitions / top | at most 0.5% / 2.5% | pass 0.49%, frame 0.42%, top 2.24% (estimates) | each level's sign-off run | met |
| die area | at most 17,450 / 17,272 / 173,531 um2 (locked goals) | pass 17,449, frame 17,271, top 173,531 | each level's sign-off run | met |
| DRC | no marker | pass 0 on 36 of 180 windows, frame 0 on 36 of 176, top 0 on 364 of 1,820 | each level's sign-off run | met |
| routing markers after the router | none | pass 0 (route and ECO route), frame 0, top 0 (both ECO rounds) | release run (`runs/release_1_0.rst`, section 1) | met |
| flat timing, func, SS / FF | no violation | setup 0.0 / 0.0 ps, hold +12.5 / +2.2 ps, every partition pin within its budget (`u_frame/in_ready` 393.1 of 444 ps) | 313de58, `make flat-timing` of each mode and corner | met |
| flat timing, shift, SS / FF | no violation | setup +283.2 / +527.9 ps, hold +12.5 / +2.2 ps | same runs | met |
| hold with coupling at its early bound (factor 0), flat at FF | no target (no check times crosstalk) | func +1.8 ps, shift +1.8 ps, every partition pin within its budget | 313de58, `make flat-timing FLAT_COUPLING=early` | met |
| hold with coupling at its early bound, each partition alone at FF | no target | pass +4.9 ps, frame +3.6 ps | release run, `scripts/early_hold.tcl` (`runs/eleventh_pass.rst`, section 9) | met |
| partition clock pins, flat routed | 240 ps, matched within 10 ps | 236.3 to 241.3 ps (spread 4.9 ps) at SS, 157.5 to 162.7 ps at FF | 313de58, `make clock-targets` | met |
| partition pin to sinks, flat routed | 220 to 285 ps (specification 11.2) | passes 222.6 to 284.9 ps; frame 237.2 to 287.2 ps, 59 of 4,796 flops up to 2.2 ps late | same run | open (`clock_window`) |
| clock skew within a partition, sign-off / flat | 65 ps (specification 11.2); 80 ps flat | sign-off: pass 54.1 ps, frame 50.0 ps; flat with SRAM pins: passes 57.4 ps, frame 61.5 ps | sign-off runs; same run | met |
| clock insertion delay, flat | at most 595 ps | 528.5 ps | same run | met |
| clock skew across the hierarchy, flat | at most 100 ps | 67.6 ps at SS, 42.0 ps at FF | same run | met |
| hold buffers | under 10% of cell area | pass 5.4%, frame 5.0%, top 8.1% (with the 123 budget cells) | same run | met |
| SLVT share of cells | at most 25% | pass 7.8%, frame 10.4%, top 4.7% | same run | met |
| four-state reset, scan shift | no unknown control output, every chain shifts | reset passes on the RTL; scan shift passes on the final netlists of all three levels (8 chains in the pass, 8 in the frame, 9 at the top through both) | 313de58, `make reset-sim`, `make scan-sim` of each level | met |
| hand-off views and files | GDS, LEF, Liberty, netlist, SPEF, SDC, budget and clock latency files for every level | `make handoff` builds one folder a level with 11 files and a manifest; the top's LEF is its bounding rectangle with the notch obstructed | 313de58, `make handoff` (`runs/handoff`) | met; the notch is not in the top's LEF |
| hold across a boundary on the partitions' views, against flat | no target | the views read a pass-to-station path 44.9 ps optimistic at the early bound | T-9 top, `scripts/view_hold.tcl` (`runs/tenth_pass.rst`, section 4) | known weakness: flat timing judges hold, and the top's ECO list comes from it |

The databases of earlier passes and their figures are in `runs/README.rst`
and the pass records.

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
| `make signoff` | every level from a clean checkout to GDS, the top's views, the hand-off files, the floorplan check of every level's final database (`make check-floorplan-final`), the sign-off command on each, then `clock-targets`, `flat-timing-all`, `scan-enable-paths-all`, `reset-sim` and `scan-sim-all`, and last the hand-off folders (`make handoff-copy`); each level's `config.mk` pins the thread count of every placement, tree, routing and ECO stage to that of its run of record (`STAGE_THREADS`, `THREADS_eco`), over `THREADS` |
| `make handoff-bwt_pass` and the like | the level's `LEVEL.budget` (every port's delay budget from its functional constraints) and `LEVEL.latency` (clock arrival at registers and macro clock pins at SS, TT and FF), from its routed database; `make handoff-cases` is its bad input |
| `make handoff` | every level built as `make signoff` builds it, then each level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, constraints, budget and latency files copied into `build/handoff/LEVEL` with a manifest of sizes, SHA-256 sums and the commit (`doc/integration.rst`, section 5); a missing or empty file stops it before it copies; `make handoff-copy-cases` is its bad input, a scratch pass folder without its GDS |
| `make clock-gate-probe`, `make clock-gate-probe PROBE_LEVEL=bwt_pass` | the registers left without a capture edge in shift on the kit's clock gate view, with `SE` free, held at 1 and with it unknown at the gates, on a case of one gate or on a level's final netlist |
| `make scan-enable-paths-all`, `make scan-enable-paths SCAN_LEVEL=bwt_pass CORNER=BC` | the worst setup and hold paths from `scan_en` of each level in shift, from its final netlist and SPEF (the top on the partitions' views), at SS and FF; a session in which no path starts at `scan_en` fails, and `make scan-enable-cases` is its bad input (`scan_en` held at 1) |
| `make coverage` | the sign-off coverage check of every level |
| `make clock-targets`, `make flat-timing-all` | the clock targets (one session a corner) and flat timing across the routed levels; the partitions' SPEFs are read as `scripts/flat_spef.py` writes them, with coupling grounded; `make flat-timing MODE=func CORNER=fast FLAT_COUPLING=early` leaves every coupling capacitor out (its early bound for hold); `FLAT_PATHS='pin ...'` (with `$$` for `$`) writes those endpoints' paths in full |
| `make LEVEL=bwt_top script SCRIPT=scripts/view_hold.tcl STAGE_CORNERS=fast VIEW_HOLD_PINS='pin ...'` | the same endpoints timed at the top on the partitions' views (with `VIEW_EARLY=1` and `MACRO_FAST_LIB_FILES` naming the fast_early views, as the top's ECO reads them) |
| `make script LEVEL=bwt_pass SCRIPT=scripts/early_hold.tcl STAGE_CORNERS=fast SDC_FREE_TEST_PINS=1` | a partition's hold at FF with its own coupling at its early bound, from its final database |
| `make budget-list` | the partition pins short of their hold budget plus 2 ps in the four flat runs and the two early-bound fast runs (`FLAT_COUPLING=early`), and the top's endpoints under 2 ps of hold in those two, added to `flow/bwt_top/eco_budget.txt`, which the top's ECO reads |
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

# rpn_head

`rpn_head` is the region-proposal head of a camera-gimbal tracking chip. It takes int8 features from the NPU on a 128-bit AXI4-Stream, correlates each 21 x 21 search region with the stored 5 x 5 template of one of eight targets in a 16-lane depthwise correlation array, requantizes the 17 x 17 x 64 plane, runs 16 pointwise MACs for 10 classification and 20 box channels a position, decodes 1,445 anchors with the scale, aspect and cosine-window penalties, and sends the eight best proposals a frame on a 64-bit AXI4-Stream. Configuration and weights come over APB on their own clock. The block is one flat level in ASAP7 at 1.06 GHz with 19 SRAM macros. This repository holds it from RTL to GDS and the hand-off views in two outlines, the 3:2 block and the compact square derivative. The current release is 2.2, whose hand-offs are the ECO 2 databases of both outlines, and the history of each release is in the [Release notes](doc/releases.rst). Earlier databases lose the first configuration write after power-up and must not be handed off (Release notes, Release 2.2).

<img src="runs/r17_eco1_routed.png" width="600" alt="Cell placement of the 3:2 hand-off">

The 3:2 hand-off (release 2.2): the ECO 1 database of runs r17 and r18, which place the same cells, and ECO 2 changes only metal. SRAM macros in blue on the north and south edges, flops in green, SLVT cells in red, other logic in orange and clock gates in purple. The logic fills the band between the macro rows and the pin channels.

## Verdicts

| configuration | verdict | run | commit |
|---|---|---|---|
| `rpn_head_eco2`, the 3:2 hand-off (release 2.2, ECO 2 on the ECO 1 database) | `SIGNOFF PASS rpn_head_eco2: 30 passed` | [r31](runs/r31_eco2_release.rst) | 3e03c15 |
| `rpn_head_compact_eco2`, the compact hand-off (release 2.2, ECO 2 on the compact database) | `SIGNOFF PASS rpn_head_compact_eco2: 30 passed` | [r32](runs/r31_eco2_release.rst) | 3e03c15 |
| `rpn_head_eco1`, the release 1.2 database (base of ECO 2, not to be handed off) | `SIGNOFF PASS rpn_head_eco1: 31 passed`, the record check meeting all 18 figures of run r27 | [r30](runs/r31_eco2_release.rst) (r27: 30 passed) | fbd5e65 |
| `rpn_head`, the release 1.1 database (base of ECO 1, not to be handed off) | `SIGNOFF PASS rpn_head: 28 passed` | [r27](runs/r27_release_signoff.rst) | c4dc702 (release 2.1) |
| `rpn_head_compact`, the compact database of release 2.1 (base of its ECO 2, not to be handed off) | `SIGNOFF PASS rpn_head_compact: 28 passed`, and `lock` run alone passes | [r29](runs/r29_compact_release.rst) (r28: 29 passed, `lock` among them) | c4dc702 (release 2.1) |

Run r30 rebuilt the three bases from an empty build folder: the release 1.1 and compact final DEFs equal those of runs r16 and r28, and the ECO 1 database built under the ECO rules of release 2.1 and again under those of release 2.2 came out byte-identical. Of the bases, only the ECO 1 database was signed off again in release 2.2. The verdicts of earlier releases are in the Release notes.

## Targets and results

Sign-off gives the figures of the checks that `signoff` makes, and the project's own scripts give the rest. The figures are those of the two ECO 2 databases, from runs r31 (3:2) and r32 (compact). Where ECO 1 changed a 3:2 figure, the release 1.1 value of run r16 is given beside it. SRAM clock figures rest on the fakeram models, which carry no internal clock latency, and are estimates, and so are the macro power and the drop that rests on it.

| target | limit | 3:2, release 2.2 (run r31) | compact, release 2.2 (run r32) | source |
|---|---|---|---|---|
| core clock | 1.06 GHz (0.943 ns) at SS | setup +22.7 ps at SS (r16: +23.2), +145.2 ps at TT, +212.0 ps at FF, shift +1,247 ps | setup +13.1 ps at SS, +136.1 ps at TT, +192.6 ps at FF | sign-off |
| hold | no miss at SS and FF | +16.8 ps at SS, +11.6 ps at TT, +2.8 ps at FF (r16: +3.8), both modes | +16.8 ps at SS, +9.3 ps at TT, +3.3 ps at FF, both modes | sign-off |
| clock insertion, flops and SRAM pins | 350 ps | 328.3 ps at SS, 247.9 ps at FF (search SRAMs 316.2 ps, an estimate) | 299.4 ps at SS, 222.1 ps at FF | clock report |
| skew across all core sinks | 80 ps | 72.3 ps at SS, 72.1 ps at FF (sign-off 69.3 ps) | 57.0 ps at SS, 53.6 ps at FF (sign-off 50.8 ps) | clock report |
| clock slew at the sinks | 60 ps at TT | 43.5 ps, both modes | 30.9 ps, both modes | sign-off |
| hold buffers | under 10% of cell area | 2.75% (2,390 cells, 243.9 um2, 15 of them at the scan inputs) at SS and FF | 2.61% (2,293 cells, 233.1 um2) at SS and FF | clock report |
| SLVT | at most 35% of cells | 17.08% | 16.80% | clock report |
| outline | 3:2 at 53%, or square at 60% (compact), starting utilization | 3:2, 52.97% at the floorplan, 55.0% routed | square, 59.96% at the floorplan, 62.4% routed | run record |
| die | at most 63,600 um2 (3:2), 56,200 um2 (compact) | 306.29 x 205.74 um (63,016 um2), core 301.97 x 201.42 um | 236.14 x 236.25 um (55,789 um2), core 231.82 x 231.93 um | run record |
| cells | about 48,000 (ceiling 96,000) | 59,676 after synthesis of the frozen RTL (planned size), 60,073 for the RTL with both ECOs, 63,153 placed (63,147 before ECO 1) | 59,961 after synthesis of the RTL with the ECO 1 patches (the netlist that is placed), 60,073 with both ECOs, 63,833 placed | sign-off |
| throughput | 28,900 + 554,880 / P cycles a map | 63,580 at P = 16 | 63,580 at P = 16 | bench |
| port budgets | 380 ps in, 470 ps out, APB 4.5 ns | held by the SDC, port skew 21.4 ps | held by the SDC, port skew 17.3 ps | sign-off |
| static IR drop | 2.5% per rail | 1.61% (11.3 mV) on VSS, 1.03% (7.2 mV) on VDD at 130.3 mW, 24 sites of each rail | 1.64% (11.5 mV) on VSS, 1.25% (8.7 mV) on VDD at 130.9 mW, 25 VDD and 20 VSS sites | sign-off |
| DRC, LVS, routing | no class beyond a stock block's | 0 markers judged (108,132 in rules that stock blocks break), LVS clean, 0 routing violations | 0 markers judged (98,449 in rules that stock blocks break), LVS clean, 0 routing violations | sign-off |
| function | bench, coverage, mutants | 12 runs pass on RTL and both netlists, 100% of lines, 99.5% of branches, mutants 96.7% (95% in control), the five planted faults caught (two of the reset status, three of `CORE` bit 2) | the same | sign-off |
| scan | 8 chains within one flop | 8 x 1,111 flops, shift simulation passes on the routed netlist | the same | scan simulation |
| reset | no control output unknown after reset | passes on the RTL with both ECOs, its synthesis and the ECO 2 netlist | the same | four-state simulation |

Bump sites are 16 um pads at a 50 um pitch on both outlines (Integration of rpn_head, Power).

## Closed and open

Closed, with the record of each:

- The search region uses all eight banks (Design review, LR-2).
- P was measured at 12 and kept at 16 ([r12](runs/r12_pointwise_p12.rst)).
- Six serious faults of the changes before freeze were settled, each with a directed test (Design review, FR-1 to FR-6).
- Three of five mutant survivors got tests that kill them (Design review, Cases from the mutant check).
- The `rtl` check proves every register, and two clean builds repeat exactly at 12 threads ([r13](runs/r13_repeatable_builds_and_names.rst)).
- The frozen RTL's first build missed setup by 23.2 ps and failed the clock slew limits ([r14](runs/r14_frozen_rtl_setup_eco.rst)).
- The 60.4 ps clock slew at TT of release 1.0 was mended by placing each leaf driver at its registers ([r16](runs/r16_leaf_drivers_signoff.rst)).
- ECO 1 is signed off, its corner-spacing markers are gone and the ECO comparison reads patches ([r18](runs/r18_eco1_route.rst)).
- The compact tree's wire buffer and stray registers ([r20](runs/r20_compact_tree.rst)) and the weight pins' M4 spacing ([r21](runs/r21_compact_weight_pins.rst)) are fixed.
- The floorplan check and the clock summary hold each outline's settings and built core to the specification's targets, which they state themselves (Release notes, Release 2.1).
- The place and tree stages repeat exactly: the mirroring step's order followed the memory addresses of nets, and it now runs on a fresh load of the database ([r25](runs/r25_tree_stage_repeatability.rst)). Three clean compact builds of c4dc702 in different clones give the same final DEF (runs [r26](runs/r26_compact_rebuild.rst), [r28](runs/r28_compact_release.rst) and [r29](runs/r29_compact_release.rst)), and `make check-compact-def` holds a build to it.
- The ECO bench reads `CORE` bit 2 in the first cycle of a pointwise phase, and a bit from `pw_reading || bias_loading` (the planted fault `bit2_first_cycle`) fails it. Both sign-offs that plant it see the bench fail (runs [r27](runs/r27_release_signoff.rst) and [r29](runs/r29_compact_release.rst)).
- After an APB reset `STATUS` read 0 for two `apb_pclk` edges whatever the core did, so at power-up the first configuration write could be lost, and a write could fail and still take effect. ECO 2 takes the in-reset flag's synchronizer out of the APB reset on both hand-offs, by metal alone, and the bench's new reset status checks fail on the old synchronizer and on one reset to 1 ([r31](runs/r31_eco2_release.rst), Plan of rpn_head, ECO 2).

Open, with figure and reason:

- Sign-off's `rtl` check fails on a shared machine (25 registers, runs r17 and [r19](runs/r19_release_rebuild.rst)) and passes alone, so `make signoff` and `make signoff-compact` are run one after the other (Release notes, Release 2.0).
- The ECO bench does not judge 14 `CORE` reads at phase edges, and the 11-cycle bias-load term of the weight-update bound was not exercised (Release notes, Release 2.0).
- ECO 1's route leaves 10 router markers on release clock wiring, none on a touched net, and sign-off finds 0 routing violations ([r18](runs/r18_eco1_route.rst)).
- A compact build's checkpoints from global routing on differ by a few hundred bytes between clean builds whose final DEFs are the same, so builds are compared by the DEF ([r26](runs/r26_compact_rebuild.rst)).
- The reset status checks cover a lag of `rst_n` behind `apb_presetn` of 0 or 1 `clk` cycles, not `rst_n` first, and catch a synchronizer reset to 1 in four trials only (Release notes, Release 2.2).
- Two mutants survive (Design review, LR-11).
- The cell count is 24% over the requirements' estimate of 48,000 (Plan of rpn_head, Size and freeze).
- Every SRAM clock, hold and power figure is an estimate, and the bump map is an assumption (Integration of rpn_head, Estimates).

The Release notes also explain why the compact drop came out below the plan's estimate, and which TT and FF setup figures the record of run r22 gave.

## Building

The project needs the installed `signoff` command, whose SIGNOFF PASS is the only sign-off that counts. Where the command cannot serve the design, a row in `signoff/pending` starts with `tool:` and names the check that stands in, and there is no such row now. It also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. No Python package beyond the standard library is needed (`$PYTHON_EXE` for KLayout's module).

| command | what it does | what it takes |
|---|---|---|
| `make ci` | the test command: the model check, `signoff run --only lock,design,bench` on the design and `--only lock,design,bench,coverage,mutants` on the copy with both ECOs' patches, the 3:2 flow through placement, the floorplan check with its failing inputs (wrong settings, and a floorplan built from 3:2 settings at 55%), `signoff run --early` on the placed database and the power-source check with its failing input, then the compact flow through the grid, its floorplan check with two failing inputs (wrong settings, a weight pair at the east end of the band), `signoff run --early` on the grid database and its power-source check with a moved point and against the 3:2 sources | 15 to 31 minutes: 1,254 s for commit 3e03c15 in a fresh clone with an empty HOME (20 steps passed, two layout pictures drawn beside its first three minutes), 919 s for commit c4dc702, and 1,787 s and 1,860 s for commits 574ef26 and bc01feb on the slower machine of run r29 |
| `make place` | synthesis, floorplan, grid, scan swap, global placement, stitching and placement with repair | synthesis 41 s, placement 292 s (run r27) |
| `make gds` | the tree, global and detailed routing, fill, the ECO stage, the final database and the GDS | tree 256 s, global route 229 s, detailed route 1,323 s and up to 30 GB (run r27) |
| `make views`, `make checks` | the views of the release 1.1 database, then the clock report, scan shift and four-state reset simulations | the checks about 3 minutes (run r16) |
| `make eco-src`, `make eco1`, `make eco1-views` | `eco/eco1_rtl.patch` and `eco/eco1_tb.patch` applied to a copy of `rtl/` and `tb/` in `build/rpn_head_eco1/src`, then ECO 1 on a copy of the release 1.1 database in `build/rpn_head_eco1` (resynthesis, gates, their route, the ECO timing step, final database, GDS and views) | patch 83 s, route 519 s (run r27) |
| `make eco2-src`, `make eco2`, `make eco2-views` | the ECO 1 patches and `eco/eco2_rtl.patch` and `eco/eco2_tb.patch` in `build/rpn_head_eco2/src`, then ECO 2 on a copy of the ECO 1 database in `build/rpn_head_eco2`, with the same steps | patch 18 s, route 202 s (run r31) |
| `make signoff` | all of the above, `signoff run` of `signoff/rpn_head.toml`, `signoff/rpn_head_eco1.toml` and `signoff/rpn_head_eco2.toml`, each database's DEF check and the project's checks on the three databases | 116 minutes from an empty build folder for the first two (run r27), and about 25 minutes of ECO 2 stages and 30 minutes of its sign-off and checks (run r31) |
| `make signoff-compact` | the compact derivative from synthesis to views in `build/rpn_head_compact`, `signoff run` of `signoff/rpn_head_compact.toml` and the project's checks, then its ECO 2 in `build/rpn_head_compact_eco2` (`make compact-eco2`, `make compact-eco2-views`), `signoff run` of `signoff/rpn_head_compact_eco2.toml` and the project's checks on it | 135 minutes for the first part from an empty build folder (run r29), and about 20 minutes of ECO 2 stages and 27 minutes of its sign-off and checks (run r32), after `make signoff` |
| `make check-compact-def`, `make check-eco1-def`, `make check-eco2-def`, `make check-compact-eco2-def` | compare a final DEF with its recorded sha256: the compact database with runs r26, r28, r29 and r30 (`runs/r28_compact_final_def.sha256`), and the ECO databases with runs r30, r31 and r32 (`runs/r30_eco1_final_def.sha256` and so on) | a built database |
| `make compact-TARGET` | the base rule TARGET (`place`, `gds`, `check-floorplan`, `image` and so on) in `build/rpn_head_compact`, with the patched sources and the compact outline settings, and `make compact-views` for its GDS and views | as the base rule |
| `make bump-sources`, `make compact-bump-sources` | write `signoff/rpn_head_power.toml` and `signoff/rpn_head_compact_power.toml`, the `[power]` sources of each outline's configurations, from the grid (bump pads over the M9 straps), and `make check-bump-sources` fails when the file differs | the grid database |

`make eco1-compare-fail` (and `eco2-compare-fail`, `compact-eco2-compare-fail`) shows the ECO comparison failing on a bad input, and `make check-release-def` holds release 1.1's final DEF to `runs/r16_final_def.sha256`. Each stage reruns only when the content of its inputs changes, and every stage runs at `THREADS = 12`, at which two clean builds give identical designs (run r13). `BUILD_DIR` (default `build/rpn_head`) holds the checkpoints, and each outline's floorplan, macro slots and tree switches stand in `flow/outline/`. Detailed routes of different builds wait for each other on a lock file (`ROUTE_LOCK`).

## Hand-off views

The 3:2 hand-off is the ECO 2 database on the ECO 1 database, built by `make eco2-views` into `build/rpn_head_eco2`. The compact hand-off is the ECO 2 database on the compact database, built by `make compact-eco2-views` into `build/rpn_head_compact_eco2`, with the same file names. The bases (`make views`, `make eco1-views` and `make compact-views`) keep the reset status fault and are not handed off. None of them is kept in the repository.

| view | 3:2 block, in `build/rpn_head_eco2/` | compact derivative, in `build/rpn_head_compact_eco2/` |
|---|---|---|
| GDS, macros merged | `final/rpn_head.gds` | the same name |
| LEF abstract | `views/rpn_head.lef` | the same name |
| Liberty at SS and FF, one corner a session | `views/rpn_head_SS.lib`, `rpn_head_FF.lib` | the same names |
| routed netlist with scan and hold cells | `views/rpn_head.v` | the same name |
| SPEF for SS and FF (one set of extraction rules) | `views/rpn_head_SS.spef`, `rpn_head_FF.spef` | the same names |
| SDC for `func` and `shift` | `views/rpn_head_func.sdc`, `rpn_head_shift.sdc` | the same names |
| clock report, SS and FF on the final SPEF | `checks/clock/clock_report.txt`, from run r31 as [runs/r31_eco2_clock_report.txt](runs/r31_eco2_clock_report.txt) | the same name, from run r32 as [runs/r32_compact_eco2_clock_report.txt](runs/r32_compact_eco2_clock_report.txt) |

Integration of rpn_head gives the insertion delay of each outline to balance against, the port budgets, pins, scan chains, resets, the bump map, and what must be run again when real memories replace the fakeram models.

## Repository

| folder | contents |
|---|---|
| `rtl/`, `tb/` | the SystemVerilog, one module per file, and the self-checking testbench |
| `sim/` | the project's simulation models of the two SRAM macros |
| `model/` | the bit-exact Python reference model and `gen_cases.py`, which writes the bench vectors in `tests/cases/` |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/`, `eco/` | one Yosys or OpenROAD script per stage with the stage makefile fragments, and the patches of ECO 1 and ECO 2 |
| `scripts/` | the clock report, the scan shift and four-state reset simulations, and the CI script |
| `signoff/` | the sign-off configurations, the specification's limits and the generated power sources of each outline |
| `doc/` | the plan, the interface, the design review, the integration notes and the release notes |
| `runs/` | the runs table and the record of each run that decided something |

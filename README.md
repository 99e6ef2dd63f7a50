# rpn_head

`rpn_head` is the region-proposal head of a camera-gimbal tracking chip. It takes int8 features from the NPU on a 128-bit AXI4-Stream, correlates each 21 x 21 search region with the stored 5 x 5 template of one of eight targets in a 16-lane depthwise correlation array, requantizes the 17 x 17 x 64 plane, runs 16 pointwise MACs for 10 classification and 20 box channels a position, decodes 1,445 anchors with the scale, aspect and cosine-window penalties, and sends the eight best proposals a frame on a 64-bit AXI4-Stream. Configuration and weights come over APB on their own clock. The block is one flat level in ASAP7 at 1.06 GHz with 19 SRAM macros, and this repository holds it from RTL to GDS and the hand-off views, in two outlines: the 3:2 block of releases 1.1 and 1.2, and from release 2.0 a compact square derivative.

![Routed layout of the ECO 1 database, the release 1.2 hand-off (drawn from run r17; run r18 placed the same cells in the same sites and gives the same picture), filler cells left out: the macro rows on the north and south edges, the logic in the band and the pin channels](runs/r17_eco1_routed.png)

## Release 2.0

Release 2.0 is the commit that carries this README; the commits after eaa5bff change only records and documents. It adds the compact derivative: the release 1.2 head (the frozen RTL with the ECO 1 patches, the same bench) built from synthesis in a square die of 236.14 x 236.25 um (55,789 um2) at 60% starting utilization, for a slot of about 12% less area than the 3:2 block's 63,016 um2 (Plan of rpn_head, Compact derivative). Function, clocks, modes, ports, port budgets, pin sides and every target are those of the 3:2 block, and only the outline and the macro arrangement differ. `make signoff-compact` builds it in `build/rpn_head_compact` and signs it off with `signoff/rpn_head_compact.toml`, which includes the locked `signoff/rpn_head_compact.limits.toml` (the 3:2 limits with the die at most 56,200 um2).

![Routed layout of the compact derivative, run r24, filler cells left out: search pairs at the west end of both rows, the clock space in the north row, template and plane pairs to the east, the pin space in the south row, the weight pair over plane pair 3, 4, and the logic in the band, the spaces and the pin channels](runs/r24_compact_routed.png)

The verdict comes from run r24, a clean `make signoff-compact RECORD=1` of commit e5c508a (release 2.0) in a fresh clone with an empty build folder, at 12 threads, run after the 3:2 release run r23 of the same commit, with no other flow run beside it: `SIGNOFF PASS rpn_head_compact: 29 passed` (frozen, antenna, rebuilt, levels and record not applicable), and the project's checks in the same make pass (clock report 18 of 18 targets, scan shift on all 8 chains, four-state reset on the patched RTL, its synthesis and the routed netlist, floorplan check). Run r22, the same make of commit eaa5bff, which reads the same files, had passed as well; its figures differ from r24's by at most 1.2 ps of slack, 1.5 ps of insertion and 2.0 ps of port skew, since the tree stage on this outline does not repeat exactly (open items below). Three faults showed on the way and were fixed at their cause (runs r20 and r21): a wire buffer that the clock net repair left between the clk pin and the root, registers that the tree builder hung on inner tree nets, which the leaf balance then padded, and a weight pair set so close to the plane pair that the wire onto its lowest pin broke M4 spacing. The compact derivative's database and views (`make compact-views`) are the hand-off for the square slot.

The 3:2 block is unchanged, and both of its verdicts come from one make of the release 2.0 commit. Run r23, `make signoff RECORD=1` of commit e5c508a in a fresh clone with an empty build folder and no other run on the machine, rebuilt release 1.1 byte for byte (its final DEF matches the sha256 of r16's in `runs/r16_final_def.sha256`) and gave `SIGNOFF PASS rpn_head: 28 passed`, then built the ECO 1 database byte-identical to run r18's and gave `SIGNOFF PASS rpn_head_eco1: 30 passed`, in 150 minutes without a break. The recording left `runs/signoff.csv` unchanged, and the project's checks pass on both databases, with clock reports equal line for line to r16's and r18's. The 3:2 figures below are therefore r18's, which r23 repeats, and release 1.2 (the ECO 1 database) stays the hand-off of the 3:2 block. Run r19, the same make of commit 8d8a2c4 with the compact builds beside it, had failed the base sign-off's `rtl` check and passed it alone (record of run r19).

## Release 1.2

Release 1.2 added one read-only bit, `CORE` bit 2, which reads 1 while a pointwise phase or the bias load reads the weight memory, so that software can update the weights without holding the APB bus for up to 33 us (Interface of rpn_head, Registers, Weight update). The change was made as ECO 1 on the routed release 1.1 database: six gates in free sites, no start cell moved, and only the 22 touched nets routed again, every other wire as the release left it (Plan of rpn_head, ECO 1; runs r17 and r18). The RTL, bench, constraints and base flow are those of release 1.1, and `make signoff` rebuilds the release 1.1 database exactly before it makes the ECO.

Both sign-offs come from run r18, in a fresh clone with an empty build folder: `make gds views` of commit d0c1b00 built the release 1.1 database from nothing (its final DEF equals r16's byte for byte), and `make signoff RECORD=1` of commit 9e0de5d signed it off and made the ECO. That first ECO sign-off failed one goal only, 102 nets rerouted against 22, because the router had rewritten the wiring of near nets that it read; after commit 0062a8c gave those nets their own wiring back, the ECO stages were run again from the route, then the ECO sign-off and the ECO checks with the recipe's command lines (the base reads no changed file and was not run again):

- `signoff/rpn_head.toml`, the release 1.1 database: `SIGNOFF PASS rpn_head: 28 passed`, every recorded figure exactly r16's (`runs/signoff.csv` unchanged by the recording run). The project's checks pass: clock report 18 of 18 targets, scan shift on all 8 chains, four-state reset on RTL, synthesized and routed netlists, floorplan check.
- `signoff/rpn_head_eco1.toml`, the ECO 1 database: `SIGNOFF PASS rpn_head_eco1: 30 passed`. Setup +22.7 ps at SS, hold +2.8 ps at FF in both modes, clock latency, skew and slew as release 1.1 (284.9, 69.3 and 43.5 ps), 130.2 mW and 1.61% drop, 0 DRC markers judged and 0 routing violations; the frozen check holds ports, pins, pin order, outline, clock tree, placement and the layers V6 to M9 to the start (12 of 12); change figures 6 cells added, 0 removed, 0 moved, 0 resized, 22 nets rerouted, each within its goal; `rtl` (8,918 registers) and equivalence with the resynthesized patched RTL, gate simulation (24 runs), bench, coverage (100% of lines, 99.5% of branches), mutants (96.7%, 95% in control) and both planted faults of the ECO pass. The project's checks on the ECO database pass: clock report 18 of 18 targets, every figure equal to release 1.1's (`runs/r18_eco1_clock_report.txt`), scan shift on all 8 chains, four-state reset on the patched RTL, its synthesis and the ECO netlist, floorplan check on the ECO checkpoint.

**The hand-off is the release 1.2 database**, the ECO 1 database, with its views from `make eco1-views`. The change's wires were routed against the wiring near them as ordinary routed nets, which the router cannot rip up, with all other wiring held as fixed shapes; a rule check of the project's own judges the touched nets against all wiring in a session of its own (run r18). Release 1.1 remains buildable and signed off as the base of the ECO.

The RTL is frozen at commit a1feab6 (Plan of rpn_head, Size and freeze); the ECO's RTL and bench changes are the patches in `eco/`. The planned size is 59,676 standard cells at P = 16, the synthesis of the frozen RTL as sign-off counts it, against the requirements' estimate of about 48,000 cells; P = 12 was built and measured and gave no smaller design (run r12).

## Targets and results

### 3:2 block (release 1.2)

This table is for the 3:2 hand-off, the release 1.2 (ECO 1) database, from run r18: sign-off for the checks that `signoff` makes, and the project's own scripts for the rest. Release 1.1's figures are in the record of run r16, and where the ECO changed a figure the release 1.1 value is given beside it. SRAM clock figures rest on the fakeram models, which carry no internal clock latency, and are estimates; so are the macro power and the drop that rests on it.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 1.06 GHz (0.943 ns) at SS | setup +22.7 ps at SS (release 1.1: +23.2), +145.2 ps at TT, +212.0 ps at FF; shift +1,247 ps | r18, sign-off |
| hold at SS and FF | no miss | +16.8 ps at SS, +11.6 ps at TT, +2.8 ps at FF (release 1.1: +3.8), both modes | r18, sign-off |
| clock insertion, flops and SRAM pins | 350 ps | 328.3 ps at SS, 247.9 ps at FF (search SRAMs 316.2 ps, an estimate) | r18, clock report |
| skew across all core sinks | 80 ps | 72.3 ps at SS, 72.1 ps at FF (sign-off: 69.3 ps) | r18, clock report |
| clock slew at the sinks | 60 ps at TT (sign-off) | 43.5 ps, both modes | r18, sign-off |
| hold buffers | under 10% of cell area | 2.75% (2,390 cells, 243.9 um2, 15 of them at the scan inputs), at SS and FF | r18, clock report |
| SLVT | at most 35% of cells | 17.08% | r18, clock report |
| outline | 3:2 at 53% starting utilization, die at most 63,600 um2 | die 306.29 x 205.74 um (63,016 um2), core 301.97 x 201.42 um, 52.97% at the floorplan, 55.0% routed | r18 |
| cells | about 48,000 (ceiling 96,000) | 59,676 after synthesis of the frozen RTL (planned size; 59,961 for the patched RTL), 63,153 placed (63,147 before the ECO) | r18, sign-off |
| throughput | 28,900 + 554,880 / P cycles a map | 63,580 at P = 16 | r18, bench |
| port budgets | 380 ps in, 470 ps out, APB 4.5 ns | held by the SDC, port skew 21.4 ps | r18, sign-off |
| static IR drop | 2.5% per rail | 1.61% (11.2 mV) on VSS, 1.04% (7.3 mV) on VDD, at 130.2 mW, bumps as 16 um pads at 50 um | r18, sign-off |
| DRC, LVS, routing | no class beyond a stock block's | 0 markers judged (108,132 in rules that stock blocks break), LVS clean, 0 routing violations | r18, sign-off |
| function | bench, coverage, mutants | 12 runs pass on RTL and both netlists; 100% of lines, 99.5% of branches; mutants 96.7% (95% in control) | r18, sign-off |
| scan | 8 chains within one flop | 8 x 1,111 flops, shift simulation passes on the routed netlist | r18, scan simulation |
| reset | no control output unknown after reset | passes on the RTL, the synthesized and the routed netlist | r18, four-state simulation |

### Compact derivative (release 2.0)

From run r24, the clean build of the release 2.0 commit: sign-off for the checks that `signoff` makes, and the project's own scripts for the rest. SRAM clock figures, the macro power and the drop that rests on it are estimates, as on the 3:2 block.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 1.06 GHz (0.943 ns) at SS | setup +14.3 ps at SS, +137.0 ps at TT, +191.9 ps at FF | r24, sign-off |
| hold at SS and FF | no miss | +17.8 ps at SS, +9.5 ps at TT, +3.1 ps at FF, both modes | r24, sign-off |
| clock insertion, flops and SRAM pins | 350 ps | 299.0 ps at SS, 220.6 ps at FF | r24, clock report |
| skew across all core sinks | 80 ps | 57.9 ps at SS, 52.7 ps at FF (sign-off: 49.9 ps) | r24, clock report |
| clock slew at the sinks | 60 ps at TT (sign-off) | 31.0 ps, both modes | r24, sign-off |
| hold buffers | under 10% of cell area | 2.61% (2,296 cells, 233.4 um2), at SS and FF | r24, clock report |
| SLVT | at most 35% of cells | 16.80% | r24, clock report |
| outline | square at 60% starting utilization, die at most 56,200 um2 | die 236.14 x 236.25 um (55,789 um2), core 231.82 x 231.93 um, 59.96% at the floorplan, 62.4% routed | r24 |
| cells | about 48,000 (ceiling 96,000) | 59,961 after synthesis of the patched RTL, 63,836 placed | r24, sign-off |
| throughput | 28,900 + 554,880 / P cycles a map | 63,580 at P = 16 | r24, bench |
| port budgets | 380 ps in, 470 ps out, APB 4.5 ns | held by the SDC, port skew 19.3 ps | r24, sign-off |
| static IR drop | 2.5% per rail | 1.62% (11.3 mV) on VSS, 1.25% (8.8 mV) on VDD, at 130.7 mW, 25 VDD and 20 VSS bump sites as 16 um pads at 50 um | r24, sign-off |
| DRC, LVS, routing | no class beyond a stock block's | 0 markers judged (98,625 in rules that stock blocks break), LVS clean, 0 routing violations | r24, sign-off |
| function | bench, coverage, mutants | bench on RTL and both netlists, 100% of lines, 99.5% of branches, mutants 96.7% (95% in control), both planted faults of CORE bit 2 | r24, sign-off |
| scan | 8 chains within one flop | 8 x 1,111 flops, shift simulation passes on the routed netlist | r24, scan simulation |
| reset | no control output unknown after reset | passes on the patched RTL, its synthesis and the routed netlist | r24, four-state simulation |

## Closed and open

Closed since the first full pass (details in `runs/` and Design review): the search region now uses all eight banks (LR-2); P was measured at 12 and kept at 16 (r12); six serious faults from the review of the changes before freeze were settled in the specification or fixed (one RTL change, weight lane 3), each with a directed test (FR-1 to FR-6); three of five mutant survivors got tests that kill them; the rtl check, once listed as a fault of the command, now proves every register, because synthesis maps the register arrays as sign-off reads them (r13); two clean builds repeat exactly at 12 threads (r13); the frozen RTL's first build missed setup by 23.2 ps and failed the clock slew limits, which the setup ECO and the clock tree's gate rules fixed (r14); the last miss, 60.4 ps of clock slew at TT on ingress flops (r15), was mended by placing each leaf driver at its registers (r16). ECO 1 is signed off (r18): r17's corner-spacing markers against held wiring are gone, since the wiring near the change is now routed as ordinary routed nets that the router checks and cannot rip up, and the `rtl` check, which failed in r17 with the machine shared, passed alone and in the release run, so its `tool:` row was taken out.

Release 2.0 (r22, r23, r24): the compact derivative is signed off from a clean build, and one clean `make signoff` and one clean `make signoff-compact` of the release commit give all three verdicts; the tree stage no longer leaves a wire buffer between the clk pin and the root, and registers that the tree builder hangs on inner nets move to leaves where the outline asks (r20); the weight pair stands a halo above the plane pair (r21). `make checks-eco1` now runs the check rules alone, and each build folder's targets come from one set of rules, so make prints no "overriding recipe" warning.

Open, with figure and reason:

- Sign-off's `rtl` check needs the machine to itself: it failed on a shared machine in runs r17 and r19 (25 registers behind five that it could not pair) and passed alone each time, and in run r23. Run `make signoff` and `make signoff-compact` one after the other. Why load changes its outcome was not found; the check is sign-off's own and is not changed here.
- The compact tree stage does not repeat exactly at 12 threads. Three runs of it on the same placement (runs r22 and r24, and one more run of the stage alone from r24's placement) gave three trees that differ from each other in the mirror orientation of one or two cells, which the mirroring optimization at the end of the stage sets; every later stage then differs. Runs r22 and r24 both pass sign-off, with figures within 1.2 ps of slack, 1.5 ps of insertion and 2.0 ps of port skew. The 3:2 tree repeated exactly (runs r19 and r23), and release 1.1 rebuilds byte for byte. Why the mirroring step varies was not found; a compact database is therefore judged by its own sign-off, not by a checksum.
- The record of run r22 gave TT and FF setup from the worst input-to-register path (+139.9 and +202.7 ps); the worst over all paths, which sign-off records, was +136.1 and +192.6 ps. The tables now give sign-off's figures (run r24).
- The compact drop (1.61% on VSS in r22, 1.62% in r24) came out below the plan's estimate of 1.9 to 2.0%. The estimate scaled the worst point by the current a pad carries, but on both outlines the worst point is local (a search bank's pins at the west die edge, or a trunk clock buffer in the band) and set by the current near it and the distance to the nearest pads, which the 50 um pitch keeps. The pad current shows in the median drop of the logic, up 45% (sign-off point voltages of runs r19 and r22; plan, Compact derivative, Grid). The estimate method was wrong, not the grid.

- ECO 1's route stage leaves 10 router markers, all between release clock wiring and the rails or clock-gate pins, where the router applies the clock nets' spacing rule to wiring that it reads back; none names a touched net, and sign-off's routing check finds 0 violations (run r18). They cannot be repaired, since those nets have no guides, so the router is stopped after ten passes. The project's check of the touched nets (`flow/eco1_check.py`) counts such markers on untouched nets and does not judge them.
- `scripts/eco_compare.py` missed changed patches until run r18, since the path walk of a wire leaves them out; it now compares the DEF statements too and was seen to fail on r18's first route database (82 nets outside the touched set).
- The ECO bench checks every `CORE` read whose window lies clearly inside a pointwise phase or clearly outside every memory reader, and 14 reads at the edges are not judged. A busy bit taken from `pw_reading || bias_loading`, which reads 0 in the first cycle of a phase, passes every run, and the one cycle after a pointwise start is decided cannot be aimed at from the ports. A bias load is seen by one read only (the read behind a withdrawn weight write), and at the specification's clocks no lane 3 write can meet one, so the 11-cycle term of the bound was not exercised.

- Two mutants survive and are listed (Design review, LR-11): the pointwise clock-gate enable stuck at 1, which changes only power and which the bench may not observe, and an inversion of the decoder's `record_last` feedback that cannot change an output.
- The cell count is 24% over the requirements' estimate of 48,000 (the planned size is the frozen synthesis).
- Every SRAM clock, hold and power figure rests on the fakeram models and is an estimate; the bump map is an assumption that the integration notes state.

`signoff` (the installed sign-off command) is a tool that this project needs: only its SIGNOFF PASS counts as signed off. Where the command cannot serve the design, a row in `signoff/pending` starts with `tool:` and names the check that stands in. There is no such row now; `signoff/pending` is empty.

## Hand-off views

`make views` builds the views from the release 1.1 final database into its build folder (`build/rpn_head` by default), and `make eco1-views` builds the same views from the ECO 1 database into `build/rpn_head_eco1`, with the same file names under that folder. The hand-off views are those of the ECO 1 database (release 1.2), which is signed off (see Release 1.2). None of them is kept in the repository.

| view | file |
|---|---|
| GDS, macros merged | `build/rpn_head_eco1/final/rpn_head.gds` |
| LEF abstract | `build/rpn_head_eco1/views/rpn_head.lef` |
| Liberty at SS and FF, one corner a session | `build/rpn_head_eco1/views/rpn_head_SS.lib`, `rpn_head_FF.lib` |
| routed netlist with scan and hold cells | `build/rpn_head_eco1/views/rpn_head.v` |
| SPEF for SS and FF (the kit has one set of extraction rules) | `build/rpn_head_eco1/views/rpn_head_SS.spef`, `rpn_head_FF.spef` |
| SDC for `func` and `shift` | `build/rpn_head_eco1/views/rpn_head_func.sdc`, `rpn_head_shift.sdc` |
| clock report, SS and FF on the final SPEF | `build/rpn_head_eco1/checks/clock/clock_report.txt`, committed from run r18 as `runs/r18_eco1_clock_report.txt` |

`make compact-views` builds the same views from the compact derivative's final database into `build/rpn_head_compact`, with the same file names under that folder (clock report committed from run r24 as `runs/r24_compact_clock_report.txt`). It is signed off (runs r22 and r24).

The integration notes (Integration of rpn_head) give the insertion delay to balance against, the port budgets, pins, scan chains, resets, the bump map, and what must be run again when real memories replace the fakeram models.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file |
| `sim/` | the project's simulation models of the two SRAM macros |
| `model/` | the bit-exact Python reference model, and `gen_cases.py`, which writes the bench vectors in `tests/cases/` |
| `tb/` | the self-checking testbench |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | one Yosys or OpenROAD script per stage, and the stage makefile fragments |
| `scripts/` | the clock report, the scan shift simulation, the four-state reset simulation, and the CI script |
| `signoff/` | the sign-off configurations, the specification's limits and the generated power sources of each outline |
| `doc/` | the plan, the interface, the design review and the integration notes |
| `runs/` | the runs table and the record of each run that decided something |

## Building

The project needs the `signoff` command, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. It needs no Python package beyond the standard library (`$PYTHON_EXE` for KLayout's module).

| command | what it does |
|---|---|
| `make ci` | the test command: the model check, `signoff run --only lock,design,bench` on the design and `--only lock,design,bench,coverage,mutants` on the ECO's patched copy, the 3:2 flow through placement, the floorplan check and its failing input, `signoff run --early` on the placed database, the check that the sign-off power sources match the grid, with its failing input; then the compact flow through floorplan and grid, its floorplan check with two failing inputs (wrong settings, a weight pair at the east end of the band), `signoff run --early` of the compact configuration on the grid database, and its power-source check with a moved point and against the 3:2 sources |
| `make place` | synthesis, floorplan, grid, scan swap, global placement, stitching, placement with repair |
| `make gds` | the tree, global and detailed routing, fill, the ECO stage, the final database and the GDS |
| `make views` | the hand-off views of the release 1.1 database |
| `make checks` | the clock report, the scan shift simulation and the four-state reset simulation |
| `make bump-sources` | writes `signoff/rpn_head_power.toml`, the `[power]` sources of the 3:2 configurations, from the grid (bump pads over the M9 straps); `make check-bump-sources` fails when the file differs. `make compact-bump-sources` writes the compact outline's `signoff/rpn_head_compact_power.toml` |
| `make eco-src` | applies `eco/rtl.patch` and `eco/tb.patch` to a copy of `rtl/` and `tb/` in `build/rpn_head_eco1/src` |
| `make eco1`, `make eco1-views` | ECO 1 on a copy of the release database in `build/rpn_head_eco1`: the resynthesis of the patched RTL, the gates, their route, the ECO timing step, the final database, GDS and views; `make eco1-compare-fail` shows the comparison with the start failing on a bad input |
| `make signoff` | all of the above, `signoff run` of `signoff/rpn_head.toml` and of `signoff/rpn_head_eco1.toml`, and the project's checks on both databases |
| `make compact-TARGET` | runs the base rule TARGET (`place`, `gds`, `check-floorplan`, `image` and so on) for the compact derivative, in `build/rpn_head_compact` with the patched sources and `flow/outline/rpn_head_compact.json`; `make compact-views` gives its GDS and views |
| `make signoff-compact` | the compact derivative from synthesis to views, `signoff run` of `signoff/rpn_head_compact.toml`, and the project's checks on the compact database |

Each stage reruns only when the content of its inputs changes, and every stage runs at `THREADS = 12`, at which two clean builds give identical designs (run r13): in run r23 every written view (DEF, netlist, ECO database) equalled earlier runs', while the database files from global route on differed from r19's in under 750 bytes that no written view carries. `BUILD_DIR` (default `build/rpn_head`) holds the checkpoints. Each outline's floorplan, macro slots and tree switches stand in `flow/outline/` (3:2 in `rpn_head.json`, compact in `rpn_head_compact.json`). Detailed routes of different builds wait for each other on a lock file (`ROUTE_LOCK`), since each takes up to 30 GB. `make signoff` and `make signoff-compact` are meant to run one after the other, because the `rtl` check of sign-off failed twice on a shared machine (runs r17 and r19) and passed each time when run alone, and in both sign-offs of run r23, which had the machine to itself.

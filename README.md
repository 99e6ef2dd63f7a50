# rpn_head

`rpn_head` is the region-proposal head of a camera-gimbal tracking chip. It takes int8 features from the NPU on a 128-bit AXI4-Stream, correlates each 21 x 21 search region with the stored 5 x 5 template of one of eight targets in a 16-lane depthwise correlation array, requantizes the 17 x 17 x 64 plane, runs 16 pointwise MACs for 10 classification and 20 box channels a position, decodes 1,445 anchors with the scale, aspect and cosine-window penalties, and sends the eight best proposals a frame on a 64-bit AXI4-Stream. Configuration and weights come over APB on their own clock. The block is one flat level in ASAP7 at 1.06 GHz with 19 SRAM macros, and this repository holds it from RTL to GDS and the hand-off views.

![Routed layout of release 1.0: the macro rows on the north and south edges, the logic in the band and the pin channels](runs/r15_routed.png)

## Release 1.0

Release 1.0 is the commit that carries this README. Its figures come from one clean `make signoff RECORD=1` (run r15) of commit 5047a9a, from a fresh clone with an empty build folder and every stage at 12 threads. The release commit differs from 5047a9a only in documents, run records, `runs/signoff.csv` (recorded by that run) and `signoff/pending`. The block is not signed off: the run gave SIGNOFF FAIL with clocks the only failing check, on 0.4 ps of clock slew at TT, and a second run of `signoff` on the same database, with that item in `signoff/pending`, gave SIGNOFF OPEN (28 checks pass). The project's own checks all pass.

The RTL is frozen at commit a1feab6 (Plan of rpn_head, Size and freeze). The planned size is 59,676 standard cells at P = 16, the synthesis of the frozen RTL as sign-off counts it, against the requirements' estimate of about 48,000 cells; P = 12 was built and measured and gave no smaller design (run r12).

## Targets and results

Every figure is from run r15: sign-off for the checks that `signoff` makes, and the project's own scripts for the rest. SRAM clock figures rest on the fakeram models, which carry no internal clock latency, and are estimates; so are the macro power and the drop that rests on it.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 1.06 GHz (0.943 ns) at SS | setup +22.4 ps at SS, +142.1 ps at TT, +209.3 ps at FF; shift +1,252 ps | r15, sign-off |
| hold at SS and FF | no miss | +9.4 ps at SS, +6.7 ps at TT, +2.9 ps at FF, both modes | r15, sign-off |
| clock insertion, flops and SRAM pins | 350 ps | 327.5 ps at SS, 247.4 ps at FF (search SRAMs 318.8 ps, an estimate) | r15, clock report |
| skew across all core sinks | 80 ps | 71.6 ps at SS and at FF (sign-off: 68.8 ps) | r15, clock report |
| clock slew at the sinks | 60 ps (sign-off) | 60.4 ps at TT on 10 ingress flops, missed; within 60 at SS and FF | r15, sign-off |
| hold buffers | under 10% of cell area | 2.70% (2,343 cells, 239.1 um2, 15 of them at the scan inputs), at SS and FF | r15, clock report |
| SLVT | at most 35% of cells | 17.09% | r15, clock report |
| outline | 3:2 at 53% starting utilization, die at most 63,600 um2 | die 306.29 x 205.74 um (63,016 um2), core 301.97 x 201.42 um, 52.97% at the floorplan, 55.0% routed | r15 |
| cells | about 48,000 (ceiling 96,000) | 59,676 after synthesis (planned size), 63,125 placed | r15, sign-off |
| throughput | 28,900 + 554,880 / P cycles a map | 63,580 at P = 16 | r15, bench |
| port budgets | 380 ps in, 470 ps out, APB 4.5 ns | held by the SDC, port skew 23.2 ps | r15, sign-off |
| static IR drop | 2.5% per rail | 1.60% (11.2 mV) on VSS, 1.43% on VDD, at 130.4 mW, bumps as 16 um pads at 50 um | r15, sign-off |
| DRC, LVS, routing | no class beyond a stock block's | 0 markers judged (108,073 in rules that stock blocks break), LVS clean, 0 router markers | r15, sign-off |
| function | bench, coverage, mutants | 12 runs pass on RTL and both netlists; 100% of lines, 99.5% of branches; mutants 96.7% (95% in control) | r15, sign-off |
| scan | 8 chains within one flop | 8 x 1,111 flops, shift simulation passes on the routed netlist | r15, scan simulation |
| reset | no control output unknown after reset | passes on the RTL, the synthesized and the routed netlist | r15, four-state simulation |

## Closed and open

Closed since the first full pass (details in `runs/` and Design review): the search region now uses all eight banks (LR-2); P was measured at 12 and kept at 16 (r12); six serious faults from the review of the changes before freeze were settled in the specification or fixed (one RTL change, weight lane 3), each with a directed test (FR-1 to FR-6); three of five mutant survivors got tests that kill them; the rtl check, once listed as a fault of the command, now proves every register, because synthesis maps the register arrays as sign-off reads them (r13); two clean builds repeat exactly at 12 threads (r13); the frozen RTL's first build missed setup by 23.2 ps and failed the clock slew limits, which the setup ECO and the clock tree's gate rules fixed (r14).

Open, with figure and reason:

- Clock slew at TT: 60.4 ps against 60 on the clock pins of 10 ingress flops, in both modes (SS and FF pass). The leaf's placement estimate stayed under the 45 ps bound at which the tree stage gives a leaf the strong buffer. The next run lowers that bound; this one was not rebuilt, for lack of time. It stands in `signoff/pending`.
- Two mutants survive and are listed (Design review, LR-11): the pointwise clock-gate enable stuck at 1, which changes only power and which the bench may not observe, and an inversion of the decoder's `record_last` feedback that cannot change an output.
- The cell count is 24% over the requirements' estimate of 48,000 (the planned size is the frozen synthesis).
- Every SRAM clock, hold and power figure rests on the fakeram models and is an estimate; the bump map is an assumption that the integration notes state.

`signoff` (the installed sign-off command) is a tool that this project needs: only its SIGNOFF PASS counts as signed off. Where the command cannot serve the design, a row in `signoff/pending` starts with `tool:` and names the check that stands in. There is no such row.

## Hand-off views

`make views` builds the views from the final database into the build folder (`build/rpn_head` by default). None of them is kept in the repository.

| view | file |
|---|---|
| GDS, macros merged | `build/rpn_head/final/rpn_head.gds` |
| LEF abstract | `build/rpn_head/views/rpn_head.lef` |
| Liberty at SS and FF, one corner a session | `build/rpn_head/views/rpn_head_SS.lib`, `rpn_head_FF.lib` |
| routed netlist with scan and hold cells | `build/rpn_head/views/rpn_head.v` |
| SPEF for SS and FF (the kit has one set of extraction rules) | `build/rpn_head/views/rpn_head_SS.spef`, `rpn_head_FF.spef` |
| SDC for `func` and `shift` | `build/rpn_head/views/rpn_head_func.sdc`, `rpn_head_shift.sdc` |
| clock report, SS and FF on the final SPEF | `build/rpn_head/checks/clock/clock_report.txt`, committed from run r15 as `runs/r15_clock_report.txt` |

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
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the plan, the interface, the design review and the integration notes |
| `runs/` | the runs table and the record of each run that decided something |

## Building

The project needs the `signoff` command, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. It needs no Python package beyond the standard library (`$PYTHON_EXE` for KLayout's module).

| command | what it does |
|---|---|
| `make ci` | the test command: the model check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and its failing input, `signoff run --early` on the placed database, and the check that the sign-off power sources match the grid, with its failing input |
| `make place` | synthesis, floorplan, grid, scan swap, global placement, stitching, placement with repair |
| `make gds` | the tree, global and detailed routing, fill, the ECO stage, the final database and the GDS |
| `make views` | the hand-off views above |
| `make checks` | the clock report, the scan shift simulation and the four-state reset simulation |
| `make bump-sources` | writes the `[power]` sources of `signoff/rpn_head.toml` from the grid (bump pads over the M9 straps); `make check-bump-sources` fails when they differ |
| `make signoff` | all of the above, the whole `signoff run` and the floorplan check |

Each stage reruns only when the content of its inputs changes, and every stage runs at `THREADS = 12`, at which two clean builds give identical databases (run r13). `BUILD_DIR` (default `build/rpn_head`) holds the checkpoints.

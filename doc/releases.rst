Release notes
=============

The head's RTL is frozen at commit a1feab6 (Plan of rpn_head, Size and freeze), and every release builds that RTL, from release 1.2 on with the ECO 1 patches and from release 2.2 on with the ECO 2 patches too. The planned size is 59,676 standard cells at P = 16, the synthesis of the frozen RTL as sign-off counts it, against the requirements' estimate of about 48,000 cells. P = 12 was built and measured and gave no smaller design (run r12). Releases 1.0 to 1.2 are the 3:2 block. Release 2.0 adds a compact square derivative of the release 1.2 head, and the 3:2 block stays as it was.

Release 1.0
-----------

Changes
~~~~~~~

Release 1.0 is the first release of the frozen RTL. Before it, the following were closed (details in the run records and Design review):

- The search region uses all eight banks, the bank taken from word address bits 2:0 (Design review, LR-2).
- P was measured at 12 and kept at 16 (run r12).
- Six serious faults from the review of the changes before freeze were settled in the specification or fixed, with one RTL change (weight lane 3), each with a directed test (Design review, FR-1 to FR-6).
- Three of five mutant survivors got tests that kill them (Design review, Cases from the mutant check).
- The ``rtl`` check, once listed as a fault of the command, proves every register, because synthesis maps the register arrays as sign-off reads them (run r13).
- Two clean builds repeat exactly at 12 threads (run r13).
- The frozen RTL's first build missed setup by 23.2 ps and failed the clock slew limits. The setup ECO and the clock tree's gate rules fixed both (run r14).

Sign-off
~~~~~~~~

Release 1.0 is commit 6fd3b59, with figures from run r15, a clean ``make signoff RECORD=1`` of commit 5047a9a. Sign-off gave ``SIGNOFF FAIL`` on one item, 60.4 ps of clock slew at TT on ten ingress flops against a limit of 60 ps. With that item in ``signoff/pending``, a second run on the same database gave ``SIGNOFF OPEN rpn_head (not signed off): 28 passed; open: clocks``. The project's own checks passed. Release 1.0 was not signed off.

Left open
~~~~~~~~~

- The clock slew miss at TT. The tree builder had left the leaf buffers under the ingress clock gate up to 63 um from their registers.
- Two mutants survive (Design review, LR-11): the pointwise clock-gate enable stuck at 1, which changes only power and which the bench may not observe, and an inversion of the decoder's ``record_last`` feedback that cannot change an output.
- The cell count is 24% over the requirements' estimate of 48,000 cells, since the planned size is the frozen synthesis.
- Every SRAM clock, hold and power figure rests on the fakeram models and is an estimate. The bump map is an assumption that Integration of rpn_head (Power) states.

Release 1.1
-----------

Changes
~~~~~~~

The tree stage moves each leaf driver to the median of its registers, and a register far from its driver to the nearest leaf of the same tree (commit b5be719, Plan of rpn_head, Clock plan). No RTL, constraint or other flow file changed from release 1.0.

Sign-off
~~~~~~~~

Release 1.1 is commit 6170143, with figures from run r16, a clean ``make signoff RECORD=1`` of commit adf32f4 from a fresh clone with an empty build folder, every stage at 12 threads. It gave ``SIGNOFF PASS rpn_head: 28 passed`` with no row in ``signoff/pending``, and the project's own checks passed. A second ``signoff`` run on the r16 database against the recorded figures gave ``SIGNOFF PASS`` with 29 checks, the record check meeting 18 of 18 figures (commit 70bd62c). Clock slew at TT fell from 60.4 to 43.5 ps, setup at SS read +23.2 ps and hold at FF +3.8 ps. The routed layout is ``runs/r16_routed.png``, drawn before the picture left filler cells out, so the core reads as full. The sha256 of this release's final DEF is kept in ``runs/r16_final_def.sha256``, and later releases rebuild it byte for byte.

Left open
~~~~~~~~~

The two mutant survivors, the cell count over the estimate, and the estimates that rest on the fakeram models and the bump map, as in release 1.0.

Release 1.2
-----------

Changes
~~~~~~~

Release 1.2 adds one read-only bit, ``CORE`` bit 2, which reads 1 while a pointwise phase or the bias load reads the weight memory. Software can then update the weights without holding the APB bus for up to 33 us (Interface of rpn_head, Registers, Weight update). The change was made as ECO 1 on the routed release 1.1 database. Six gates were placed in free sites, no start cell moved, and only the 22 touched nets were routed again, with every other wire as release 1.1 left it (Plan of rpn_head, ECO 1, and runs r17 and r18). The RTL, bench, constraints and base flow are those of release 1.1, and the ECO's RTL and bench changes are the patches in ``eco/``. ``make signoff`` rebuilds the release 1.1 database exactly before it makes the ECO.

The wiring near the change is routed as ordinary routed nets, which the router checks and cannot rip up, and all other wiring is held as fixed shapes. A rule check of the project's own judges the touched nets against all wiring in a session of its own (run r18). The corner-spacing markers that run r17's sign-off found against held wiring are gone. ``scripts/eco_compare.py`` had missed changed patches, since the path walk of a wire leaves them out. It now compares the DEF statements too, and it was seen to fail on r18's first route database (82 nets outside the touched set).

Sign-off
~~~~~~~~

Run r17 (commit b2bfdee) signed off the rebuilt release 1.1 but not ECO 1, and release 1.1 stayed the hand-off (commit cb29497). Both sign-offs of release 1.2 come from run r18, in a fresh clone with an empty build folder. ``make gds views`` of commit d0c1b00 built the release 1.1 database from nothing (its final DEF equals r16's byte for byte), and ``make signoff RECORD=1`` of commit 9e0de5d signed it off and made the ECO. That first ECO sign-off failed one goal only, 102 nets rerouted against 22, because the router had rewritten the wiring of near nets that it read. After commit 0062a8c gave those nets their own wiring back, the ECO stages were run again from the route, then the ECO sign-off and the ECO checks with the recipe's command lines. The base reads no changed file and was not run again. The records are commit 340a4d3.

- ``signoff/rpn_head.toml``, the release 1.1 database: ``SIGNOFF PASS rpn_head: 28 passed``, every recorded figure exactly r16's (``runs/signoff.csv`` unchanged by the recording run). The project's checks pass: clock report 18 of 18 targets, scan shift on all 8 chains, four-state reset on RTL, synthesized and routed netlists, and the floorplan check.
- ``signoff/rpn_head_eco1.toml``, the ECO 1 database: ``SIGNOFF PASS rpn_head_eco1: 30 passed``. The frozen check holds ports, pins, pin order, outline, clock tree, placement and the layers V6 to M9 to the start (12 of 12). The change figures are 6 cells added, 0 removed, 0 moved, 0 resized and 22 nets rerouted, each within its goal. The ``rtl`` check (8,918 registers), equivalence with the resynthesized patched RTL, gate simulation (24 runs), bench, coverage, mutants and both planted faults of the ECO pass.
- The project's checks on the ECO database pass: clock report 18 of 18 targets, every figure equal to release 1.1's (``runs/r18_eco1_clock_report.txt``), scan shift on all 8 chains, four-state reset on the patched RTL, its synthesis and the ECO netlist, and the floorplan check on the ECO checkpoint.

================================ ======================== ========================
figure (sign-off)                release 1.1 (run r16)    release 1.2 (run r18)
================================ ======================== ========================
setup at SS                      +23.2 ps                 +22.7 ps
hold at FF, both modes           +3.8 ps                  +2.8 ps
clock latency, skew, slew at TT  284.9, 69.3, 43.5 ps     284.9, 69.3, 43.5 ps
power, drop on VSS               130.3 mW, 1.61%          130.2 mW, 1.61%
DRC markers judged, routing      0, 0                     0, 0
================================ ======================== ========================

A picture of the ECO 1 database without filler cells, drawn from run r17, is ``runs/r17_eco1_routed.png``. Run r18 placed the same six cells in the same sites and gives the same picture. The ``rtl`` check, which failed in r17 with the machine shared, passed alone and in this release run, so its ``tool:`` row was taken out of ``signoff/pending``. **The hand-off of the 3:2 block is the release 1.2 database**, the ECO 1 database, with its views from ``make eco1-views``. Release 1.1 remains buildable and signed off as the base of the ECO.

Left open
~~~~~~~~~

- ECO 1's route stage leaves 10 router markers, all between release clock wiring and the rails or clock-gate pins, where the router applies the clock nets' spacing rule to wiring that it reads back. None names a touched net, and sign-off's routing check finds 0 violations (run r18). They cannot be repaired, since those nets have no guides, so the router is stopped after ten passes. The project's check of the touched nets (``flow/eco1_check.py``) counts such markers on untouched nets and does not judge them.
- The ECO bench's blind spots around the edges of a pointwise phase, which Release 2.0 below lists in full.
- The ``rtl`` check's dependence on machine load, first seen in run r17 (Release 2.0 below).
- The two mutant survivors, the cell count over the estimate, and the estimates, as in release 1.0.

Release 2.0
-----------

Changes
~~~~~~~

Release 2.0 adds the compact derivative, which is the release 1.2 head (the frozen RTL with the ECO 1 patches, the same bench) built from synthesis in a square die of 236.14 x 236.25 um (55,789 um2) at 60% starting utilization. It serves a slot of about 12% less area than the 3:2 block's 63,016 um2 (Plan of rpn_head, Compact derivative). Function, clocks, modes, ports, port budgets, pin sides and every target are those of the 3:2 block, and only the outline and the macro arrangement differ. ``make signoff-compact`` builds it in ``build/rpn_head_compact`` and signs it off with ``signoff/rpn_head_compact.toml``, which includes the locked ``signoff/rpn_head_compact.limits.toml`` (the 3:2 limits with the die at most 56,200 um2). Each outline's floorplan, macro slots and tree switches stand in ``flow/outline/`` (``rpn_head.json`` and ``rpn_head_compact.json``).

.. image:: ../runs/r24_compact_routed.png
   :alt: Routed layout of the compact derivative, run r24, filler cells left out

The routed compact derivative of run r24, filler cells left out. The search pairs stand at the west end of both rows, the clock space in the north row, the template and plane pairs to the east, the pin space in the south row, and the weight pair over plane pair 3, 4. The logic is in the band, the spaces and the pin channels.

Three faults showed on the way and were fixed at their cause:

- The clock net repair left a wire buffer between the ``clk`` pin and the root, and the tree stage now takes it out (run r20).
- The tree builder hung registers on inner tree nets, which the leaf balance then padded. They now move to leaves where the outline asks (run r20).
- The weight pair stood so close to the plane pair that the wire onto its lowest pin broke M4 spacing. It now stands a halo above the plane pair (run r21).

``make checks-eco1`` now runs the check rules alone, and each build folder's targets come from one set of rules, so make prints no "overriding recipe" warning.

Sign-off
~~~~~~~~

Release 2.0 is commit e5c508a. The commits after eaa5bff change only records and documents, so e5c508a builds what eaa5bff builds. Run r22, a clean ``make signoff-compact RECORD=1`` of commit eaa5bff, first signed off the compact derivative (commit 033019c). The release verdicts come from two clean makes of commit e5c508a, each in a fresh clone with an empty build folder at 12 threads:

- Run r23, ``make signoff RECORD=1`` with no other run on the machine, rebuilt release 1.1 byte for byte (its final DEF matches ``runs/r16_final_def.sha256``) and gave ``SIGNOFF PASS rpn_head: 28 passed``. It then built the ECO 1 database byte-identical to run r18's and gave ``SIGNOFF PASS rpn_head_eco1: 30 passed``, in 150 minutes without a break. The recording left ``runs/signoff.csv`` unchanged, and the project's checks pass on both databases, with clock reports equal line for line to r16's and r18's. The 3:2 figures are therefore r18's, which r23 repeats. Every written view (DEF, netlist, ECO database) equalled the earlier runs', while the database files from global route on differed from r19's in under 750 bytes that no written view carries.
- Run r24, ``make signoff-compact RECORD=1`` after r23, with no other flow run beside it, gave ``SIGNOFF PASS rpn_head_compact: 29 passed`` (frozen, antenna, rebuilt, levels and record not applicable). The project's checks in the same make pass: clock report 18 of 18 targets, scan shift on all 8 chains, four-state reset on the patched RTL, its synthesis and the routed netlist, and the floorplan check.

Run r22, which read the same files, had passed as well. Its figures differ from r24's by at most 1.2 ps of slack, 1.5 ps of insertion and 2.0 ps of port skew, because the compact tree stage does not repeat exactly. Run r19, the same make of commit 8d8a2c4 with the compact builds beside it, had failed the base sign-off's ``rtl`` check and passed it alone (run r19). The compact derivative's database and views (``make compact-views``) are the hand-off for the square slot, and release 1.2 stays the hand-off of the 3:2 block.

Left open
~~~~~~~~~

- Sign-off's ``rtl`` check needs the machine to itself. It failed on a shared machine in runs r17 and r19 (25 registers behind five that it could not pair) and passed alone each time, and in run r23. ``make signoff`` and ``make signoff-compact`` are run one after the other. Why load changes its outcome was not found, and the check is sign-off's own and is not changed here.
- The compact tree stage does not repeat exactly at 12 threads. Three runs of it on the same placement (runs r22 and r24, and one more run of the stage alone from r24's placement) gave three trees that differ in the mirror orientation of one or two cells, which the mirroring optimization at the end of the stage sets, and every later stage then differs. Runs r22 and r24 both pass sign-off, with figures within 1.2 ps of slack, 1.5 ps of insertion and 2.0 ps of port skew. The 3:2 tree repeated exactly (runs r19 and r23), and release 1.1 rebuilds byte for byte. Why the mirroring step varies was not found, so a compact database is judged by its own sign-off, not by a checksum.
- The ECO bench checks every ``CORE`` read whose window lies clearly inside a pointwise phase or clearly outside every memory reader, and 14 reads at the edges are not judged. A busy bit taken from ``pw_reading || bias_loading``, which reads 0 in the first cycle of a phase, passes every run, and the one cycle after a pointwise start is decided cannot be aimed at from the ports. A bias load is seen by one read only (the read behind a withdrawn weight write), and at the specification's clocks no lane 3 write can meet one, so the 11-cycle term of the bound was not exercised.
- The record of run r22 gave TT and FF setup from the worst input-to-register path (+139.9 and +202.7 ps). The worst over all paths, which sign-off records, was +136.1 and +192.6 ps. The targets table gives sign-off's figures (run r24).
- The compact drop (1.61% on VSS in r22, 1.62% in r24) came out below the plan's estimate of 1.9 to 2.0%. The estimate scaled the worst point by the current a pad carries, but on both outlines the worst point is local (a search bank's pins at the west die edge, or a trunk clock buffer in the band). It is set by the current near it and the distance to the nearest pads, which the 50 um pitch keeps. The pad current shows in the median drop of the logic, up 45% (sign-off point voltages of runs r19 and r22, and Plan of rpn_head, Compact derivative). The estimate method was wrong, not the grid.
- ECO 1's 10 router markers on release clock wiring, as in release 1.2.
- The two mutant survivors, the cell count over the estimate, and the estimates, as in release 1.0.

Release 2.1
-----------

Changes
~~~~~~~

- The place and tree stages repeat exactly on both outlines. ``optimize_mirroring`` takes its candidates from the nets sorted by wire length, and nets of equal length keep the order of a hash map keyed on their memory addresses. Within a stage those addresses vary with the thread schedule of the steps before, so the compact tree stage gave three different trees from one placement. The command now runs on a fresh load of the database in a process of its own, where the addresses follow the load order, and the orientations are copied back (run r25). The 3:2 placement and tree are byte-identical to run r23's with this change.
- With ``CTS_DIGEST_DIR`` set, the tree stage writes a digest of the design after each of its steps.
- ``make check-compact-def`` compares a compact build's final DEF with the sha256 of run r28's, recorded in ``runs/r28_compact_final_def.sha256``.
- The ECO bench aims ``CORE`` reads at the start of a pointwise phase. Five short frames, each after a core reset, release the stream at a clk cycle chosen so that an ``apb_pclk`` edge falls early, midway or late in the cycle whose state the read returns. That cycle is taken as the third clk cycle after the one that holds the read's setup edge, and the phase's first cycle from the first plane-bank read in the memory model's trace. Reads of the first cycle must show bit 2 = 1 and the read of the cycle of the decision must show 0. A bit taken from ``pw_reading || bias_loading`` fails every first-cycle read, and it is planted as the fault ``bit2_first_cycle`` in the ECO and compact configurations.
- The floorplan check and the clock summary take the outline targets from ``flow/outline_targets.py``, keyed by the name of the settings file: 3:2 at 53% starting utilization for ``rpn_head`` and square at 60% for ``rpn_head_compact``. They hold both the settings in ``flow/outline/`` and the built core to them. CI builds a floorplan from 3:2 settings at 55% and sees the check fail on the settings and on the core (``make check-floorplan-utilization-fail``). The clock summary, given compact settings at 55% or a database at 55%, reports the target missed (run r25's checks). The clock report has 19 targets now.
- The README is cut to the design, the verdicts, the targets and the build, and the history of releases 1.0 to 2.0 moves to these notes.

Sign-off
~~~~~~~~

Release 2.1 is commit c4dc702. Each of its release runs started from an empty build folder in a fresh clone, one after the other with nothing else on the machine:

- Run r26, ``make compact-gds``: a clean compact build, 40.8 minutes. Continuous integration of the same commit ran beside its first 15 minutes, through its global route.
- Run r27, ``make signoff RECORD=1``: release 1.1's final DEF equals run r16's, ``SIGNOFF PASS rpn_head: 28 passed`` and ``SIGNOFF PASS rpn_head_eco1: 30 passed``, and the ECO database is byte-identical to runs r18 and r23. The ECO sign-off's bench fails on all three planted faults of ``CORE`` bit 2, ``bit2_first_cycle`` among them. The project's checks pass on both databases, and the clock reports equal r16's and r18's line for line except for the new target. The ECO power row moved from 130.221 to 130.344 mW, since the bench's workload now ends with five short frames.
- Run r28, ``make signoff-compact RECORD=1``: ``SIGNOFF PASS rpn_head_compact: 29 passed``, with the three faults caught, and a final DEF byte-identical to r26's. The machine was replaced while the project's checks that follow sign-off were running, and their outcome and the clock report were lost.
- Run r29, the same make again on the replaced machine, 135.1 minutes: ``SIGNOFF PASS rpn_head_compact: 28 passed``, with ``lock`` not applicable because no lock of the limits stood beside the clone; run alone on the same build with the lock in place, ``lock`` passed. The three faults are caught, the project's checks pass (clock report 19 of 19 targets, scan shift, four-state reset, floorplan), every sign-off figure read from r28 has the same value, and the final DEF is byte-identical to r26's and r28's.

The sha256 of that DEF is in ``runs/r28_compact_final_def.sha256``. ``make check-compact-def`` prints ``OK`` on r29's build and ``FAILED`` when given release 1.1's sha256 in its place. The compact figures changed from release 2.0 (run r24) because the tree's mirroring now follows the load order: setup +13.1 ps at SS (r24: +14.3), hold +3.3 ps at FF (+3.1), insertion at most 299.4 ps at SS and 222.1 ps at FF (299.0 and 220.6), skew 57.0 and 53.6 ps, drop 1.64% on VSS (1.62%).

Left open
~~~~~~~~~

- The ``rtl`` check's dependence on machine load, as in release 2.0.
- The ECO bench aims at the first cycle of a phase at P = 16, at the specified clock periods and with one seed only. It still does not judge the 14 edge reads of release 2.0, and the 11-cycle term of the bias-load bound is still not exercised.
- The compact checkpoints from global routing on differ by 428 to 436 bytes between runs r26 and r28, while the DEFs written from them are byte-identical. What differs inside them was not read, so a build is compared by its DEF, not its checkpoints.
- ECO 1's 10 router markers on release clock wiring, as in release 1.2.
- The two mutant survivors, the cell count over the estimate, and the estimates, as in release 1.0.

Release 2.2
-----------

Changes
~~~~~~~

Release 2.2 mends a fault that every earlier release has. The synchronizer that carries the core's in-reset flag to ``apb_pclk`` was cleared by the APB reset, and its cleared value reads as a running core. For two ``apb_pclk`` edges after every APB reset, ``STATUS`` read 0 and a core access was started whatever the core did. At power-up, where both resets are applied together and the core reset can outlast the APB reset, the first ``STATUS`` read returned 0 and software that acted on it lost its first configuration write (``apb_pslverr`` = 1, nothing written). With both resets at their minimum lengths, a write could complete with ``apb_pslverr`` = 1 and still take effect. **Releases 1.0 to 2.1 have this fault and are not to be handed off.** Release 1.1, release 1.2 and the compact database of release 2.1 stay buildable and signed off as the bases of the ECOs, and ``make signoff`` still rebuilds release 1.1 byte for byte.

- ECO 2 takes the synchronizer out of the APB reset, as the core's request synchronizer already was (Plan of rpn_head, ECO 2). The RTL and bench changes are ``eco/eco2_rtl.patch`` and ``eco/eco2_tb.patch``, applied after the ECO 1 patches.
- The change is made by metal alone on both hand-offs, the ECO 1 database of the 3:2 block and the compact database: the reset input of each stage's NOR2 moves onto its data net. No cell is added, removed, moved or resized, and 3 nets are routed again on M2 to M6.
- The ``apb_reset`` run of the bench ends with the reset status checks: 24 power-up trials with the core reset 64 to 364 ``clk`` cycles long, 64 trials of both resets at their minimum lengths (``rst_n`` 0 or 1 ``clk`` cycles after ``apb_presetn``, the write 0.02 to 10 ns after the core leaves reset, six trials for each lag in the window of 0.3 to 0.6 ns), six APB resets inside a 400-cycle core reset, and four APB resets alone. It fails on the release 2.1 RTL and on a synchronizer reset to 1.
- The ECO rules are one set (``flow/eco.mk``), which ECO 1 runs with its own variables and ECO 2 in a make of its own for each hand-off (``flow/eco2.mk``). ECO 1's patches are renamed ``eco/eco1_rtl.patch`` and ``eco/eco1_tb.patch``, and its route and check scripts serve both ECOs (``flow/eco_route.py``, ``flow/eco_check.py``). Under these rules the ECO 1 database is byte-identical to the one that the release 2.1 rules build.
- Each ECO database is held to the sha256 of its final DEF (``make check-eco1-def``, ``check-eco2-def``, ``check-compact-eco2-def``).
- ``make signoff`` adds the ECO 2 sign-off, and ``make signoff-compact`` signs off the compact database and then its ECO 2. CI runs the function checks on the copy with both ECOs' patches.
- The interface and the plan state what the APB reset clears and that ``STATUS`` shows the core's state from the first access after it (Interface of rpn_head, Registers; Plan of rpn_head, Minimum lengths), together with the rules that a reader had to guess at before (the output buffer's capacity, unused register bits, weight writes that never wait, the clock range, the drop count's timing, the tables' quotients and the commit's staged set).

.. image:: ../runs/r32_compact_eco2_routed.png
   :alt: Cells of the compact ECO 2 database, run r32, filler cells left out

The compact hand-off of run r32, filler cells left out. ECO 2 moves no cell, so the 3:2 hand-off gives the picture of release 1.2 (``runs/r17_eco1_routed.png``).

Sign-off
~~~~~~~~

Run r30 rebuilt the bases at commit 74d891d from an empty build folder on a replaced machine: release 1.1's final DEF equals run r16's, and the compact final DEF equals runs r26, r28 and r29's. The ECO 1 database was built first under the rules of release 2.1 and then again under those of release 2.2, with byte-identical results. Runs r31 and r32 made ECO 2 on the two databases and signed each off at commit 3e03c15, one after the other with nothing else on the machine (Record of run r31):

- ``signoff/rpn_head_eco2.toml``: ``SIGNOFF PASS rpn_head_eco2: 30 passed`` (run r31).
- ``signoff/rpn_head_compact_eco2.toml``: ``SIGNOFF PASS rpn_head_compact_eco2: 30 passed`` (run r32).

In both, the frozen check holds ports, pins, pin order, outline, clock tree, placement, base layers and the layers V6 to M9 to the start (13 of 13), the change figures are 0 cells added, removed, resized and moved and 3 nets rerouted, and the bench fails on all five planted faults (the synchronizer back on the APB reset, one reset to 1, and the three of ``CORE`` bit 2). The ``rtl`` check proves 8,918 registers and equivalence holds against the resynthesized RTL with both ECOs. The project's checks pass on both databases: clock report 19 of 19 targets, scan shift on 8 chains of 1,111 flops, four-state reset on the RTL with both ECOs, its synthesis and the ECO 2 netlist, and the floorplan check. Every timing, clock, power and drop figure lies within 0.1 ps or 0.1% of its base's, because the changed nets belong to the APB domain at 10 ns (worst setup at SS +13.1 ps on the compact database, 13.138 against 13.104 ps in run r29).

The ECO 1 database of run r30, the start of the 3:2 ECO, was then signed off alone at commit fbd5e65: ``SIGNOFF PASS rpn_head_eco1: 31 passed``, the record check meeting all 18 figures of run r27. The release 1.1 and compact configurations were not signed off again, and their final DEFs are byte-identical to those of runs r27 and r29.

Left open
~~~~~~~~~

- The reset status checks cover ``rst_n`` falling 0 or 1 ``clk`` cycles after ``apb_presetn``, not before it. Only the four trials of an APB reset alone catch a synchronizer reset to 1. The minimum-length trials judge the write, not ``STATUS``. About a quarter of the ``STATUS`` reads fall where the specification allows either value and are not judged. On the release 2.1 RTL the bench stops at its error limit within the power-up trials, so its log shows only those failures (the other parts failed when the limit was raised in a scratch build).
- The ``rtl`` check's dependence on machine load, as in release 2.0, and the ECO bench's blind spots around the edges of a pointwise phase, as in release 2.1.
- ECO 1's 10 router markers on release clock wiring, as in release 1.2. ECO 2's route check counts 4 markers on untouched nets near its nets on each outline, none naming a touched net, and sign-off finds 0 routing violations.
- The two mutant survivors, the cell count over the estimate, and the estimates, as in release 1.0.

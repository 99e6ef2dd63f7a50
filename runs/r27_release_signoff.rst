r27: make signoff of the release 2.1 commit
============================================

``make signoff RECORD=1 THREADS=12`` of commit c4dc702 (release 2.1), in a fresh clone with an empty build folder. It started after run r26 (a compact build) had ended and ran without a break in 115.7 minutes: release 1.1 from synthesis to GDS and views, its sign-off and the project's checks, then the ECO 1 stages, the ECO sign-off and the project's checks on the ECO database. For the first two minutes of the base sign-off a scratch gate simulation of the patched bench (three jobs) ran beside it, which was stopped then. The ``rtl`` checks ran 19 and 20 minutes into each sign-off, with nothing else on the machine. No make printed an "overriding recipe" warning.

Verdicts::

    build/rpn_head/final/rpn_head.def: OK
    SIGNOFF PASS rpn_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rpn_head_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The ECO sign-off's fault check caught all three planted faults of ``CORE`` bit 2 with the bench::

    bit2_first_cycle     BENCH FAIL ... pointwise start read 0: CORE read sampled in clk cycle 1084102,
                         the first cycle of the pointwise phase, shows bit 2 = 0 (setup edge at 0.76 of its clk cycle)
    bit2_pointwise_only  BENCH FAIL ... CORE read behind a withdrawn weight write gave 00004200 pslverr 0,
                         bit 2 should show its bias load
    bit2_release_rtl     BENCH FAIL ... the poll saw the pointwise phase in only 0 reads

Repeatability. The base checkpoints ``7_place.odb`` and ``8_cts.odb`` and the base final DEF are byte-identical to run r23's, so the mirroring fix of commit c4dc702 left the 3:2 build as it was. The ECO database (``11_fill.odb``, ``12_eco.odb``) and its final DEF and netlist are byte-identical to runs r23 and r18.

Recording changed one row of ``runs/signoff.csv``: ``rpn_head_eco1`` power from 130.221 to 130.344 mW. The patched bench's workload run now ends with five short frames aimed at pointwise starts, and sign-off takes the activity for power from that run. The drop moved with it, to 1.61% (11.3 mV) on VSS and 1.03% (7.2 mV) on VDD. Every other figure equals r18's (setup +22.7 ps at SS, hold +2.8 ps at FF) and r16's for the base.

The project's checks in the same make pass on both databases:

- clock report, 19 of 19 targets. The tables equal ``runs/r16_clock_report.txt`` and ``runs/r18_eco1_clock_report.txt`` line for line, except for the new target ``outline settings at the target`` and the count of targets;
- scan shift on all 8 chains of 1,111 flops;
- four-state reset on the RTL, its synthesis and the routed netlist, and on the patched RTL, its synthesis and the ECO netlist;
- floorplan check on each final checkpoint, now against the outline targets;
- the ECO route's rule check (22 touched nets, 0 markers naming one, 27 on untouched nets not judged) and the ECO compare.

Stage times at 12 threads: placement 241 + 51 s, tree 256 s, global route 229 s, detailed route 1,323 s, base sign-off 21 minutes, ECO patch and route 83 + 519 s, ECO sign-off 22 minutes.

r23: one clean make signoff of the release 2.0 commit
=====================================================

``make signoff RECORD=1 THREADS=12`` of commit e5c508a (release 2.0), in a fresh clone with an empty build folder, with no other run on the machine. It ran without a break in 149.7 minutes: release 1.1 from synthesis to GDS and views, its sign-off and the project's checks, then the ECO 1 stages, the ECO sign-off and the project's checks on the ECO database. No make printed an "overriding recipe" warning.

Verdicts::

    build/rpn_head/final/rpn_head.def: OK
    SIGNOFF PASS rpn_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rpn_head_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The first line is ``make check-release-def``: release 1.1's final DEF matches the sha256 of run r16's in ``runs/r16_final_def.sha256``. The ``rtl`` check passed in both sign-offs (6 of 6 items), on a machine that ran nothing else; in runs r17 and r19 it had failed only with other runs beside it. Both recording runs left every row of ``runs/signoff.csv`` unchanged: the figures are r16's for ``rpn_head`` (setup +23.2 ps at SS, hold +3.8 ps at FF, 130.3 mW) and r18's for ``rpn_head_eco1`` (setup +22.7 ps, hold +2.8 ps, 130.22 mW).

The project's checks in the same make pass on both databases:

- clock report, 18 of 18 targets; its tables are equal line for line to ``runs/r16_clock_report.txt`` and ``runs/r18_eco1_clock_report.txt`` (insertion 328.3 ps at SS and 247.9 ps at FF, skew 72.3 and 72.1 ps, hold cells 2.75% of cell area, SLVT 17.08% of cells, 52.97% at the floorplan);
- scan shift on all 8 chains of 1,111 flops;
- four-state reset on the RTL, its synthesis and the routed netlist (base), and on the patched RTL, its synthesis and the ECO netlist;
- floorplan check on each final checkpoint;
- the ECO route's own rule check (22 touched nets, 0 markers naming one, 27 on untouched nets not judged) and the ECO compare, as in r18.

Repeatability. The ECO database (``11_fill.odb``, ``12_eco.odb``) and its final DEF are byte-identical to run r18's. The base checkpoints up to the tree (``8_cts.odb``) and the final DEF and netlist are byte-identical to run r19's. The base database files from global route on differ from r19's in 694 to 750 bytes, at two places in each file, with the same inputs to the global-route stage; the DEF, the netlist, every net's route guides, pin order and routing rule read from the two global-route checkpoints are equal. Which stored data differs was not found. So "identical databases at a fixed thread count" (run r13) holds for every written design view, not for every byte of the database files.

Stage times at 12 threads: synthesis 49 s, placement 327 + 61 s, tree 312 s, global route 297 s, detailed route 1,666 s, base sign-off about 27 minutes, ECO patch and route 106 + 697 s, ECO sign-off about 31 minutes.

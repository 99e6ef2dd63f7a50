r28: make signoff-compact of the release 2.1 commit, and its record cut short
=============================================================================

``make signoff-compact RECORD=1 THREADS=12`` of commit c4dc702 (release 2.1), in a fresh clone with an empty build folder, started after run r27 had ended, with nothing else on the machine. It built the compact derivative from the patched sources to its views and ran its sign-off. The machine was then replaced while the project's checks that follow sign-off in the same make were running, and the run's log, build folder and clock report went with it. What stands here is what was read from them before that. The compact sign-off of release 2.1 was made again in full as run r29.

Read before the machine was replaced::

    sha256  455d9e47445f4b56644a2a9e9f1521d38255daac64e50227ddb8c4d03efe4fe3  build/rpn_head_compact/final/rpn_head.def
    SIGNOFF PASS rpn_head_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    clock report: all 19 targets met

The final DEF is byte-identical to run r26's, a clean ``make compact-gds`` of the same commit in another clone. The placement and tree checkpoints (``7_place.odb``, ``8_cts.odb``) and the synthesized netlist are byte-identical to r26's too. The checkpoints from global routing on differ from r26's by 428 to 436 bytes each, while the DEF written from them is the same, and the SPEF differs only in its ``*DATE`` line. That sha256 is recorded in ``runs/r28_compact_final_def.sha256``, which ``make check-compact-def`` compares a build against.

The sign-off's fault check caught all three planted faults of ``CORE`` bit 2 with the bench, ``bit2_first_cycle`` among them.

Sign-off figures read from the run: setup +13.1 ps at SS, +136.1 ps at TT, +192.6 ps at FF; hold +16.7 ps at SS, +9.3 ps at TT, +3.3 ps at FF; port skew at most 17.3 ps; clock slew 30.9 ps at TT; power 130.9 mW, drop 1.64% (11.5 mV, at a trunk clock buffer) on VSS and 1.25% (8.74 mV) on VDD; die 55,789 um2, cell area 8,936 um2, wire 5.0752e+05 um as printed; ``rtl`` 8,918 of 8,918 registers.

Not read, and lost with the machine: the clock report's tables, and the outcome of the scan shift, four-state reset and floorplan checks that follow sign-off in ``make signoff-compact``. This run's ``runs/signoff.csv`` rows were not kept either; the compact rows of ``runs/signoff.csv`` are run r29's.

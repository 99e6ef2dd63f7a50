r30 to r32: ECO 2 on both hand-offs
===================================

Runs r30 to r32 were made in one build folder, emptied first, on a machine that had been replaced since run r29, every stage at 12 threads.

r30: the bases
--------------

``make gds views eco1-views`` and ``make compact-views`` of commit 74d891d (the code of release 2.1) ran side by side, their detailed routes one after the other on the route lock::

    build/rpn_head/final/rpn_head.def: OK            (runs/r16_final_def.sha256)
    build/rpn_head_compact/final/rpn_head.def: OK    (runs/r28_compact_final_def.sha256)

The ECO 1 stages ran under the release 2.1 rules. When the ECO rules were made one set for both ECOs (commit 3838047), the ECO 1 patch and route stages ran again under the new rules in the same build: ``11_eco1_patch.odb``, ``11_fill.odb`` and ``12_eco.odb`` and the final DEF and netlist are byte-identical to the first build's. The ECO 1 DEF's sha256 is now kept in ``runs/r30_eco1_final_def.sha256``. It was not compared with run r27's, whose sha256 was not kept. ``make check-eco1-def`` printed ``OK``, and ``FAILED`` when it was given release 1.1's sha256.

Stage times: global placement 473 s, tree 311 s, global route 354 s, detailed route about 26 minutes for each outline, ECO 1 route 562 to 670 s.

The fault
---------

``u_core_reset_sync`` in ``rpn_apb_regs`` carried ``core_in_reset`` to ``apb_pclk`` and was reset by ``apb_rst_n``, so its stages read 0, a running core, for two ``apb_pclk`` edges after every APB reset. ``STATUS`` read 0 and a core access raised its request at once. When the flag then rose, the access failed with ``apb_pslverr`` and withdrew its request, but ``u_req_sync`` on the core side is in neither reset and could already have taken it. The sign-off crossing check does not judge reset-domain crossings, and the bench's case with both resets read ``ID`` before it polled ``STATUS``, by which time the two edges had passed.

The mend ties the synchronizer's ``rst_n`` to 1 (``eco/eco2_rtl.patch``). The bench's reset status checks (``eco/eco2_tb.patch``, at the end of the ``apb_reset`` run) on the release 2.1 RTL and on a synchronizer reset to 1, from sign-off's fault check::

    status_apb_reset     BENCH FAIL ... case 1 trial 2 (core reset 90 clk cycles): STATUS read 1 returned 00000000
                         with the core domain in reset for 6.7 apb_pclk cycles at its setup edge, bit 0 should be 1
    status_reset_to_one  BENCH FAIL ... APB reset alone, trial 0: STATUS read 1 returned 00000001 with the core
                         domain out of reset for 32.1 apb_pclk cycles at its setup edge, bit 0 should be 0

No other run of the bench fails on either fault. In a scratch build with the bench's error limit raised, the release 2.1 RTL failed 22 of 24 first reads of the power-up trials (19 writes lost), 38 of 64 minimum-length trials (for example ``STRIDE write of 65 ended with pslverr = 1 after 1 wait states, but took effect``) and all 6 trials of an APB reset inside a core reset. With the mend every check passes, and the 12 runs pass as before.

r31 and r32: the ECO and its sign-off
-------------------------------------

``flow/eco2_patch.tcl`` found the same structure in both databases::

    3:2      stage[0]: _100454_ (NOR2x1_ASAP7_75t_R) B from net6629, driven by place6630, to the data net _002189_ of A
             stage[1]: _107163_ (NOR2x1_ASAP7_75t_R) B from net6629, driven by place6630, to the data net _003755_ of A
    compact  stage[0]: _101127_ (NOR2x1_ASAP7_75t_R) B from net7301, driven by place7302, to the data net _002183_ of A
             stage[1]: _107649_ (NOR2x1_ASAP7_75t_R) B from net7301, driven by place7302, to the data net _003756_ of A

Each touched 3 nets, which use M2 to M5 (and M1 under their V1 landings) before and after the route. The route held every other net (506 nets near the touched nets' guides routed as they are on the 3:2 block, 2,051 on the compact one), the rule check found 0 markers naming a touched net and 4 on untouched wiring near them on each outline, and the comparison read 3 nets rerouted and no cell added, removed, moved or resized. The ECO timing step made no threshold swap. ECO 2 patch and route took 18 and 202 s on the 3:2 block.

The two sign-offs ran one after the other with nothing else on the machine, at commit 3e03c15, each followed by the project's checks (``make signoff-compact-eco2 RECORD=1`` and ``make signoff-eco2 RECORD=1``, with the already signed-off bases left out by ``-o``)::

    SIGNOFF PASS rpn_head_compact_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record   (r32, 27.4 min with the checks)
    SIGNOFF PASS rpn_head_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record   (r31, 30.1 min with the checks)

Sign-off figures (``report.json`` of each run, rounded). Every 3:2 figure equals run r27's on the ECO 1 database, and every compact figure run r29's on its base, except where a value is given in brackets:

================================ ================================== ==================================
figure                           3:2, run r31                       compact, run r32
================================ ================================== ==================================
setup at SS, TT, FF              +22.7, +145.2, +212.0 ps           +13.1, +136.1, +192.6 ps
hold at SS, TT, FF, both modes   +16.8, +11.6, +2.8 ps              +16.8 (r29: +16.7), +9.3, +3.3 ps
clock skew, slew at TT, port     69.3, 43.5, 21.4 ps                50.8, 30.9, 17.3 ps
skew
power, drop on VSS and VDD       130.3 mW, 1.61% and 1.03%          130.9 mW, 1.64% and 1.25%
DRC markers judged (in rules     0 (108,132)                        0 (98,449; r29: 98,447)
that stock blocks break)
wire                             505,606 um (r27: 505,611)          507,518 um (r29: 507,519)
cells after synthesis, placed    60,073 (59,961 with ECO 1 only),   60,073 (59,961 with ECO 1 only),
                                 63,153                             63,833
================================ ================================== ==================================

Recorded setup at SS on the compact database is 13.138 ps against 13.104 ps in run r29. The clock reports equal runs r27's and r29's except for the header and, on the 3:2 block, the latest ``apb_pclk`` sink at SS (63.7 against 63.6 ps).

Neither make reran a stage before its sign-off, so both databases are what the rules of 3e03c15 build (the ECO 2 stages had run from the same files before they were committed). The recording runs added 16 rows for each configuration to ``runs/signoff.csv``. The project's checks pass on both: clock report 19 of 19 targets (``runs/r31_eco2_clock_report.txt`` and ``runs/r32_compact_eco2_clock_report.txt``, whose differences from runs r27's and r29's are given above), scan shift on 8 chains of 1,111 flops with 0 mismatches, four-state reset (``XPROP PASS`` on the RTL with both ECOs, its synthesis and the ECO 2 netlist) and the floorplan check on ``12_eco.odb``.

After both ECO 2 sign-offs and a CI run, the ECO 1 database of r30 was signed off alone at commit fbd5e65 (``signoff run signoff/rpn_head_eco1.toml``, without recording), 34 minutes::

    SIGNOFF PASS rpn_head_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Its record check met all 18 figures of run r27. Not run: the sign-offs of ``rpn_head`` and ``rpn_head_compact``, whose final DEFs are byte-identical to runs r27's and r29's.

Pictures. The picture drawn from the 3:2 ECO 2 checkpoint is byte-identical to ``r17_eco1_routed.png``, since it draws cells and ECO 2 moves none, so it is not committed again. The compact one is ``r32_compact_eco2_routed.png``, the cells of the release 2.1 build; release 2.0's ``r24_compact_routed.png`` differs from it in the mirroring of some cells.

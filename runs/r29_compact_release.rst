r29: make signoff-compact of the release 2.1 commit
====================================================

``make signoff-compact RECORD=1 THREADS=12`` of commit c4dc702 (release 2.1), in a fresh clone with an empty build folder, on a replaced machine, after run r28's record had been cut short by the replacement. It ran without a break in 135.1 minutes, with nothing else on the machine: the compact derivative from the patched sources to its GDS and views, its sign-off, then the project's checks. No make printed an "overriding recipe" warning. The stages took about twice as long as on the earlier machine (global placement 597 s against 241 s in r27, detailed route 3,138 s); the results do not depend on it.

Verdict::

    SIGNOFF PASS rpn_head_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The check ``lock`` found no lock of the limits beside the clone (the clone's parent folder holds none), so it did not compare the limits. It was then run alone on the same build, with the lock in place, and passed 3 of 3 items (``signoff run ... --only lock``, its own output folder). With it, the checks that passed are r28's 29.

The sign-off's fault check caught all three planted faults of ``CORE`` bit 2 with the bench::

    bit2_first_cycle     BENCH FAIL ... pointwise start read 0: CORE read sampled in clk cycle 1084102,
                         the first cycle of the pointwise phase, shows bit 2 = 0 (setup edge at 0.76 of its clk cycle)
    bit2_pointwise_only  BENCH FAIL ... CORE read behind a withdrawn weight write gave 00004200 pslverr 0,
                         bit 2 should show its bias load
    bit2_release_rtl     BENCH FAIL ... the poll saw the pointwise phase in only 0 reads

Repeatability. The final DEF has the sha256 of runs r26 and r28, the two clean compact builds of the same commit in other clones on the earlier machine::

    455d9e47445f4b56644a2a9e9f1521d38255daac64e50227ddb8c4d03efe4fe3  build/rpn_head_compact/final/rpn_head.def

``make check-compact-def`` in this clone, given ``runs/r28_compact_final_def.sha256``, prints ``OK`` without rebuilding anything. Given release 1.1's sha256 in its place (``COMPACT_DEF_SHA=runs/r16_final_def.sha256``) it prints ``FAILED`` and stops with an error. Each sign-off figure that was read from run r28 has the same value here.

Sign-off figures (``build/signoff/rpn_head_compact/report.json`` of this run, rounded):

- setup +13.1 ps at SS, +136.1 ps at TT, +192.6 ps at FF; shift +1,238 ps at SS;
- hold +16.7 ps at SS, +9.3 ps at TT, +3.3 ps at FF, in both modes;
- clock slew 30.9 ps at TT, clock skew 50.8 ps, port skew 17.3 ps;
- drop 1.64% (11.5 mV, at the trunk clock buffer ``clkbuf_4_10__f_clk_trunk``) on VSS and 1.25% (8.74 mV, at a weight bank's pins) on VDD, at 130.9 mW;
- DRC 0 markers judged (98,447 in 14 rules that stock blocks break), LVS clean, 0 routing violations;
- die 236.14 x 236.25 um (55,789 um2), 63,833 placed cells of 8,936 um2, 59,961 after synthesis, wire 507,519 um;
- 100% of lines and 99.5% of branches, mutants 96.7% (95% in control), 63,580 cycles a map at P = 16.

Recording changed five compact rows of ``runs/signoff.csv`` against run r24's: setup 14.291 to 13.104 ps, hold 3.137 to 3.319 ps, power 130.748 to 130.905 mW, cell area 8,936.32 to 8,936.01 um2 and wire 507,393 to 507,519 um. The tree differs from r24's in the mirroring of the cells whose order the fix of c4dc702 settled (run r25), and the later stages follow it.

The project's checks in the same make pass:

- clock report, 19 of 19 targets (``runs/r29_compact_clock_report.txt``): insertion at most 299.4 ps at SS and 222.1 ps at FF, skew across all core sinks 57.0 and 53.6 ps, hold cells 2.61% of cell area (2,293 cells), SLVT 16.80% of cells, starting utilization 59.96% against 60%, and the outline settings at the target;
- scan shift on all 8 chains of 1,111 flops, 257 bits each, 0 mismatches;
- four-state reset on the patched RTL, its synthesis and the routed netlist;
- floorplan check on the placed checkpoint (core 231.82 x 231.93 um, 8 chains of 1,111).

Stage times at 12 threads on this machine: synthesis 101 s, global placement 597 s, placement 119 s, tree 626 s, global route 443 s, detailed route 3,138 s, sign-off about 31 minutes, the project's checks about 8 minutes.

Runs
====

Each row is one run of the flow on the full design. Setup and hold are worst slack at SS and FF in the flow's own timing (estimated or global-route parasitics, 5% derates, 10% on the SRAMs, uncertainty in), unless the record says otherwise. Area is standard-cell area without the macros. A record of each run that decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - placement
     - -339.0 (-226.6 in ``func``)
     - -1,381,562 (-737 in ``func``)
     - not run
     - not run
     - not run
     - 7,675 after synthesis
     - ``r01_first_placement.rst``
   * - r02
     - global route (on the r01 placement)
     - -309.6
     - -1,195,476
     - +4.9
     - 0
     - not run
     - 9,004 after the tree
     - ``r02_first_clock_tree.rst``
   * - r03
     - placement
     - +19.5
     - 0
     - -14.3 (FF, ideal clocks)
     - not run
     - not run
     - 7,675 after synthesis
     - ``r03_placement_met.rst``
   * - r04
     - clock tree (on the r03 placement)
     - +2.4
     - 0
     - -12.1
     - not run
     - not run
     - 8,855
     - ``r04_slvt_clock_tree.rst``
   * - r05
     - detailed route and fill (on r04)
     - +16.3 (extracted)
     - 0
     - -14.3 (FF, extracted)
     - 0
     - 0 (router)
     - 8,894
     - ``r05_routed.rst``
   * - r06
     - ECO stage, stopped
     - +16.3 before it
     - 0
     - -14.3 before it
     - not judged
     - 1,782,328 markers after its first pass
     - not judged
     - ``r06_eco_reroute.rst``
   * - r07
     - full sign-off of r05
     - +16.7 (sign-off, SS)
     - 0
     - -11.0 (sign-off, FF)
     - 0
     - 29,613 in the GDS (patches dropped)
     - 8,894
     - ``r07_first_signoff.rst``
   * - r08
     - full sign-off of the rebuilt database
     - +16.7 (sign-off, SS)
     - 0
     - -10.3 (sign-off, FF)
     - 0
     - 0 judged
     - 8,900
     - ``r08_second_signoff.rst``
   * - r09
     - full sign-off: denser grid, bump pads, scan input delay
     - +13.0 (sign-off, SS)
     - 0
     - -3.4 (sign-off, FF, 1 endpoint)
     - 0
     - 0 judged
     - 8,903
     - ``r09_grid_and_scan_delay.rst``
   * - r10
     - ECO (threshold swap) on r09, full sign-off
     - +13.0 (sign-off, SS)
     - 0
     - +4.2 (sign-off, FF)
     - 0
     - 0 judged
     - 8,903
     - ``r10_hold_eco.rst``
   * - r11
     - clean rebuild from synthesis and full sign-off (``make signoff``)
     - +9.8 (sign-off, SS)
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - 0 judged
     - 8,903
     - ``r10_hold_eco.rst`` (Clean rebuild)
   * - r12
     - synthesis at P = 12 and P = 16 (full design and the pointwise unit alone)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 7,641 at P = 16, 7,662 at P = 12, after synthesis
     - ``r12_pointwise_p12.rst``
   * - r13
     - two clean builds through global placement at 12 threads; rtl check on the placed database
     - +16.8 (placement estimate, both builds)
     - 0
     - not run
     - not run
     - not run
     - 7,641 after synthesis
     - ``r13_repeatable_builds_and_names.rst``
   * - r14
     - GDS and full sign-off, frozen RTL (commit 41c0c34, setup ECO of 5c2f2e9): SIGNOFF FAIL on electrical, clocks and record
     - -23.2 before the ECO, +7.2 after (flow's extraction, SS)
     - -69.1 before the ECO, 0 after
     - +4.6 (flow's extraction)
     - 0
     - 0 judged
     - 8,950
     - ``r14_frozen_rtl_setup_eco.rst``
   * - r15
     - clean ``make signoff RECORD=1`` of commit 5047a9a, release 1.0: SIGNOFF FAIL on clock slew at TT, SIGNOFF OPEN with it pending
     - +22.4 (sign-off, SS)
     - 0
     - +2.9 (sign-off, FF)
     - 0
     - 0 judged
     - 8,862
     - ``r15_release.rst``, ``r15_clock_report.txt``

   * - r16
     - clean ``make signoff RECORD=1`` of commit adf32f4 (leaf drivers at their registers): SIGNOFF PASS
     - +23.2 (sign-off, SS)
     - 0
     - +3.8 (sign-off, FF)
     - 0
     - 0 judged
     - 8,863
     - ``r16_leaf_drivers_signoff.rst``, ``r16_clock_report.txt``
   * - r17
     - ``make -j2 signoff RECORD=1`` of commit b2bfdee: release 1.1 rebuilt (SIGNOFF PASS, figures equal to r16) and ECO 1 on its database (SIGNOFF FAIL on rtl, open on drc and routing corner spacing)
     - +23.3 (sign-off, SS, ECO)
     - 0
     - +4.2 (sign-off, FF, ECO)
     - 0
     - 3 judged (ECO)
     - 8,864 (ECO)
     - ``r17_eco1.rst``, ``r17_eco1_clock_report.txt``
   * - r18
     - from an empty build folder: ``make gds views`` of d0c1b00 and ``make signoff RECORD=1`` of 9e0de5d, the ECO stages and ECO sign-off again at 0062a8c: release 1.1 SIGNOFF PASS (figures equal to r16), ECO 1 SIGNOFF PASS
     - +22.7 (sign-off, SS, ECO)
     - 0
     - +2.8 (sign-off, FF, ECO)
     - 0
     - 0 judged (ECO)
     - 8,864 (ECO)
     - ``r18_eco1_route.rst``, ``r18_eco1_clock_report.txt``
   * - r19
     - ``make signoff RECORD=1`` of commit 8d8a2c4 from an empty build folder: release 1.1 rebuilt byte for byte, base SIGNOFF FAIL on ``rtl`` alone with the machine shared, then SIGNOFF PASS run alone on the same database; ECO 1 rebuilt byte-identical to r18's, its sign-off not rerun
     - +23.2 (sign-off, SS)
     - 0
     - +3.8 (sign-off, FF)
     - 0
     - 0 judged
     - 8,863
     - ``r19_release_rebuild.rst``
   * - r20
     - compact derivative, ``make compact-views`` in a working tree of 8d8a2c4 to global route, tree stage fixed twice (975b20b, 61a9740); detailed route killed by the memory limit
     - +19.2 (placement), 0.0 (global route)
     - 0
     - repaired at global route
     - 0
     - not run
     - 8,952 (first tree, global route)
     - ``r20_compact_tree.rst``
   * - r21
     - compact derivative, ``make signoff-compact RECORD=1`` of 61a9740 from an empty build folder, stopped before sign-off: 2 M4 spacing markers at the weight pins
     - +19.4 (flow, after the ECO stage)
     - 0
     - +3.3 (flow, FF)
     - 0
     - 2 router markers
     - not read
     - ``r21_compact_weight_pins.rst``
   * - r22
     - compact derivative, clean ``make signoff-compact RECORD=1`` of eaa5bff (weight pair a halo above the plane pair): SIGNOFF PASS, project checks pass
     - +13.1 (sign-off, SS)
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - 0 judged
     - 8,936
     - ``r22_compact_release.rst``, ``r22_compact_clock_report.txt``
   * - r23
     - ``make signoff RECORD=1`` of commit e5c508a (release 2.0) from an empty build folder, alone on the machine, in one make: release 1.1 rebuilt byte for byte, SIGNOFF PASS ``rpn_head`` (28); ECO 1 byte-identical to r18's, SIGNOFF PASS ``rpn_head_eco1`` (30); project checks pass
     - +22.7 (sign-off, SS, ECO; base +23.2)
     - 0
     - +2.8 (sign-off, FF, ECO; base +3.8)
     - 0
     - 0 judged
     - 8,864 (ECO)
     - ``r23_release_signoff.rst``
   * - r24
     - compact derivative, clean ``make signoff-compact RECORD=1`` of e5c508a (release 2.0) after r23: SIGNOFF PASS, project checks pass; tree stage found not to repeat exactly
     - +14.3 (sign-off, SS)
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - 0 judged
     - 8,936
     - ``r24_compact_release.rst``, ``r24_compact_clock_report.txt``, ``r24_compact_routed.png``
   * - r25
     - compact tree stage from r24's placement, many times, with a digest after each step: only ``optimize_mirroring`` differs, its candidate order follows net addresses; with the fresh-load mirroring three stages are byte-identical, and the 3:2 place and tree stages equal r23's
     - +5.1 (tree stage, placement parasitics)
     - 0
     - +9.1
     - not run
     - not run
     - 8,890 (compact, after the tree stage)
     - ``r25_tree_stage_repeatability.rst``
   * - r26
     - compact derivative, clean ``make compact-gds`` of c4dc702 (release 2.1): placement equal to r24's, tree equal to r25's; final DEF equal to r28's and r29's
     - +23.9 (flow, SS, final)
     - 0
     - not judged
     - 0
     - 0 routing violations, deck not run
     - 8,936 (flow; the same DEF as r29's)
     - ``r26_compact_rebuild.rst``
   * - r27
     - ``make signoff RECORD=1`` of c4dc702 (release 2.1) from an empty build folder, in one make: release 1.1 byte for byte, SIGNOFF PASS ``rpn_head`` (28); ECO 1 byte-identical to r23's, SIGNOFF PASS ``rpn_head_eco1`` (30) with the three planted faults of bit 2 caught; project checks pass
     - +22.7 (sign-off, SS, ECO; base +23.2)
     - 0
     - +2.8 (sign-off, FF, ECO; base +3.8)
     - 0
     - 0 judged
     - 8,864 (ECO)
     - ``r27_release_signoff.rst``, ``r27_eco1_clock_report.txt``
   * - r28
     - ``make signoff-compact RECORD=1`` of c4dc702 (release 2.1) from an empty build folder: final DEF equal to r26's, SIGNOFF PASS ``rpn_head_compact`` (29), the three planted faults of bit 2 caught; the record cut short by a machine replacement during the project's checks
     - +13.1 (sign-off, SS)
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - 0 judged
     - 8,936
     - ``r28_compact_release.rst``, ``r28_compact_final_def.sha256``
   * - r29
     - ``make signoff-compact RECORD=1`` of c4dc702 (release 2.1) again, on the replaced machine: final DEF equal to r26's and r28's, SIGNOFF PASS ``rpn_head_compact`` (28, and ``lock`` run alone), faults caught, project checks pass
     - +13.1 (sign-off, SS)
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - 0 judged
     - 8,936
     - ``r29_compact_release.rst``, ``r29_compact_clock_report.txt``
   * - r30
     - the bases from an empty build folder on a replaced machine, commit 74d891d: release 1.1 and compact final DEFs equal r16's and r28's; ECO 1 under the release 2.1 rules and again under the shared ECO rules of 3838047, byte-identical, and SIGNOFF PASS ``rpn_head_eco1`` (31, record 18 of 18) at fbd5e65
     - +8.6 (flow, SS, ECO 1 final)
     - 0
     - not judged
     - 0
     - 0 routing violations, deck not run
     - 8,864 (ECO 1), 8,936 (compact)
     - ``r31_eco2_release.rst``, ``r30_eco1_final_def.sha256``
   * - r31
     - ECO 2 on the ECO 1 database (3:2 hand-off of release 2.2), metal only, 3 nets: SIGNOFF PASS ``rpn_head_eco2`` (30) at 3e03c15, the five planted faults caught; project checks pass
     - +22.7 (sign-off, SS)
     - 0
     - +2.8 (sign-off, FF)
     - 0
     - 0 judged
     - 8,864
     - ``r31_eco2_release.rst``, ``r31_eco2_clock_report.txt``, ``r31_eco2_final_def.sha256``
   * - r32
     - ECO 2 on the compact database (compact hand-off of release 2.2), metal only, 3 nets: SIGNOFF PASS ``rpn_head_compact_eco2`` (30) at 3e03c15, the five planted faults caught; project checks pass
     - +13.1 (sign-off, SS)
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - 0 judged
     - 8,936
     - ``r31_eco2_release.rst``, ``r32_compact_eco2_clock_report.txt``, ``r32_compact_eco2_final_def.sha256``

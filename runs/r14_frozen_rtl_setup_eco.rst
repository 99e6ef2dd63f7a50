r14: first build of the frozen RTL, and the setup ECO
=====================================================

A clean build of commit 41c0c34 (the frozen RTL with the new register mapping in synthesis, every stage at 12 threads) ran to GDS. Through the tree it gave the same database as the closing run (the ``8_cts.odb`` files of the two builds are identical), and global routing reported the same figures in both. Placement and the tree met setup (+2.3 and +2.4 ps in the flow's estimate), but global routing and extraction did not::

    hold repair at global route added 622 cells
    worst slack max -11.5
    worst slack min -9.8
    before the ECO: setup -23.2 ps, hold 4.6 ps

Cause
-----

Six endpoints missed setup at SS after routing, all in the correlation array, the worst at ``u_corr.product[252]``:

======================================= ======= ========
point on the path                        delay   time
======================================= ======= ========
``u_corr.search_lane[120]/QN``          125.7   415.8
``hold9009`` (HB4xp67, RVT, from CTS)   203.7   619.4
``hold11307`` (HB4xp67, RVT, from GRT)  164.4   783.8
multiplier, 12 cells                    442.5   1,226.3
required                                        1,203.0
======================================= ======= ========

The net of a multiplicand bit feeds both the short path to the product's low bits, which needs hold cells because the product register's clock arrives about 18 ps after the lane register's, and the long carry path to the high bits. Hold repair at the tree and at global route put its cells in front of the split, where the estimated setup slack still allowed it, and routing then took about 12 ps more than the estimate.

Fix
---

- We tried hold repair with a setup margin of 20 ps at the tree and at global route, so that hold cells stay off paths with less setup slack. The tree's repair placed 32 hold cells instead of 31 and global route's 24 instead of 18, and global routing ended at -4.2 ps setup and -7.3 ps hold, against -11.5 and -9.8 without it. The margin changed little, and that run was stopped before detailed routing to give the machine to the closing run, so the margin was not adopted.
- The scripted ECO stage now mends setup as well as hold. Each round tries every cell of the worst path at its faster twin (RVT to LVT, LVT to SLVT), which has the same footprint and pins, so no wire changes, and keeps the best swap if every hold check still meets its margin. It stops at a setup margin of 5 ps. On this database::

    eco: hold11307 to HB4xp67_ASAP7_75t_L, setup at u_corr.product[252]$_DFF_P_/D -23.2 to 15.4 ps, worst hold 4.6 ps
    eco: hold10587 to HB4xp67_ASAP7_75t_L, setup at u_corr.product[236]$_DFF_P_/D -21.8 to 36.4 ps, worst hold 4.6 ps
    eco: hold11301 to HB4xp67_ASAP7_75t_L, setup at u_corr.product[251]$_DFF_P_/D -9.4 to 22.1 ps, worst hold 4.6 ps
    eco: hold11765 to HB4xp67_ASAP7_75t_L, setup at u_corr.search_lane[32]$_DFF_P_/D -5.5 to 23.1 ps, worst hold 4.6 ps
    eco: _065095_ to AO21x1_ASAP7_75t_L, setup at u_corr.product[217]$_DFF_P_/D 4.5 to 14.7 ps, worst hold 4.6 ps
    after the ECO: setup 7.2 ps, hold 4.6 ps, 5 swaps

=================================== ============ ===========
figure (flow's extraction)          before ECO   after ECO
=================================== ============ ===========
setup at SS                         -23.2 ps     +7.2 ps
hold, both corners                  +4.6 ps      +4.6 ps
swaps                               0            5
=================================== ============ ===========

Sign-off on this database
-------------------------

With the setup ECO applied (commit 5c2f2e9, ``make signoff`` in the same build folder), sign-off gave SIGNOFF FAIL with 25 checks passing. Setup and hold passed in both modes at every corner (``slack`` 36 of 36, setup +7.2 ps and hold +4.6 ps), as did rtl, equiv, gatesim, drc, lvs, routing, ir and power. Three checks failed::

    FAIL  electrical   slew/func/SS: 5 pins over; worst u_pointwise.u_cg.u_icg_1/CLK 0.486 ns (at most 0.32)
    FAIL  clocks       slew/func/TT: 60.375 ps (at most 60), u_ingress.write_data[103]$_DFF_P_/CLK; 4 of 8888 pins over
    FAIL  record       wire_length_um: 5.0761e+05, recorded as 4.9731e+05 (within 9.95e+03)

- Electrical. The tree builder hangs each unit clock gate on the spine net whose arrival suits its branch, with a small cost for distance. The root net, the earliest, took five gates here (r10: two), among them the second gates of the pointwise unit, the sorter and the decoder at the east end, 220 to 270 um from the root buffer. Its 67 fF of wire gave 373 to 486 ps of slew at the gates' clock pins, and made every branch below them late (all sinks 291 to 467 ps in the tree stage's estimate). The root net now takes at most two gates, the first two that ask for it (the deep branches of the correlation array, as in r10), and every net takes a gate only while its estimated slew stays within 400 ps (the placement estimate reads about 1.4 times the routed slew: 701 against 486 ps here). In a trial of the tree stage on this placement the sinks then spread over 252 to 381 ps in the estimate, 85 ps earlier than before at the late end.
- Clock slew at the leaves. The leaf of the four ingress flops read 54 ps in the placement estimate. A leaf whose estimate is over 45 ps now gets the strong buffer (BUFx24), as the spine nodes with six or more loads already did: eight leaves on this placement.
- Record. The figures moved with the new RTL and flow, so the closing run records them (``make signoff RECORD=1``).

Two other faults of the flow showed on this netlist first: the scan stitch lost a flop when it moved a synchronizer stage from a chain's end (fixed in commit e680b93), and the register arrays needed their own mapping for the rtl check (run r13).

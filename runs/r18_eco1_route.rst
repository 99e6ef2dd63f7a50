r18: ECO 1 routed against the wiring near it, release 1.2
=========================================================

What r17 left open
------------------

Run r17 routed the ECO's 22 touched nets with every other signal net held as special wiring (a copy of its wiring as special boxes, its own wire detached). The router takes such boxes as fixed shapes and does not hold a new wire to their corner spacing, and sign-off reported 3 ``M3.S.6`` DRC markers and 6 corner-spacing markers of the routing check, all between a new wire and held wiring. Its ``rtl`` check had failed on five registers that the ECO does not touch, after 2,708 s in a run that shared the machine.

The route method of this run
----------------------------

``flow/eco1_route.py`` (commits 9e0de5d and 0062a8c):

1. The touched nets lose their wiring. Every other signal net is held as in r17, but its copies are exact: a special box of shape type ``NONE`` is read by the router as a path extended by half its width at both ends, so the copies now carry another shape type and are read as drawn.
2. Global routing gives guides to the 22 touched nets alone (350 guides).
3. Each held net whose wiring comes within 2 um of a touched net's guides is made regular again before detailed routing, with a copy of its wiring and no guide: 2,966 nets. The router checks new wires against them like any routed wire. Since they have initial routing, its first three passes leave them alone, and since they have no guide, no later pass can rip them up. The other 62,580 nets stay held.
4. Ten passes of detailed routing. Markers that the router reads on the release wiring of clock nets (their spacing rule against the supply rails and the clock gates' pins, 10 markers, none on a touched net) cannot be repaired and would keep it searching.
5. The router writes back every routed net that it read, reordered and with patches of its own, so each near net then gets its own wiring back (0062a8c), and every held net is regular again with its own wiring. Only the touched nets keep the router's wiring.

``flow/eco1_check.py`` then reads the routed database in a session of its own, where every net is an ordinary routed net, runs the router's checker over a box around each touched net and fails on a marker that names one. Run on r17's ECO database, it failed with the six corner-spacing markers that r17's sign-off reported, at the same places::

    markers naming a touched net: 6
      Corner Spacing on M2 at (190.2470, 80.3520) - (190.2500, 80.3700): _001421_ net8389
      Corner Spacing on M3 at (164.1780, 74.5870) - (164.1960, 74.5870): _000190_ _056293_
      ...
    ECO CHECK FAIL

Steps 1 to 4 were judged first on a scratch copy of r17's patch database at 4 threads: 0 markers on touched nets, 22 nets rerouted and none outside the touched set by ``scripts/eco_compare.py``. A first variant that kept the near nets' term boxes within 5 um of the touched nets' pins (6,033 nets) and NONE-type copies stood at 103 router markers after three passes, 101 of them between untouched nets; it is not the flow's method.

The first release attempt and what it found
-------------------------------------------

The first ECO sign-off of this run (steps 1 to 4, without step 5) gave::

    SIGNOFF FAIL rpn_head_eco1 (not signed off): 29 passed; failed: goals

``drc``, ``routing`` and ``rtl`` passed, and ``goals`` failed on nets rerouted: 102 against at most 22. The sign-off's frozen check compares the DEF that each database writes, and 82 near nets differed: the router had written them back in its own order and with patches of its own (for example a new ``M3 RECT`` on ``_001893_``). ``scripts/eco_compare.py`` had passed that database, since the path walk of a wire leaves out its patches. It now also compares each net's routing statements in the DEF, order left out, and on that database it fails::

    nets touched 22, rerouted 104, rerouted outside the touched set 82
    ECO COMPARE FAIL (82)

Step 5 was added, and the ECO stages were run again from the route.

Release run
-----------

In a fresh clone (``/var/cache/rpn_r18``) with an empty build folder: ``make gds views THREADS=12`` of commit d0c1b00 built the release 1.1 database from nothing (its final DEF equals r16's and r17's byte for byte; one detailed route was stopped by the machine's memory limit while a scratch route ran beside it, and make took it up again from the global route; the checkout moved to 9e0de5d while that make ran, which changes no file of the base), then ``make signoff RECORD=1 THREADS=12`` of commit 9e0de5d ran the base sign-off, its checks, the ECO stages and the first ECO sign-off, one after the other. After 0062a8c the ECO stages were run again from the route (``make eco1 eco1-views``), then the ECO sign-off and ``make checks-eco1`` with the recipe's own command lines; the base was not run again, since no file that it reads changed. ECO stages: route 648 s, timing step 108 s (before and after: setup 8.6 ps, hold 5.2 ps, 0 swaps), final 106 s, GDS 13 s, views 121 s::

    SIGNOFF PASS rpn_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rpn_head_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The route stage's own lines::

    eco1_route: 65546 nets held, 1118176 shapes copied, 22 nets to route
    eco1_route: 2966 nets near the touched nets' guides routed as they are, 62580 held
    [INFO DRT-0199]   Number of violations = 131.   (first pass; then 21, 16, 10, ... 10)
    markers naming a touched net: 0                 (flow/eco1_check.py)
    nets touched 22, rerouted 22, rerouted outside the touched set 0
    cells added 9 (6 logic, 3 fill), removed 27 (0 logic), moved 0, resized 0
    ECO COMPARE PASS

The ten markers left by the router are all between release clock wiring and the rails or clock-gate pins, where the router applies the clock nets' spacing rule to the wiring that it reads back; sign-off's routing check finds 0 violations on the same database.

=============================== ================= =================
figure (sign-off)               release 1.1 (r18) ECO 1 (r18)
=============================== ================= =================
setup, SS                       +23.2 ps          +22.7 ps
hold, FF                        +3.8 ps           +2.8 ps
hold, SS / TT                   +16.8 / +11.6 ps  +16.8 / +11.6 ps
clock latency / skew / slew TT  284.9 / 69.3 /    284.9 / 69.3 /
                                43.5 ps           43.5 ps
power                           130.3 mW          130.2 mW
IR drop                         1.61%             1.61%
cells after synthesis           59,676            59,961 (patched)
cells added / removed / moved   ``-``             6 / 0 / 0 (0 resized)
nets rerouted                   ``-``             22
DRC markers judged / routing    0 / 0             0 / 0
=============================== ================= =================

Sign-off items of the ECO configuration: ``frozen`` 12 of 12 (ports, pins, pin order, outline, clock tree, placement, and V6, M7, V7, M8, V8, M9 equal to the start); ``goals`` 7 of 7 (cells added 6 of at most 6, moved 0, nets rerouted 22 of at most 22, and the bench figures); ``rtl`` 6 of 6 (8,918 of 8,918 registers); ``equiv`` 6 of 6 against the resynthesized patched RTL; ``gatesim`` 24; ``bench`` 12 runs; ``coverage`` 100% of lines, 99.5% of branches; ``mutants`` 96.7% (95% in control), the same two survivors; ``faults`` 2 of 2. The hold at FF is 1.0 ps lower than release 1.1's; it is met.

The ``rtl`` check, which failed in r17 after 2,708 s with the machine shared, passed 6 of 6 in 151 s when run alone on r17's ECO database (this session, ``--only rtl``), and in this release run. Its ``tool:`` row was taken out before the run.

The project's checks on the ECO database (``make checks-eco1``): clock report 18 of 18 targets, identical in every figure to release 1.1's, since the tree is kept (``r18_eco1_clock_report.txt``); scan shift on all 8 chains of 1,111; four-state reset on the patched RTL, its synthesis and the ECO netlist; floorplan check on the ECO checkpoint. The base checks pass as well, the clock report equal to r16's in every figure.

The layout picture drawn from this run's ECO checkpoint is byte-identical to ``r17_eco1_routed.png``, since the picture draws cells and both runs placed the same six cells in the same sites, so it was not committed again. Release 1.2, the ECO 1 database, is the hand-off from this run on.

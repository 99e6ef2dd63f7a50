r16: leaf drivers at their registers, closing run of the frozen RTL
===================================================================

Cause of the r15 miss
---------------------

In r15 sign-off read 60.4 ps of clock slew at TT, against a limit of 60, on the clock pins of ten ingress write-data flops; 30 pins read over 55 ps, all of them ingress write-data flops. Reading the tree stage's database of r15 (``8_cts.odb``) showed the cause: the ingress gate's 174 registers lie in two far groups, at the west end of the band (x about 2 to 25 um) and at the east end (x about 110 to 160 um), and the tree builder put the 16 leaf buffers under that gate at points of its H-tree, 21 to 63 um from the middle of their registers. One leaf held a register 136 um from its other four. Each such leaf was one long wire on the lower layers. Of the 426 leaves in the design, only these 16 and one leaf of the correlation array (11 um) were more than 10 um from their registers. The leaf of the worst pin already had the strong buffer (BUFx24), so the planned change, a lower slew bound for the strong buffer, would not have mended it.

Change
------

Commit b5be719, tree stage (``flow/cts.tcl``, section LEAF DRIVERS TO THEIR REGISTERS): a leaf driver more than 10 um from the median of its registers moves to that median, with the tree builder's dummy loads on it; a register more than 30 um from its leaf driver moves to the nearest leaf of the same tree (same clock and gate, so no function changes); the drivers of changed leaves move once more; then legalisation. On the r15 placement this made 20 driver moves and moved 18 registers to a nearer leaf.

The change was judged first on a copy of r15's checkpoints through placement (stage run by hand in a scratch folder, 12 threads), with a probe that reads the TT libraries and the placement estimate of the clock wires:

================================ ============== ==============
clock-pin slew at TT (estimate)  r15 tree       new tree
================================ ============== ==============
worst pin                        64.8 ps        28.0 ps
pins over 45 ps                  57             0
================================ ============== ==============

The first form of the change (driver to the mean of its loads, no register moves) left one pin at 85.8 ps: the register 136 um from its leaf, with the mean pulled toward the dummy load. The median, the dummy loads moved with the driver, and the register moves took it out. The probe was a scratch script, not committed; the figure that counts is sign-off's below.

Closing run
-----------

``make signoff RECORD=1`` of commit adf32f4 (b5be719 and the removal of the two pending rows), from a fresh clone with an empty build folder, every stage at 12 threads: about 76 minutes to the views, 23 minutes of sign-off, 3 minutes of the project's checks. The checkpoint after placement was byte-identical to r15's, and the tree stage's checkpoint was byte-identical to the scratch run's. Global routing: setup +3.2 ps, hold +10.0 ps in the flow's estimate (r15: +3.1, +10.0), no overflow. The ECO stage mended the last misses on the routed database by two threshold swaps, no wire changed::

    before the ECO: setup 4.0 ps, hold -1.8 ps
    after the ECO: setup 8.6 ps, hold 5.1 ps, 2 swaps

Sign-off: ``SIGNOFF PASS rpn_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` (record is not applicable in a run that writes ``runs/signoff.csv``). A second ``signoff run`` on the same database, in its own output folder and with ``runs/signoff.csv`` as recorded, gave ``SIGNOFF PASS rpn_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, the record check meeting 18 of 18 figures. The project's checks in the same ``make signoff``: clock report all 18 targets met on the final SPEF at SS and FF, scan shift simulation passes on all eight chains (8 x 1,111), four-state reset simulation passes on the RTL, synthesized and routed netlists, floorplan check passes.

============================== ========================== ==========================
figure                         r15                        r16
============================== ========================== ==========================
verdict                        FAIL (clocks)              PASS
clock slew at sinks, TT        60.4 ps                    43.5 ps
setup at SS / TT / FF          +22.4 / +142.1 / +209.3 ps +23.2 / +145.2 / +212.9 ps
setup in shift, SS             +1,252 ps                  +1,247 ps
hold at SS / TT / FF           +9.4 / +6.7 / +2.9 ps      +16.8 / +11.6 / +3.8 ps
clock latency (sign-off, SS)   286.7 ps                   284.9 ps
skew (sign-off)                68.8 ps                    69.3 ps
port skew (sign-off)           23.2 ps                    21.3 ps
insertion max SS / FF (report) 327.5 / 247.4 ps           328.3 / 247.9 ps
skew all clk sinks (report)    71.6 ps                    72.3 ps SS, 72.1 ps FF
hold cells (report)            2,343, 2.70%               2,390, 2.75%
SLVT share of cells (report)   17.09%                     17.08%
IR drop VSS / VDD              1.60% / 1.43%              1.61% / 1.04%
power (TT)                     130.4 mW                   130.3 mW
placed cells                   63,125                     63,147
cell area                      8,862 um2                  8,863 um2
DRC markers in stock rules     108,073                    108,126 (0 judged)
============================== ========================== ==========================

What limits setup. At SS the worst path is the ``m_axis_tready`` port into the sorter's output register (+23.2 ps), and next the core reset synchronizer's last stage gating the ``m_axis`` outputs (+24.4 ps), both on the 380/470 ps port budgets counted from the mean clock arrival. The worst hold is at FF on the ``s_axis_tdata[31]`` input into its ingress register (+3.8 ps). The ingress registers' clock arrivals at global route span 365.4 to 385.2 ps at SS (r15: 360.8 to 391.0 ps).

The VDD drop moved from a clock buffer of the spine (1.43% in r15) to a weight SRAM (1.04%); the VSS worst is unchanged at the first search SRAM.

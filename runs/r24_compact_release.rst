r24: compact derivative built and signed off from the release 2.0 commit
========================================================================

``make signoff-compact RECORD=1 THREADS=12`` of commit e5c508a (release 2.0) in a fresh clone with an empty build folder, started after run r23 (``make signoff`` of the same commit) had ended, with no other flow run beside it (a few single-thread reads of r22 and r24 files ran during its sign-off). It ran without a break in 83.4 minutes, from the patched sources to GDS and views, then sign-off and the project's checks. No make printed an "overriding recipe" warning. Commit e5c508a reads the same files as commit eaa5bff of run r22.

Sign-off::

    SIGNOFF PASS rpn_head_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

========================== =============================== ===============================
figure                     r24 (release build)             r22
========================== =============================== ===============================
die                        236.14 x 236.25 um, 55,789 um2  the same
setup SS / TT / FF         +14.3 / +137.0 / +191.9 ps      +13.1 / +136.1 / +192.6 ps
hold SS / TT / FF          +17.8 / +9.5 / +3.1 ps          +16.7 / +9.3 / +3.3 ps
clock latency, skew, slew  255.8, 49.9 ps; 31.0 ps at TT   256.8, 50.8 ps; 30.9 ps at TT
port skew                  19.3 ps                         17.3 ps
power, drop VSS / VDD      130.7 mW, 1.62% / 1.25%         130.8 mW, 1.61% / 1.25%
cells placed, cell area    63,836, 8,936.3 um2             63,833, 8,936.0 um2
wire length                507,393 um                      507,519 um
DRC, LVS, routing          0 judged (98,625 stock), clean, 0   0 judged (98,447 stock), clean, 0
========================== =============================== ===============================

All figures are sign-off's (the figures of its report). The record of run r22 gave +139.9 and +202.7 ps of setup at TT and FF, which are the worst input-to-register paths; the worst over all paths, above, is a register-to-output path. The worst setup path at SS is again ``m_axis_tready`` into the sorter's output register, and the worst hold is again a plane SRAM's write data at FF.

The project's checks in the same make pass: the clock report meets its 18 targets (``runs/r24_compact_clock_report.txt``: insertion 241.1 to 299.0 ps at SS and 168.0 to 220.6 ps at FF, skew 57.9 and 52.7 ps, hold cells 2.61% of cell area, 2,296 cells, SLVT 16.80% of cells, 59.96% at the floorplan), scan shift on all 8 chains of 1,111, four-state reset on the patched RTL, its synthesis and the routed netlist, and the floorplan check on the final checkpoint. The recording run changed the ``rpn_head_compact`` rows of ``runs/signoff.csv`` to these figures. The picture ``runs/r24_compact_routed.png`` is drawn from this database by ``make compact-image IMAGE_STAGE=12_eco``.

Repeatability. The synthesis, floorplan, grid, placement and legalized placement checkpoints are byte-identical to r22's. The tree checkpoints differ: in DEF written from them, r24's tree has one flop (``search_stage[246]``) at orientation N where r22's has FN, and nothing else differs. A third run of the tree stage alone on the same placement, in a scratch clone of the same commit (``make compact-cts``), gave a third tree: ``search_stage[246]`` at FN as in r22, and the NAND2 ``_059679_`` at FS where r22 and r24 have S. The orientation of a cell that keeps its site is set by the mirroring optimization at the end of the tree stage, so that step does not repeat on this outline; the 3:2 tree repeated exactly in runs r19 and r23. Why it varies was not found. Every later stage then differs (routing, extraction, figures above).

SRAM figures rest on the fakeram models and are estimates, as on the 3:2 block.

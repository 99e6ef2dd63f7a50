Integration of rpn_head
=======================

The head sits between the NPU, which sends it templates and search regions on ``s_axis``, and the track manager, which takes eight proposals a frame on ``m_axis``. Software sets it up over APB on ``apb_pclk``. It is one flat block with its own power mesh up to M9, and it is handed over as a hard macro with the views listed below. Ports, packets and registers are given in Interface of rpn_head, and the floorplan and clocking in Plan of rpn_head.

Neighbours
----------

The NPU is placed next to the west edge, where ``s_axis`` enters within the band between the macro rows.

- After a core reset the first beat that the head accepts is a header. The NPU must drop the packet it was sending and restart with a new packet.
- A core reset marks every template not valid. The NPU must send the template of each tracked target again before its next search packet, or that search packet is accepted and discarded.
- In steady state the head takes one search packet every 63,580 ``clk`` cycles, during the pointwise phase of the frame before. A packet that starts within about 32,900 cycles of that phase's start and is sent at one beat a cycle keeps the full rate.

The track manager is placed next to the east edge.

- Each frame gives one packet of eight beats with ``m_axis_tlast`` on the eighth.
- A core reset can cut a packet before ``m_axis_tlast``. The beat after the reset is the first beat of a new packet, so the track manager cannot see the cut in the stream. It must drop the beats it holds of an open packet whenever the head's ``rst_n`` is asserted, for example by resetting its receive side with the same reset.
- Holding ``m_axis_tready`` low stalls the head in turn, and in time ``s_axis_tready`` goes low.

Software must allow for two things in normal operation.

- The weight memory is undefined at power-up, so every weight and bias word is written before the first frame.
- The memory write of a weight word waits for the pointwise phase in progress. The APB access that writes lane 3 can then take up to 34,681 ``clk`` cycles (about 33 us), and the APB master's time-out must allow for it. From release 1.2 on, software avoids that wait, which would stall every other peripheral on the bus: it sets ``HOLD``, polls ``CORE`` until a read without ``apb_pslverr`` shows bit 1 = 1 and bit 2 = 0, and then writes the words, each lane 3 write completing within 6 ``apb_pclk`` cycles of its access phase (Interface of rpn_head, Registers, Weight update). Release 1.1 reads 0 in bit 2, so on it the poll ends at once and the wait remains. A lane 3 write completes with ``apb_pslverr`` = 1 and writes nothing unless lanes 0 to 2 of the word were written since the last lane 3 write and the last core reset, so a word cut by a core reset is written again from lane 0.

Software sees the following after a core reset alone.

- The staged and active configuration are back at their reset values, and ``HOLD`` and any pending commit are cleared. Software writes the configuration again and commits it.
- The weights survive, and the biases are reloaded from them before the next frame.
- While the core is in reset, ``STATUS`` shows it and an access to a core register completes with ``apb_pslverr`` = 1. ``STATUS`` follows the core reset through a synchronizer, up to three ``apb_pclk`` cycles late, so software polls it after a core reset before it writes the configuration again.

At power-up software polls ``STATUS`` in the same way before its first configuration write. From release 2.2 on, an APB reset leaves that synchronizer as it is, so ``STATUS`` shows the core's state from the first access after the APB reset. Earlier releases show a running core for two ``apb_pclk`` edges after every APB reset, and there the poll can end while the core is still in reset.

Clocks, resets and test
-----------------------

==================== ================================================================
port                 what the chip provides
==================== ================================================================
``clk``              1.06 GHz, entering at the middle of the north edge
``apb_pclk``         100 MHz, asynchronous to ``clk``
``rst_n``            active low, synchronized inside, held for at least 64 ``clk``
                     cycles
``apb_presetn``      active low, synchronized inside, held for at least 4
                     ``apb_pclk`` cycles. Either reset may be asserted alone, but at
                     power-up both are applied together.
``scan_en``          0 in ``func``, 1 in ``shift``
``test_mode``        0 in ``func``, 1 in ``shift``, which bypasses both reset
                     synchronizers so that the tester drives each reset directly
``scan_in[7:0]``     eight chains, shifted at 100 MHz with both clocks pulsed in phase
==================== ================================================================

The top balances the NPU and the track manager against the head's insertion delay from the ``clk`` port. That figure comes from the clock report of the routed head, which gives insertion and skew by sink class (flops and each SRAM group) at SS and FF. The target is at most 350 ps.

================ ============ ============ ============
corner           min          mean         max
================ ============ ============ ============
SS               256.0 ps     291.5 ps     328.3 ps
FF               175.8 ps     217.3 ps     247.9 ps
================ ============ ============ ============

These are from the clock report of the 3:2 ECO 2 database, run r31 (extracted parasitics, no OCV derates), committed as ``runs/r31_eco2_clock_report.txt``. Neither ECO changed the tree, and every figure equals release 1.1's (run r16). The SRAM pins lie inside the same range and are estimates. The ``apb_pclk`` tree is 61.2 to 63.7 ps at SS and 37.6 to 39.9 ps at FF.

The head is timed with the port budgets below, counted from the mean clock arrival at its registers.

============================= =========================
ports                         external delay, each way
============================= =========================
``s_axis_*``                  380 ps
``m_axis_*``                  470 ps
``apb_*``                     4.5 ns
============================= =========================

Pins
~~~~

============ ================================ ===== ==================================================
edge         ports                            layer place
============ ================================ ===== ==================================================
west         ``s_axis_*``                     M4    within the band between the macro rows
east         ``m_axis_*``                     M4    within the band between the macro rows
south        ``apb_*``, ``scan_*``,           M5    through the gap in the middle of the south row
             ``test_mode``, both resets
north        ``clk``                          M5    middle of the edge, through the north gap
============ ================================ ===== ==================================================

Scan
~~~~

There are eight chains, ``scan_in[i]`` to ``scan_out[i]``, of 1,111 flops each (8,888 in all). Each chain enters at the south pins through three delay cells, walks its slab of the core from south to north in 10 um bands, and ends with its ``apb_pclk`` flops, so it crosses only from the later clock tree to the earlier one and needs no lockup latch. The order of every chain is written by the stitch stage to ``reports/scan_chains.txt`` in the build folder, first flop first, and the tester's patterns must follow it. The flops are ``SDFHx1``, which has only an inverted output, so a chain inverts once for each flop. Each ``scan_out`` is ANDed with ``test_mode``, so it is low in ``func``.

============ =========== =============
mode         ``scan_en`` ``test_mode``
============ =========== =============
``func``     0           0
``shift``    1           1
============ =========== =============

Power
-----

The supplies are fed at the chip's bump sites, which we take as one VDD and one VSS site per 50 um in each direction, the VSS sites offset by half a pitch, each a 16 um square pad over the head's M9 straps: VDD sites at x = 25 + 50i, VSS sites at x = 50 + 50i, both at y = 25 + 50j um from the head's origin. Sign-off analyses the drop with points 2 um apart along each M9 strap of the rail under each pad as its sources, so the chip's bump map must match these sites and pad size, or the analysis must be run again.

- M8 and M9 carry the head's power mesh only, and its signals route on M1 to M7. Chip signals do not cross the head on M8 or M9.
- The limit of 2.5% drop per rail covers the head's own grid from the bump sites down. The head uses 1.61% of it on VSS and 1.03% on VDD (11.3 and 7.2 mV at 130.3 mW, run r31 on the ECO 2 database, as run r27 read on the ECO 1 database; run r18 read 11.2 and 7.3 mV at 130.2 mW, and release 1.1 the same at 130.3 mW, run r16), which leaves 0.9% of the supply for the levels above. Drops add across levels, so the chip's share above the bump sites is budgeted within that rest.
- The macros are taken at 3.0 mW for each 256x128 and 1.2 mW for each 128x64, 53.4 mW in all. These are estimates.

Hand-off views
--------------

``make eco2-views`` builds the views of the 3:2 hand-off, the ECO 2 database, into ``build/rpn_head_eco2``. ``make eco1-views`` and ``make views`` build those of its bases, releases 1.2 and 1.1, which keep the reset status fault of Release notes, Release 2.2, and are not handed off. The views are build products and are not kept in the repository.

=============== ==================================================================
view            content
=============== ==================================================================
GDS             the full layout, macros merged
LEF             the abstract, with pins, obstructions on M1 to M7 and the power
                pins on M9
Liberty         one file each for SS and FF, each written in a session with only
                its own corner loaded, from constraints without a driving cell on
                the clock port
netlist         the routed Verilog netlist, with scan and hold cells
SPEF            the extracted parasitics, one file each for SS and FF
SDC             one file each for ``func`` and ``shift``
=============== ==================================================================

Each Liberty view is written with one corner loaded, because with several corners in one session the fast view takes the slow clock-to-output and hides hold misses at the top. The clock port carries no driving cell in those constraints, because its delay would otherwise enter every arc and make hold at the top look better than flat timing.

Compact outline
---------------

Release 2.0 adds the compact derivative, the release 1.2 head in a square die of 236.14 x 236.25 um (55,789 um2), built by ``make signoff-compact`` into ``build/rpn_head_compact`` (Plan of rpn_head, Compact derivative). Its hand-off is its ECO 2 database, whose views ``make compact-eco2-views`` builds into ``build/rpn_head_compact_eco2`` with the same file names as the 3:2 block. Function, registers, clocks, resets, modes, scan and port budgets are those of the 3:2 hand-off. What differs is given here.

============ ================================ ===== ==================================================
edge         ports                            layer place
============ ================================ ===== ==================================================
west         ``s_axis_*``                     M4    within the band, die y 112.8 to 119.2 um
east         ``m_axis_*``                     M4    within the band, die y 117.0 to 120.3 um
south        ``apb_*``, ``scan_*``,           M5    through the pin space of the south row, die x
             ``test_mode``, both resets             140.5 to 145.4 um
north        ``clk``                          M5    middle of the edge, die x 118.5 um
============ ================================ ===== ==================================================

The bump sites follow the same rule as on the 3:2 die, VDD at x = 25 + 50i and VSS at x = 50 + 50i, both at y = 25 + 50j um from the head's origin, each a 16 um pad. The compact die holds 25 VDD sites (i and j from 0 to 4) and 20 VSS sites (i from 0 to 3, j from 0 to 4). The head uses 1.64% of the 2.5% drop limit on VSS and 1.25% on VDD (11.5 and 8.7 mV at 130.9 mW, run r32, the ECO 2 database, as in run r29 on its base; runs r22 and r24 read 1.61% and 1.62%), which leaves 0.86% of the supply for the levels above, against 0.9% on the 3:2 block.

The top balances against the compact head's own insertion delay, which differs from the 3:2 block's.

================ ============ ============ ============
corner           min          mean         max
================ ============ ============ ============
SS               242.4 ps     263.1 ps     299.4 ps
FF               168.5 ps     187.1 ps     222.1 ps
================ ============ ============ ============

These are from the clock report of the compact ECO 2 database, run r32 (extracted parasitics, no OCV derates), committed as ``runs/r32_compact_eco2_clock_report.txt``; ECO 2 kept the tree, and every figure equals that of its base in run r29. They are about 29 ps (SS) and 26 ps (FF) earlier at the latest sink than the 3:2 block's, so a top that balances the head must use the figures of the outline that it places. The ``apb_pclk`` tree is 55.5 to 57.9 ps at SS and 34.1 to 36.5 ps at FF. The compact build repeats exactly (runs r26, r28, r29 and r30 give the same final DEF), and a top can check the database it receives against ``runs/r32_compact_eco2_final_def.sha256`` with ``make check-compact-eco2-def``, and its base against ``runs/r28_compact_final_def.sha256`` with ``make check-compact-def``. Release 2.0's compact database (run r24) differs from release 2.1's in the mirroring of some cells, and its figures by up to 1.5 ps.

Estimates
---------

The memories are the kit's abstract ``fakeram`` macros, with a typical timing view only (derated by 10%), a fixed clock-to-output, 50 ps of setup and hold, no internal clock latency and an assumed power. Every figure that rests on them is an estimate. This covers the insertion delay and skew at the SRAM clock pins, the hold cells at the SRAM inputs, the SRAM read paths and the macro power in the drop analysis. When real memories replace them, the tree is balanced again against their clock latency, hold is repaired again at their pins, and the clock report and the views are produced again.

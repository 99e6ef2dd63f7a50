Plan of rpn_head
================

The head is one flat level in ASAP7 with 19 SRAM macros and 59,676 standard cells, clocked at 1.06 GHz. A frame runs in two phases, because the plane banks hold one plane. The correlation reads the search and template banks and fills the plane banks, and the pointwise phase reads the plane and weight banks and feeds the decoder and the sorter. The phases are chained by their memory reads only, so each unit drains its own pipeline while the next phase starts. What is seen at the ports and registers is given in Interface of rpn_head, and this note does not repeat it.

Size and freeze
---------------

The requirements estimate the head at about 48,000 cells. The planned size is 59,676 standard cells at P = 16, 24% over that estimate, which is the project's own synthesis of the frozen RTL (flat Yosys with ABC, LVT, RVT and SLVT cells, before scan, tree and repair), as sign-off counts it. Yosys reports 59,695 cells, the 19 macros included, and our run records count the same way. The first synthesis gave 59,987 cells (run r01). We kept P at 16 after measuring P = 12 against it, which gave 59,841 cells against 59,675 in the full synthesis, and 18% less throughput (run r12). No logic was added or removed to reach a size, and the outline follows from the synthesized area (Floorplan).

The RTL is frozen at commit a1feab6, and ``rtl/`` has not changed since. A later change to the RTL needs a reason from a report, a review or a failing test, and the runs and the documents name it.

Pipeline
--------

============ ================ ===================================================================
unit         instance         work each cycle
============ ================ ===================================================================
ingress      ``u_ingress``    one beat into a search or template bank, packet checks
correlation  ``u_corr``       16 lanes, one tap, product registered, then the 21-bit accumulate
requantizer  ``u_requant``    one position's 16 sums every 25 cycles into one plane word
pointwise    ``u_pointwise``  P = 16 MACs on one plane word and one weight word
decoder      ``u_decode``     one anchor in 24 cycles, table lookups, no divider
sorter       ``u_sorter``     one candidate against all eight entries, shift, box write-back
frame        ``u_frame``      phase sequencing, per-target template valid, box and count
APB          ``u_apb``        bus interface and the request and acknowledge handshake
============ ================ ===================================================================

The correlation runs with the channel group as the outer loop, then the 289 output positions, then the 25 taps. A position's 16 sums leave the array every 25 cycles, about seven cycles after the read of their last tap (three cycles of delivery, the product, the accumulate and two cycles of requantization).

The pointwise phase reads, for each position, weight words 0 to 119 in order with the plane word of the same channel group, so four cycles give one output channel and 120 cycles give the 30 channels of a position. The decoder works on one position's five anchors while the next position is computed, which leaves it 24 cycles an anchor.

The MACs see the two word streams as byte streams, 1,920 bytes a position, and take P bytes of each a cycle. The adder tree sums them in quads of four lanes and splits the quads where an output channel ends inside a cycle, so the datapath serves any P that is a multiple of four, 12 or 16. At P = 16 a channel is exactly one group of four words and nothing is split. At P = 12 three words are read in every four cycles, the previous word of each stream is held, and a 12-byte select of the held and the arriving word is registered ahead of the multipliers. A channel then ends at lane 3, 7 or 11. After lane 3 or 7 the next channel starts in the same cycle with its bias, and after lane 11 it starts in the next cycle. The phase ends one cycle after its last read. P stays at 16: the full synthesis gave 59,675 cells at P = 16 and 59,841 at P = 12, with 75,140 cycles a map at P = 12 (run r12).

Each frame carries its target number and acquisition count down the pipeline with its data, so the tail of one frame never takes the next frame's target. The clock gates follow each unit's own busy state (valid data in its pipeline, a non-empty sorter, a pending proposal beat), never the phase.

Frame schedule
~~~~~~~~~~~~~~

We count cycles from the first correlation read of frame N in steady state.

================= ==================================================================
cycle             event
================= ==================================================================
0                 first search and template read of N
28,899            last correlation read (4 groups x 289 positions x 25 taps = 28,900)
28,900            first plane and weight read of N, the search header of N + 1 may be
                  accepted
about 28,906      last plane word of N (position 288, group 3) written into plane bank 4
from 30,664       N + 1 loaded at the earliest (1,764 beats), requantization entries
                  read about ten cycles later
63,579            last pointwise read of N (289 x 120 = 34,680 = 554,880 / 16)
63,580            first correlation read of N + 1
about 63,720      decoder and sorter finish N, its eight proposals are sent
================= ==================================================================

The interval between correlation starts is therefore 28,900 + 34,680 = 63,580 cycles. At 1.06 GHz that is 60.0 us a map, or about 16,700 maps a second, which is about 2,080 frames a second for each target when all eight are tracked. A search packet takes 1,764 of the 34,680 pointwise cycles, so the NPU has about 32,900 cycles of slack to deliver the next one without stretching the interval.

The last plane word is written into bank 4 while the pointwise phase reads position 0 from bank 0, and the next frame's first plane write (position 0, about cycle 31 of its correlation) comes after every pointwise read of the previous frame has issued. The tail of N (about 140 cycles of decoding, inserts, box write-back and eight beats) ends long before the pointwise phase of N + 1, which waits for the sorter to hand N to the output buffer.

Memory layouts
--------------

Every bank is single ported. Parameters are never read from a bank in a phase whose main stream reads it every cycle.

+----------+---------------+-------------------------------+-----------------------------+--------------------------------+
| group    | instances     | word address                  | bank and row                | contents                       |
+==========+===============+===============================+=============================+================================+
| search   | ``g_search``  | ``a = 4*pos + g`` (beat       | bank ``a[2:0]``, row        | 1,764 words, 221 in banks 0 to |
|          | 0 to 7        | number, 0 to 1,763)           | ``a[10:3]``                 | 3, 220 in banks 4 to 7         |
+----------+---------------+-------------------------------+-----------------------------+--------------------------------+
| template | ``g_template``| ``{t, w}``, ``w`` the beat    | bank ``t[2:1]``, row        | words 0 to 99 taps, 100 to 107 |
|          | 0 to 3        | number (0 to 127)             | ``{t[0], w}``               | requantization, 108 box        |
+----------+---------------+-------------------------------+-----------------------------+--------------------------------+
| plane    | ``g_plane``   | ``a = 4*p + g`` (0 to 1,155)  | bank ``a[10:8]`` (0 to 4),  | 1,156 words, bank 4 holds 132  |
|          | 0 to 4        |                               | row ``a[7:0]``              |                                |
+----------+---------------+-------------------------------+-----------------------------+--------------------------------+
| weight   | ``g_weight``  | ``w`` (0 to 127)              | both banks, bits 63:0 in 0, | words 0 to 119 weights,        |
|          | 0 and 1       |                               | 127:64 in 1                 | 120 to 127 biases              |
+----------+---------------+-------------------------------+-----------------------------+--------------------------------+

- Search. The bank is taken from the low address bits, so a region is spread over all eight banks, and every search packet writes each of them. A tap step moves the address by 4, so channel group ``g`` reads only banks ``g`` and ``g + 4``, and a correlation reads every bank. The bank was first taken from bits 10:8, which left bank 7 empty (Design review, LR-2).
- Template. Targets ``t`` and ``t ^ 1`` share a bank. A template packet waits while any search region is loaded or being correlated, so it never meets a correlation on its bank. The requantization words 100 to 107 of a target are read into registers before its correlation starts, while the template banks are idle. The box that frame control keeps is taken from the stream at the last beat when that beat carries ``s_axis_tlast``, and word 108 is not read.
- Plane. The requantizer writes the words in the group-outer order of the correlation, and the pointwise phase reads them position by position.
- Weight. The two macros are read and written together as one 128-bit word. The bias words are read into registers whenever a weight write or a core reset has marked them and no pointwise phase or weight write uses the banks, which is during a correlation or while a pointwise start waits.

The shipped models do not serve (one ORs writes into the old word, the other is an empty stub), so simulation uses the project's own models of both macros with the kit's pin names. Neither macro has a write mask, which is why a weight word is collected in a staging register and written whole.

Search and template delivery
----------------------------

A search word and its template word reach the lane registers three cycles after the edge at which the banks sample their addresses.

1. The bank read. The word is valid 240 ps after the clock (218 ps derated by 10%) and is captured in a 128-bit register beside the bank, in the pin channel.
2. The channel register drives the array, which selects the bank that was read (one of eight search banks, one of four template banks) into its register. The farthest channel is about 45 um along the band from the array, and a word can start up to 84 um up the channel, so the stage has under 150 um of wire.
3. The array register drives byte ``i`` to lane ``i``. Each lane needs only its own byte, so the fan-out is low and the stage is mostly wire along the band.

The template word follows the same three stages, so both arrive in lockstep without a skew buffer. The channel register stage holds 128 flops a bank, 1,536 in the west half. A macro holds its output while its enable is low, so if global routing shows congestion at the array, the select of each face-to-face pair can move into its channel, which halves the buses into the array.

Clocks and modes
----------------

============ ========= ========= =======================================================
clock        period    modes     source
============ ========= ========= =======================================================
``clk``      0.943 ns  func      core clock port, 1.06 GHz
``apb_pclk`` 10 ns     func      APB clock port, asynchronous to ``clk``
both ports   10 ns     shift     pulsed in phase by the tester, ``scan_en`` = 1 and
                                 ``test_mode`` = 1
============ ========= ========= =======================================================

Setup uncertainty is 30 ps on ``clk`` and in ``shift`` and 250 ps on ``apb_pclk``, and hold uncertainty 8 ps on both. In ``func`` each direction between the two clocks is bounded by a maximum delay of one period of the capturing clock, with clock latency ignored, and has no hold check. They are the request, acknowledge and status bits into ``rpn_sync`` instances and the buses that the handshake holds stable while they are sampled.

The handshake is four-phase. The APB side latches address, data and direction, raises the request and holds all of them until the acknowledge returns. The core sees the request at most three ``clk`` cycles after it rose (two synchronizer stages and the sampling edge), captures the address and data in that cycle and acknowledges once the access is done. The memory write of a weight word waits for the last read of a pointwise phase or bias load in progress, so that one access can be stretched by up to 554,880 / P + 1 cycles (34,681 at P = 16). A toggle handshake was not used because it makes a spurious request when one side resets with a toggle in flight.

The configuration registers are in the core domain as a staged set, which software writes and reads back, and an active set, which frames use. The APB side holds only the bus interface and the handshake, so an APB reset alone never changes what the core uses, and readback shows what the core holds.

Resets
------

Registers have synchronous resets, because the ASAP7 scan flops have no asynchronous reset. Each domain has its own ``rpn_reset_sync`` (``u_core_reset`` on ``clk``, ``u_apb_reset`` on ``apb_pclk``), and while ``test_mode`` is 1 each port drives its domain's reset directly. The synchronized core reset also forces every unit clock gate open, so gated registers see their reset.

A core reset alone does the following.

- It clears the core state listed in Interface of rpn_head (Resets), drops the packet in transfer on ``s_axis`` and can cut a proposal packet on ``m_axis``.
- ``s_axis_tready`` and ``m_axis_tvalid`` stay low, and an access to a core register completes with ``apb_pslverr`` = 1 while ``STATUS`` reads the core as in reset.
- The memories keep their contents. Weights survive and the biases are reloaded before the next pointwise phase. Every template is marked not valid, so search packets are dropped until templates arrive again.

An APB reset alone clears the APB side of the handshake and the access in progress, and holds ``apb_pready`` low. The core keeps processing frames with its staged and active sets unchanged. An access that has reached the core is done whole, and one that has not is not done at all, because the core captures the address and data in the first cycle in which it sees the request and the APB side holds them for at least one ``apb_pclk`` period. A weight write that waits for the memory when an APB reset withdraws its request is still written, but not acknowledged, so that its acknowledge cannot answer the next request. The next request is taken once that write is done. From a random state at power-up an APB reset alone can leave one arbitrary core access done, so both resets are applied together there.

Minimum lengths
~~~~~~~~~~~~~~~

The core reset must last until no request from before it can be seen after it. We add up the chain in ``clk`` cycles of 0.943 ns.

========================================================================= =========
step                                                                      cycles
========================================================================= =========
``u_core_reset`` asserts the synchronized reset                           2
the clock gate latches pass the forced enable                             1
the APB side sees the core reset (two ``apb_pclk`` stages plus up to one  32
period of phase, 30 ns) and withdraws its request
the core sees the request fall (two stages and the sampling edge)         3
total                                                                     38
========================================================================= =========

The length specified in Interface of rpn_head (Resets) is 64 cycles, which leaves 26 cycles of margin. It still holds with ``apb_pclk`` down to about 55 MHz, or with one more ``apb_pclk`` cycle in the APB state machine (49 cycles).

The APB reset needs the two edges of ``u_apb_reset``, one edge at which the synchronized reset clears ``req``, ``waiting``, ``patience``, the registered response (``ready_q``, ``error_q`` and ``rdata_q``) and the acknowledge synchronizer ``u_ack_sync``, and one more cycle in which the core sees the request fall and drops its acknowledge (at most four ``clk`` cycles, 3.8 ns). The acknowledge synchronizer then reads low once it is released, so the first access after the reset is not completed by the old acknowledge. This gives the four ``apb_pclk`` cycles of the interface. The APB reset does not clear the in-reset flag's synchronizer ``u_core_reset_sync``, so ``STATUS`` and the first core access after an APB reset see the core's actual reset state.

Scan
----

- Eight chains, ``scan_in[i]`` to ``scan_out[i]``, balanced within one flop. The chain length is the flop count divided by eight, which the scan insertion reports.
- The flow swaps each ``DFFHQNx1`` for ``SDFHx1`` and stitches by location. ``SDFHx1`` has only QN, so every stage inverts and the shift simulation expects the parity of each chain's length. The swap adds 25% to each flop's area (1.35 um against 1.08 um of width).
- The ``apb_pclk`` flops go at the end of chains, after the ``clk`` flops. A chain then crosses only from the later tree to the earlier one, which is safe for hold without a lockup latch.
- No chain ends on a synchronizer's first stage, because that flop's output would leave the block on ``scan_out`` without being synchronized.
- The unit clock gates take ``scan_en`` as their test enable, so every gate is open in ``shift``.
- In ``shift`` both clocks are timed together. The functional paths from ``apb_pclk`` to ``clk`` flops would ask for about 200 ps of hold each, because ``SDFHx1`` checks hold on D whatever ``scan_en`` is, and no scan path runs that way. The ``shift`` constraints therefore cut hold from ``apb_pclk`` to ``clk`` only, and keep the crossing from ``clk`` to ``apb_pclk`` timed, since the chains use it.

Floorplan
---------

The outline is 3:2 at 53% starting utilization with the macros counted.

===================================== ==================
item                                  area (um2)
===================================== ==================
17 x ``fakeram_256x128``, 16.72 x 84  23,876
2 x ``fakeram7_128x64``, 16.72 x 21.6 722
standard cells, first estimate        6,500
total                                 31,098
core at 53%                           58,676
===================================== ==================

A 3:2 outline of 58,676 um2 is 296.7 x 197.8 um, which we round to 297 x 198 um. Two macro rows of 84 um then leave a band of exactly 30 um. The synthesis of the frozen RTL gives 7,622 um2 of standard cells, so the floorplan sizes the core at (7,622 + 24,598) / 0.53 = 60,792 um2, which it snaps to sites and rows as 301.97 x 201.42 um (60,822 um2) in a die of 306.29 x 205.74 um (63,015 um2, within the specification's 63,600). The figures below use the first estimate of 6,500 um2, and the band is 29.6 um wide.

Every macro has its pins on one vertical edge on M4, with ``rd_out`` in the lower 37 um, ``wd_in`` from 39 to 76 um and the address, enables and ``clk`` in the top 6 um when placed R0. Only R0, MX, MY and R180 keep the pins on track. The obstructions cover M1 to M4, so M5 to M7 route over the macros.

- The macros stand in two rows flush with the north and south core edges, with the 30 um band between them. The band and the pin channels hold the logic.
- They are placed as face-to-face pairs around a 12 um pin channel, which holds the pair's first register stage and its hold cells. A pair is 45.44 um wide, and pairs stand back to back.
- North-row macros are R180 (pins east) or MX (pins west), south-row ones MY (pins east) or R0 (pins west), so that every macro's clock, address and enable pins are at the band.
- The weight pair is placed against the band. Flush with the south edge, the pins of ``fakeram7_128x64`` (``clk`` at 21.36 um, address from 19.5 to 20.4 um, R0) would be 62 um from the band.

=========== =========================================================== ===========================================
row         west half (x 0 to 136.3)                                    east half
=========== =========================================================== ===========================================
north       search 0, 1 | search 2, 3 | template 0, 1                   plane 0, 1 pair, plane 2 with its own
                                                                        channel
south       search 4, 5 | search 6, 7 | template 2, 3                   plane 3, 4 pair, weight 0, 1 pair against
                                                                        the band
=========== =========================================================== ===========================================

The correlation array sits in the band under the middle pairs of the west half, so that the outer search pairs and the template pairs are each one pair away. The ingress is at the west end of the band. The requantizer and pointwise branches are in the band among the plane and weight banks, and the decoder and sorter at the east end. A gap of about 24 um in the middle of each row carries the clock (north) and the south pins. The north row then takes about 234 um and the south row about 251 um of the 297 um, and the rest of each row is open for logic.

The placement has room to spare. The free area is 34,208 um2 against 6,500 um2 of cells. A pin channel holds 256 scan flops (93 um2) and 276 hold cells (20 um2) in 1,008 um2. A pair has 532 signal pins against about 770 vertical tracks on M3, M5 and M7 in its channel, and M5 to M7 over the macros add more. The largest load on the band is the buses into the array. The middle search pairs stand over it, the outer search pairs send 512 bits from the west and the template pairs 256 bits from the east, against about 1,100 horizontal tracks on M4 and M6 in 30 um.

============ ========== ====== ===========================================================
edge         ports      pins   spacing
============ ========== ====== ===========================================================
west         ``s_axis`` 135    within the band, about 0.2 um a pin on M4
east         ``m_axis`` 70     within the band, about 0.4 um a pin on M4
south        APB, scan, 102    through the 24 um gap of the south row, about 0.2 um a pin
             resets            on M5
north        ``clk``    1      middle of the edge, through the north gap
============ ========== ====== ===========================================================

The floorplan script finds the macros by their group names and places them from computed coordinates. We check it against the first placement and change it where the data flow or congestion says so.

Clock plan
----------

The targets are 350 ps of insertion from the ``clk`` port to every flop and SRAM clock pin and 80 ps of skew across all of them, at both corners. We plan for 300 ps and 60 ps. Our first estimate of this tree is 325 to 345 ps at SS, so insertion is a risk from the first tree on.

- The clock enters at the middle of the north edge, and a trunk drops through the north gap to the middle of the band.
- There the spine splits east and west along the band. Trunk and spine route on M6 and M7 at double width and spacing.
- The unit clock gates (``u_corr.u_cg``, ``u_pointwise.u_cg``, ``u_decode.u_cg``, ``u_sorter.u_cg`` and ``u_ingress.u_cg`` where it exists) sit on the spine at the head of their unit's branch, a copy of the gate for every 800 registers. Each gate hangs on the spine net whose arrival brings its registers nearest the mean of the free registers. The root net takes at most two gates, and any net takes a gate only while its slew stays within bounds, because five gates spread over the die on the root net broke the slew limit at their clock pins (run r14). The ``m_axis`` output register is on the ungated clock.
- Leaves that arrive 45 ps or more ahead of the latest leaf get an LVT delay buffer (``BUFx4``) at their driver, and slow leaves a stronger driver.
- Each leaf driver sits at its registers. The tree builder places a leaf buffer at a point of its H-tree, which under a gate whose registers lie in far groups (the ingress write data, at both ends of the band) left leaf buffers up to 64 um from their registers and broke the clock slew limit at TT (run r15). A leaf driver more than 10 um from the median of its registers moves there, a register more than 30 um from its driver moves to the nearest leaf of the same tree, and the long wire goes to the parent, which drives only buffer inputs.
- The farthest sink is about 84 um down and 150 um along the band from the port.
- The tree buffers are SLVT (``BUFx12f``, and ``BUFx24`` on heavily loaded nodes), and so are the unit clock gates (``ICGx4``). Clock wires are estimated with M5 and M6 resistance, because the platform's default of 51 ohm/um is for the lower layers.
- The registers on port paths are balanced to the mean arrival, not left early or late at the ends of the spine, because sign-off counts port budgets from the mean arrival and holds port registers close to it.

The fakeram models carry no internal clock latency, since their clock-to-output is counted from the pin. The SRAM clock pins are therefore balanced as 0 ps sinks with the flops, hung on the leaf of the register tree that serves their channel rather than on a separate macro tree. Every figure that rests on this is an estimate. The clock report gives insertion and skew by sink class (flops and each SRAM group) at SS and FF.

We plan no early clock for the SRAMs (Design review, DR-8). An advance of 30 ps at SS shrinks to about 18 ps at FF, where hold binds, and it adds to the 60 ps of flop skew, so it breaks the skew target and still leaves the SRAM inputs short of hold.

Power grid
----------

- Rails on M1 and M2 follow the rows.
- Straps on M5 (a pair every 2.7 um) and M6 (every 5.4 um) run over the logic, and M5 straps cross every macro to reach its M4 supply stripes.
- A mesh on M8 and M9, 1.6 um straps with one strap of each rail every 10 um, is joined to M6 by M7 strap pairs every 10.8 um. M8 and M9 carry power only, and signals route on M1 to M7. The first grid, with M7, M8 and M9 at 25.2 um, read 6.66% of static drop at the second full sign-off (run r08).
- The supplies are fed at the chip's bump sites, which we take as one VDD and one VSS site per 50 um in each direction, the VSS sites offset by half a pitch, each a 16 um square pad. About 24 sites of each rail fall on the core, and the mesh pitch puts at least one strap of each rail under every pad. Sign-off takes the pad as points 2 um apart along each strap of its rail under it.

For the drop analysis the macros draw 3.0 mW each (256x128) and 1.2 mW each (128x64), 53.4 mW in all, which is about 76 mA at the nominal 0.7 V, or about 3.2 mA a VDD site. These figures are estimates. The logic's share comes from the activity of the sustained workload run. The limit is 2.5% drop per rail, 17.5 mV at 0.7 V, and the sign-off IR run gives the figure against the bump sites.

Timing budget
-------------

The logic budget of a flop-to-flop path at SS follows from the period.

===================================================== =======
item at SS                                            ps
===================================================== =======
period                                                943
setup uncertainty                                     30
5% derate on a 700 ps path (35) and the unshared      about 50
clock (15)
clock-to-output and setup of an LVT flop              about 90
left for logic and wire                               about 770
===================================================== =======

- SRAM read. 218 ps derated by 10% is 240 ps. After 30 ps of uncertainty and about 45 ps of setup and clock derate, about 630 ps remain for the wire from ``rd_out`` to the channel register, which is under 40 um.
- SRAM inputs. Setup is 50 ps (55 derated), so a flop in the channel has about 770 ps to reach an input and can carry hold cells at no cost in setup.
- Tap accumulate and sorter insert. The product is registered before the 21-bit add, and the sorter's 16-bit compare, position select and shift are one cycle each. Both fit the 770 ps.
- Ports. Sign-off counts port budgets from the mean clock arrival, so the 380 ps ingress input delay leaves about 490 ps to the first ingress register and the 470 ps output delay about 370 ps from the proposal register.

An SRAM input needs 50 ps of hold at every corner. At FF an LVT flop gives about 30 ps and a hold cell ``HB2xp67`` about 20 ps. We budget one on each of the 2,492 SRAM inputs (17 x 138 and 2 x 73), which is 182 um2 at 0.073 um2 each. The cap is 10% of the cell area, about 650 um2 at the first estimate, so this budget takes 28% of it. Because the 8 ps hold uncertainty comes on top of the 50 ps, many inputs will need a larger delay cell or a second one. The cap allows about 3.5 cells of this size an input if nothing else needed hold cells, and the scan shift paths between neighbouring flops on one leaf take part of it. The clock report after the tree and after routing gives the hold-cell share at both corners.

Flops are LVT, and the clock tree and its unit gates are SLVT, apart from the LVT delay buffers of early leaves. Logic is RVT and LVT, with SLVT only on paths that need it, and SLVT stays within 35% of cells.

ECO 1: weight memory busy bit
-----------------------------

Release 1.2 adds ``CORE`` bit 2, which reads 1 while a pointwise phase or the bias load reads the weight memory (Interface of rpn_head, Registers). The frozen RTL, bench, constraints and flow stay as they are, so make rebuilds the release 1.1 database exactly. The change is made on a copy of that routed database in a build folder of its own.

RTL. ``rpn_frame_ctrl`` drives ``weight_busy = pw_phase || bias_loading``, the same condition that holds back ``weight_grant``, and ``rpn_apb_regs`` returns it in bit 2 of the ``CORE`` read data. The RTL and bench changes are patches in ``eco/``, which make applies to a copy of ``rtl/`` and ``tb/``. The patched copy is synthesized with the base synthesis script, and that netlist is the reference for equivalence.

Gate-level change. In the release netlist ``u_apb.read_hold[2]`` loads 0 when a ``CTRL`` or ``CORE`` read is taken, through its synchronous clear. We add the term

    T = active & !cap_write & (cap_addr == 0x005) & (pw_start | pw_reading | bias_loading)

and OR it into the flop's D input. When a ``CORE`` read is taken the old D is 0, so D becomes the busy condition, and in every other cycle D is unchanged. The term was derived by hand from the cone of bit 2 and the flops that it reads, all of which keep their names in the database. The scan flops give only QN, so the cells are a NOR3 (``active``, ``cap_addr`` bits 0 and 2), an AND5 and an AND4 (``cap_write`` and the other eight address bits), a NAND3 (the three busy flops), an AND4 that forms T, and an OR2 ahead of D: six cells and six new nets. Sixteen existing nets gain a load or lose one (the ten ``cap_addr`` outputs, ``active``, ``cap_write``, the three busy flops and the old D net), so 22 nets are touched.

Placement. Each new cell goes to the nearest run of free sites (filler cells only) at the mean position of the cells that it connects to. Only those fillers are removed, and the gaps left beside the new cells are filled again. No start cell moves, and the clock tree is not touched.

Routing. The detailed router routes every net that has a guide, and the guides of a freshly read database cover every net, so an incremental route on the read database reroutes all of them (run r06). We therefore make every signal net that the ECO does not touch special for the routing session and copy its wiring, exactly as drawn, into special wires, which the routers take as fixed shapes; its own wiring is detached and kept. Global routing then gives guides to the 22 touched nets alone, between M2 and M6. The detailed router does not hold a new wire to the corner spacing of a fixed special shape, and sign-off found such markers on M2 and M3 when every other net was held that way (run r17). So, before detailed routing, each held net whose wiring comes within 2 um of a touched net's guides is made regular again with a copy of its wiring and no guide: the router checks new wires against it like any routed wire, leaves routed nets alone in its first three passes, and never rips up a net that has no guide. The router writes back every routed net that it read, reordered and with patches of its own, so each of these nets gets its own wiring back after routing (run r18). Ten passes are run, since markers that the router reads on the release's clock wiring (its spacing rule against the supply rails) cannot be repaired and would keep it searching. After routing the copies are deleted and every held net is regular again with its own wiring. A rule check of its own then reads the routed database in a fresh session, where every net is an ordinary routed net, runs the router's checker around each touched net and fails on any marker that names one; on r17's database it reports the six corner-spacing markers that sign-off reported. The method is proved first on a scratch copy of the release database, judged by the nets whose wiring differs from the start against the nets touched (run r18). The database is saved before extraction, since extraction drops the router's patches (run r07).

Frozen layout. The touched nets use M2 to M6 in the release database and land on their pins with V1, whose shape on M1 counts as M1 (design review, EC-1). The ECO leaves M7, M8 and M9 and the cuts V6, V7 and V8 as they are, so the frozen check holds those layers to the start, with ports, pins, pin order, outline, the clock tree and the placement of every start cell.

Targets of the ECO. Cells added: the six logic cells (the frozen check does not count fill, which is removed and put back beside them). Cells removed: fillers only. Cells moved: 0. Nets rerouted: the 22 touched nets. Timing: setup and hold met at sign-off in both modes; the new paths run between flops on one clock, three or four gates deep, and the ECO timing step of the base flow (threshold swaps that keep footprint and pins) mends a hold miss if one appears.

Compact derivative
------------------

Release 2.0 adds a derivative of the release 1.2 head for a square slot of about 12% less area. It is the same function (the frozen RTL with the ECO 1 patches and the patched bench), synthesized and built from scratch in its own build folder (``build/rpn_head_compact``), with the top module ``rpn_head``. Clocks, modes, ports, port budgets, pin sides, the clock entry at the middle of the north edge, the layer rules and every clock, hold, SLVT and drop target are those of the 3:2 block. The die joins the limits as at most 56,200 um2.

Settings. Each outline has a settings file in ``flow/outline/``, read by the floorplan script, the floorplan check, the clock summary and the tree stage: utilization, aspect, channel width, halo, the rows of macro slots from west to east, the two named spaces (``clock`` in the north row, ``pins`` in the south row), and the tree's switches. A row is a list of pairs (two macros facing one 12 um channel), singles and spaces, one of which takes the rest of the row. The 3:2 file gives today's arrangement, and release 1.1 rebuilds from it byte for byte (``runs/r16_final_def.sha256``).

Sizes. The patched synthesis gives 7,639 um2 of standard cells beside 24,598 um2 of macros. At 60% the core is 53,728 um2, which snaps to 231.82 x 231.93 um (4,293 sites and 859 rows), in a die of 236.14 x 236.25 um (55,789 um2, against 63,016 um2 for the 3:2 block). A pair with its channel is 45.44 um wide and a row of macros 84 um tall, so the band between the rows is 63.93 um, about twice the 3:2 band.

=========== ========================================================================================
row         slots from west to east (core x in um)
=========== ========================================================================================
north       search 0, 1 (0 to 45.4) | search 2, 3 (to 90.9) | clock space (90.9 to 140.9) |
            template 0, 1 (to 186.4) | plane 0, 1 (to 231.8)
south       search 4, 5 | search 6, 7 | template 2, 3 (to 136.3) | pin space (136.3 to 157.7) |
            plane 3, 4 (to 203.1) | 12 um channel | plane 2 with its pins to the west (to 231.8)
above south weight 0, 1 (157.7 to 203.1, y 85.0 to 106.6), 1 um above plane 3, 4
=========== ========================================================================================

The floorplan as built is drawn in ``runs/r22_compact_floorplan.png`` (macros only).

- The 3:2 rows do not fit a 231.8 um row. The north row would need 239.2 um, and the south row had no room left for plane bank 2 or the pins (Design review, CD-1).
- The weight pair stands over plane pair 3, 4 in R0 and MY, so that its channel continues the plane pair's channel and it covers no channel mouth or pin space. The floorplan check holds a pair above the south row to a south pair (CR-2). It stands a halo (1 um) above the plane pair, because the lowest pin of a 128x64 (``rd_out[0]``) lies 48 nm above its edge, and set right on the plane pair its wire came within M4 spacing of the plane macro below, which the router could not repair (run r21).
- The clock space is 50.1 um wide and holds the die's centre line (die x 118.07), and ``clk`` enters at die x 118.5. The pin space is 21.3 um wide and holds the 102 south pins.
- The template banks now lie east of the search pairs, so the correlation array sits in the band between them. The read stage stays in each pair's channel, and the wire that matters is the one from the stage registers to the lanes, up to about 186 um from the farthest search or template channel (CD-5, CR-1). The first placement met it with room: the worst path from a search stage register to a lane has +454 ps and from a template stage register +460 ps at SS (run r20).

Tree. The trunk drops from the pin through the clock space to the middle of the band, and every leaf and gate rule of the 3:2 tree carries over. Two faults showed on this outline only, and both are fixed in the tree stage (run r20).

- The clock net repair left a wire buffer between the pin and the root at the middle of the sinks. With the root moved back under the pin, the clock ran down to the band and back, and the free registers' mean arrival rose from 221 to 317 ps at SS. The buffer is now taken out.
- The tree builder hung single registers on five inner nets. The leaf balance padded those nets as early leaves and so delayed the leaves below them, and the skew at SS reached 83 ps. These registers now move to the nearest leaf of their tree. The switch is on for this outline and off for the 3:2 one, whose tree stays as release 1.1 built it.

Grid. The grid rules are the 3:2 block's. The die holds 25 VDD and 20 VSS bump sites at the 50 um pitch, against 24 of each on the 3:2 die. The logic's power moves to 24.5% less free core, and each VSS pad carries about 20% more current, so we expected about 1.9 to 2.0% of drop (CD-4). Sign-off read 1.61% on VSS and 1.25% on VDD (run r22). The estimate scaled the 3:2 block's worst point by the current a pad carries, and the worst point does not follow that current. Sign-off's point voltages (the VSS and VDD voltage tables of runs r19 and r22) show that on both outlines the worst drop is local: it sits at the pins of a search bank at the west die edge (11.2 mV on the 3:2 die, 10.7 mV on the compact one, the banks at the same distance from the west bump column) or, on the compact die, at a trunk clock buffer in the band (11.3 mV). Such a point reads the current within a few tens of microns and its distance to the nearest pads, and the 50 um pitch keeps that distance. The current a pad carries shows in the spread of the logic instead: the median VSS drop at the logic's M1 pins rose from 1.82 mV to 2.64 mV (45%), while the 99th percentile fell from 7.8 to 7.4 mV. The sources of each outline are a generated file included only by that outline's sign-off configurations.

Result. The compact derivative is signed off (run r22, again in run r24 for release 2.0, and in runs r28 and r29 for release 2.1). In r29 setup is +13.1 ps at SS, hold +3.3 ps at FF, insertion at most 299.4 ps at SS and 222.1 ps at FF, skew 57.0 and 53.6 ps, hold cells 2.61% of cell area and SLVT 16.80% of cells (``runs/r29_compact_clock_report.txt``; r24's report is ``runs/r24_compact_clock_report.txt`` and r22's ``runs/r22_compact_clock_report.txt``). Release 2.0's compact builds differed from the tree stage on, in the mirror orientation of one or two cells that the stage's last step, the mirroring optimization, sets. That step took its candidates in an order that followed the memory addresses of nets; it now runs on a fresh load of the database (run r25), and three clean compact builds of release 2.1 give byte-identical final DEFs (runs r26, r28 and r29).

ECO 2: core reset flag out of the APB reset
-------------------------------------------

Release 2.2 takes the synchronizer ``u_core_reset_sync``, which carries the core's in-reset flag (``core_in_reset``) to ``apb_pclk`` for ``STATUS`` and the access sequence, out of the APB reset, as ``u_req_sync`` is on the core side. Stages cleared by the APB reset would read as a running core for two ``apb_pclk`` edges after every APB reset, whatever the core does, so a ``STATUS`` poll at power-up could end while the core was still in reset and the write after it fail. Without a reset the stages follow ``core_in_reset``, which the core reset sets, so two ``apb_pclk`` edges after the core enters reset they read 1 whatever the APB side does. An APB reset of minimum length (four ``apb_pclk`` cycles) holds those edges, so at power-up ``STATUS`` is known once ``apb_pready`` is released. Stages reset to 1 instead would read 1 for two edges after an APB reset alone, while the core runs.

The other crossings were checked for the same fault, a flag reset by the other domain's reset to a value that its own domain may not hold. ``u_ack_sync`` is reset by the APB reset to 0, and the acknowledge is 0 by the end of any APB reset, because the APB reset drops the request in its first edge and the core drops the acknowledge within four ``clk`` cycles of that. ``u_req_sync`` is in neither reset. The held bus and the read data are sampled only under the handshake.

RTL. ``rpn_apb_regs`` ties the ``rst_n`` input of ``u_core_reset_sync`` to 1. The change is ``eco/eco2_rtl.patch``, applied after the ECO 1 patches, and the bench's new checks are ``eco/eco2_tb.patch``. The ``apb_reset`` run of the patched bench ends with them: power-up trials with the core reset 64 to 364 ``clk`` cycles long, the resets at their minimum lengths with the write's setup phase 0.02 to 10 ns after the core leaves reset, an APB reset inside a long core reset, and an APB reset alone while the core runs. Every ``STATUS`` read whose value the specification fixes is judged, and every write must complete without ``apb_pslverr`` and read back. The bench already had twelve runs, the most that sign-off takes, so the checks join an existing run instead of a new one.

Gate-level change. In the release 1.2 database and in the compact database each synchronizer stage takes D from a NOR2 of the QN of the stage before (``core_in_reset`` for the first) and the inverted APB reset. ECO 2 moves the NOR2's reset input onto its data net. The gate then inverts QN, as the inverter of the resynthesized patched RTL does, so no cell is added, removed, moved or resized. Three nets are touched: the two data nets, which gain a load, and the buffered net of the inverted APB reset that feeds both gates, which loses those two loads. They are routed again with the method of ECO 1, on M2 to M6.

Frozen layout and targets. The ECO is a metal-only change, so the frozen check holds the base layers (every cell in its place, fill included), ports, pins, pin order, outline and the clock tree to the start, and M7 to M9 with the cuts V6 to V8. The goals are 0 cells added, removed, resized and moved, and 3 nets rerouted. The ECO timing step runs as in ECO 1, and a threshold swap, which it makes only for a hold miss, would fail the resize goal.

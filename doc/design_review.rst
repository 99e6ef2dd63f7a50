Design review
=============

Before any design work the plan was reviewed by people who had no part in it. They worked concrete cases through it and reported only faults that they could show with a failing case. The plan was then fixed, and the table keeps each finding with the test or run that covers it.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-1
     - Sustained frames with clock gates tied to the phase. The last plane word (position 288, group 3) is written about 7 cycles after the last correlation read, and the last position's anchors, inserts, box update and proposal beats need about 140 cycles after the last pointwise read. Gated off at the phase change, the plane keeps stale channels and a held ``m_axis_tvalid`` repeats a beat. Waiting for the drains instead gives about 63,705 cycles a map.
     - serious
     - Gates follow each unit's own busy state, and the ``m_axis`` output register is on the ungated clock. The next phase starts in the cycle after the last read of the shared memory. Each frame carries its target number with its data. The bench measures the steady-state interval between correlation starts.
     - ``+test=workload`` (``map_cycles``, back-to-back frames of two targets, anchors 1,440 to 1,444, ``m_axis_tuser``)
   * - DR-2
     - Biases and requantization entries read from banks that the main stream reads every cycle. Reading 8 bias words a position adds 2,312 cycles a map (65,892).
     - serious
     - Biases are loaded into registers during correlation and a target's requantization entries before its correlation, both counted in the area.
     - ``+test=workload`` (``map_cycles`` at the formula)
   * - DR-3
     - ``rst_n`` held for its minimum length while the ingress is at word 500 of a search packet. The ingress clock stays gated, its counter keeps 500, and the next packet is written from word 501. At power-up the gated flops stay X.
     - serious
     - The synchronized reset forces every clock gate open, and the minimum reset length counts the gate's latch.
     - ``+test=core_reset`` (core reset in mid-packet, next packet checked word by word), four-state reset simulation
   * - DR-4
     - An APB reset clears the held address, data and request at one edge while the core still sees the request for 2 to 3 ``clk`` cycles, so weight word 0 is written with zero.
     - serious
     - The core captures address and data in the first cycle in which it sees the request, at most 3 ``clk`` cycles after it rose, and the APB side holds them for at least one ``apb_pclk`` period. An access is done whole or not at all.
     - ``+test=handshake_apb`` (APB reset in each cycle of a weight write and of a commit)
   * - DR-5
     - Target 3 is re-acquired while its frame N is in flight. About 34,500 cycles later the sorter of frame N overwrites the new initial box with the old track's box.
     - serious
     - Each frame is stamped with its target's acquisition count, the box write-back is dropped when the count has changed, and the decoder takes the previous box at the start of the pointwise phase.
     - ``+test=interleave`` (re-acquisition with a frame in flight)
   * - DR-6
     - A weight reload of 512 APB writes started late in a correlation. The next pointwise phase computes with some words new and the rest old, and the error carries into later frames through the box. An anchor's width and height can be split the same way.
     - serious
     - Configuration writes go to a staged set that becomes active at a pointwise start after ``COMMIT``. ``HOLD`` holds every pointwise start while software rewrites the weights.
     - ``+test=reload`` (proposals match the model with either the old or the new set)
   * - DR-7
     - At P = 13 and 14, 554,880 / P is not whole. At P = 12 or 15 the 16-byte datapath needs whole words a channel, so P = 12 takes 52,020 cycles against 46,240.
     - serious if P < 16
     - P = 16. P = 12 or 15 only with a realignment buffer that keeps every MAC busy, and 13 and 14 are not used.
     - ``+test=workload`` at the built P
   * - DR-8
     - An early SRAM clock of 30 ps on top of 60 ps of flop skew is 90 ps, over the 80 ps target. At FF the advance is about 18 ps, and a flop-to-SRAM input still misses hold.
     - serious
     - No advance. SRAM clock pins are balanced with the flops within 60 ps, with one hold cell budgeted on each of the 2,492 SRAM inputs (182 um2, 28% of the cap).
     - clock report by sink class at SS and FF, with the hold-cell share after the tree and after routing
   * - DR-9
     - Targets 2 and 3 share template bank 1. A template for target 3 is still writing when target 2's correlation must start. A template for target 3 arriving behind a waiting frame of target 3 would replace the template that frame needs.
     - minor
     - A correlation start waits for a template packet that writes its bank. A template applies only to later search packets, so it is held until a waiting frame of its target has been correlated.
     - ``+test=interleave`` (both sequences)
   * - DR-10
     - ``fakeram7_128x64`` flush with the south edge puts its clock and address pins 62 um from the band.
     - minor
     - The weight pair is placed against the band, and the plan gives the small macro's pin map.
     - floorplan check (macro positions and orientations)
   * - DR-11
     - A core reset cuts a proposal packet without ``m_axis_tlast``.
     - minor
     - No change to the design. The integration notes state that the track manager drops such a packet.
     - ``+test=core_reset`` (core reset in mid-packet on ``m_axis``)
   * - DR-12
     - In ``shift`` both clocks are timed together, and the ``apb_pclk`` to ``clk`` functional paths ask for about 200 ps of hold at the D pins of ``SDFHx1``.
     - minor
     - The ``shift`` constraints cut hold from ``apb_pclk`` to ``clk`` only, with that reason, and keep ``clk`` to ``apb_pclk`` timed.
     - ``shift`` hold at FF in sign-off
   * - DR-13
     - A cell setting of 96,000, with sign-off's size ratio of 1.5, lets synthesis reach 144,000 cells without a failure.
     - no change
     - The ceiling guards against a runaway netlist, set at twice the estimate because synthesis settings alone move the count by half. The size is held by P, the 53% outline and the count reported against 48,000.
     - cell count against 48,000

Findings from later work
------------------------

Later work that changes the architecture gets the same review, and its findings are added here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - LR-1
     - Placed timing (run r01): ``s_axis_tuser`` reached ``s_axis_tready`` through the bank compare, 227 ps over the 380 + 380 ps port budget.
     - serious
     - Fixed. ``s_axis_tready`` depends on registers only, and any header waits while a region is loaded or correlated. No throughput is lost.
     - placed timing (r03), ``+test=interleave``, ``+test=backpressure``
   * - LR-2
     - The search bank is address bits 10:8, so search bank 7 never holds a word and the array selects among seven 128-bit buses where two would do.
     - minor
     - Fixed. The search bank is address bits 2:0 and the row bits 10:3, so a region fills all eight banks and each channel group reads only banks ``g`` and ``g + 4``.
     - Every run of the bench: through a trace in the 256x128 macro model, each search packet writes each bank with the words that this mapping puts there, and each correlation reads each bank in its order. With bits 10:8 every run fails at its first search packet (``search packet 2 wrote search bank 0 256 times, 221 expected``).
   * - LR-3
     - Four-state simulation of the stitched netlist: ``scan_out`` is unknown after reset, because seven chains end on APB data flops that have no reset, while the interface says ``scan_out`` is low in functional mode.
     - minor
     - Fixed. The stitch gates each ``scan_out`` with ``test_mode`` in an AND cell.
     - ``make xprop-sim`` on the routed netlist (run r08)

Cases from a second reading of the plan
---------------------------------------

A second reading of the plan against the requirements gave four cases where requests meet. Each got directed stimulus in a run of the bench, and each passes on the design as it stands, so the design was not changed; the specification now states each outcome. Each was also seen to fail with the fault that it targets put into a copy of the RTL (a Verilator build of the bench on the changed copy, seed 1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - LR-4
     - The plan has the decoder take the previous box at frame start. Frames of one target back to back would then start the next correlation, and take the box, about 120 cycles before the last write-back; and a frame of another target would change the box under the last anchors of the frame before it.
     - serious
     - Already handled. The box, target and acquisition count are taken at the pointwise start, which waits for the sorter to hand the previous frame to the output buffer, one cycle after its write-back. The specification now says so.
     - ``+test=workload``, last part: five frames back to back, three of one target in a row, two that keep last-position anchors followed by the other target. The case generator checks that a write-back one frame late gives other proposals. Faults: the box taken at the correlation start fails ``workload`` (its eighth frame) and passes ``backpressure`` and ``interleave``; the box changed under the decoder at the next correlation start fails ``workload`` and ``interleave``.
   * - LR-5
     - A weight update can give a frame new weights with the biases copied before it, when opened during a correlation; or change the weights of a pointwise phase that is running, when opened during it.
     - serious
     - Already handled. A weight write is granted only while no pointwise phase or bias load reads the memory, every granted write marks the biases for reload, and a pointwise start waits for the reload, the end of ``HOLD`` and any waiting write.
     - ``+test=workload``, last part: an update 10,000 cycles into a correlation, and one about 100 positions into a pointwise phase. The generator checks that each frame is the whole old or new set and differs from both mixes. Faults: a write granted during a pointwise phase fails ``workload`` and passes ``reload``; no bias reload after a write fails ``workload``.
   * - LR-6
     - With ``m_axis_tready`` low for a long time, the candidates of frame N + 1 could reach a sorter that still holds the unsent proposals of frame N.
     - serious
     - Already handled. The output buffer holds a finished frame, the sorter holds the next one, and a pointwise start waits until the sorter has handed its frame over, so the wait reaches the correlation and ``s_axis_tready``.
     - ``+test=backpressure``: four frames of two targets behind a stalled ``m_axis`` (output buffer, sorter, plane and search region full), a template held at its header, then every packet checked with its target. Fault: a pointwise start without the sorter condition fails ``backpressure`` and passes ``workload`` and ``interleave``.
   * - LR-7
     - After a core reset, an NPU that is not reset may go on with the rest of a cut packet, which an ingress without a length check would take as a new packet: a template with shifted taps, marked valid.
     - serious
     - Already handled. A packet is good only with ``s_axis_tlast`` on exactly the last beat of its kind, and the rest of a cut packet is always shorter, so it is discarded with one drop. The specification now states this outcome, and that the NPU holds ``s_axis_tuser`` over a packet. Weakness: an NPU that changed ``s_axis_tuser`` within a packet could make the 109-beat rest of a search packet look like a template; the head cannot tell.
     - ``+test=core_reset``, last part: a template cut at beats 40 and 1, a search cut at beats 900 and 1,655 (a rest of 109 beats), each rest sent after the reset, then a search before the next template. Faults: any ``s_axis_tlast`` ending a good packet fails ``core_reset`` in this part (its earlier parts pass) and ``errors``; packet state kept through the reset fails ``core_reset`` in its first part.

Besides these, one architecture change has been made since the review. The reviewed plan kept the configuration registers in the APB domain, with shadow copies in the core. They now live in the core domain as a staged and an active set, and the APB side holds only the bus interface and the handshake. With the registers on the APB side, an APB reset alone would have reset the configuration that the next frame takes, and a readback would have shown the APB copy rather than what the core holds.

Cases from the mutant check
---------------------------

Five mutants survived the bench of the first full pass. Each case below was aimed at the behaviour that its mutant breaks, and each test was seen to fail with the mutation put into a copy of the RTL. The mutant check then gave 29 of 30 and 19 of 20 in control logic.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - LR-8
     - A weight write granted in the last cycles of a correlation, with a pointwise start that does not wait for the bias reload, meets the first pointwise reads with bias words half loaded (``bias_done`` stuck at 1).
     - serious
     - Already handled. A pointwise start waits for the reload.
     - ``+test=reload``, last part: the last lane of bias word 122 written at four offsets around the end of a correlation. Each frame must match the old or the new word, at least one start must be held four cycles or more, and a held start must use the new word. Fault: ``bias_done`` stuck at 1 fails ``reload``.
   * - LR-9
     - Box heights whose leading one is at bit 2 (4 to 7) reach the decoder's LOG2, and no earlier frame had them (bit 1 of the leading-one position stuck at 0 survived).
     - minor
     - None needed.
     - ``+test=limits``, a designed frame with every kept box 100 x 6. Fault: bit 1 of the leading-one position lost fails ``limits`` and ``reload``.
   * - LR-10
     - A frame whose seventh anchor passes entry 5 of a list that holds six, and whose later anchors cannot push that entry out, so a wrong valid bit shifted into entry 6 reaches the proposals.
     - minor
     - None needed.
     - ``+test=limits``, the designed frame. The case generator checks that a sorter with that fault gives other proposals. Fault: ``greater[6]`` inverted in the valid shift fails ``limits`` and ``reload``.
   * - LR-11
     - The pointwise clock-gate enable stuck at 1, and the feedback of the decoder's ``record_last`` inverted.
     - none
     - No test. The first changes power only. Every register behind the gate has its own enable or is drained before the gate closes, and the bench may not reach into the design or bind to the gate cells, so no bench check sees it. The second toggles ``record_last`` on every decoder clock between the record and its use, 18 times, so the value read is unchanged and no output can change. Both stay listed as survivors.
     - mutant check (both survive)


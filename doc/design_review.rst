Design review
=============

The plan was reviewed independently before any design work, by working concrete cases through it. A fault was recorded only when a failing case showed it. The plan was then fixed, and the table keeps each finding with the test or run that covers it.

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

Review of the changes before RTL freeze
---------------------------------------

Three changes came after the plan was reviewed: the configuration registers moved into the core domain behind the four-phase handshake, the search region was spread over all eight banks, and the pointwise datapath was made to serve P = 12 as well as 16. The changed parts of the plan and the interface were reviewed independently against the requirements, by working cases through them for about ten minutes, and six serious faults were found. The bank mapping, the P = 12 byte offsets and the throughput figures were walked through and gave no fault. Each test below was seen to fail with the fault that it targets put into a copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - FR-1
     - A lane 3 weight write issued during a pointwise phase waits for the memory, and an APB reset withdraws its request. The next core access (a ``STRIDE`` write) raises a new request while the core still waits, so when the weight write is done its acknowledge would answer the ``STRIDE`` write, which would complete with OKAY and never be done.
     - serious
     - Already handled. The core marks a request that falls while its access runs as withdrawn, writes the word without an acknowledge, and takes the next request after it. The specification now says that the first core access after such an APB reset waits for the earlier write, up to 554,880 / P + 1 cycles.
     - ``+test=apb_reset``, last part: a lane 3 write 2,000 cycles into a pointwise phase under traffic, withdrawn by a 4-cycle APB reset. The ``STRIDE`` write made in the first cycle after the reset completes after the phase's last read and reads back 16, and the next frame uses the word. Fault: an acknowledge without the withdrawn condition fails ``apb_reset`` (``read of 020 gave 00000009, expected 00000010``).
   * - FR-2
     - The plan loads the biases during a correlation. A weight write that completes after the correlation's last read, while the pointwise start waits on ``HOLD`` or on a stalled ``m_axis``, would mark the biases, the start would wait for them and the load for the next correlation, so the head would hang.
     - serious
     - Already handled. The bias load starts whenever the biases are marked and no pointwise phase or weight write uses the banks, which includes the wait before a pointwise start. The plan and the specification now say so.
     - ``+test=backpressure``, last part: the last 16 words of a new set written after the correlation's last read under ``HOLD``, and one bias word written after a correlation's end behind a stalled ``m_axis`` with the output buffer and sorter full. Each frame uses the new weights and biases whole. Fault: a bias load limited to correlations hangs both halves (watchdog), and ``workload``, ``apb_reset`` and ``reload`` too.
   * - FR-3
     - A core reset between the lane writes of a weight word clears the staging word. Lanes 2 and 3 written after it then store a word with lanes 0 and 1 zero, and every response is OKAY, so software cannot tell.
     - serious
     - Fixed. A lane 3 write goes to the memory only when lanes 0, 1 and 2 were each written since the last lane 3 write and the last core reset; otherwise it completes with ``apb_pslverr`` = 1 and writes nothing.
     - ``+test=handshake_core``, last part: a 64-cycle core reset after lane 0, 1 and 2 of three words, the other lanes written after it, and a fourth word with lanes 0, 1 and 3 after a core reset. Each lane 3 write answers pslverr and the next frame shows the old words; the words written whole then show in the frame after. Faults: ``weight_req`` without the lane condition fails ``handshake_core``; lane 2 marked written by the reset (a surviving mutant) fails it too.
   * - FR-4
     - The specification said that an access meeting a core reset completes with ``apb_pslverr`` = 1 and has no effect. A lane 3 write whose memory write happens just before the reset acts is answered with pslverr, because the APB side sees the core in reset before the acknowledge, but the word holds the new value.
     - serious
     - Specification corrected. A lane 3 write that fails in a core reset may have written its word, which holds the old or the new value, so software writes it again. A core register access that fails so has no effect.
     - ``+test=handshake_core``, sixth batch: ``rst_n`` asserted 16 to 21 cycles after the setup phase of six lane 3 writes. OKAY pins the new word, pslverr allows either, and a word with cleared staging lanes matches no outcome. Faults: a write dropped in the reset cycle but acknowledged, and a staging word cleared in the write cycle, fail the batch.
   * - FR-5
     - The specification failed core accesses "while ``clk`` is in reset", but the APB side learns of the reset through a synchronizer, so an access in the first ``apb_pclk`` cycles after the release could fail, and ``STATUS`` lags the core by up to three cycles.
     - serious
     - Specification corrected to the APB view, as the RTL behaves: an access whose access phase falls while ``STATUS`` bit 0 reads 1 fails, and one that opens then waits up to four ``apb_pclk`` cycles for it to fall and then completes normally.
     - ``+test=core_reset``, last part: three rounds of core accesses opened at each of ``apb_pclk`` edges 1 to 6 after ``rst_n`` rises, each after its own 64-cycle reset from a random ``clk`` phase. All complete with OKAY and take effect. Faults: a wait of one cycle, or none, for ``STATUS`` fails ``core_reset``.
   * - FR-6
     - A template for ``t`` is taken during the pointwise phase of a frame of ``t``. The specification said that the new box applies at once, so positions before the template's last beat would be scored against the old box and the rest against the new one.
     - serious
     - Already handled. The frame's box is taken at its pointwise start with its target and count. The specification now says that the frame in flight keeps that box for all its anchors and that the new box applies from the next frame of ``t``.
     - ``+test=interleave``, last part: templates for target 6 taken at the pointwise start, about 17,000 cycles in and about 34,400 cycles in. Each frame keeps its start box, its write-back is dropped and the next frame uses the new box. Fault: a decoder box that follows the live target box fails all three frames.
   * - FR-7
     - A ``COMMIT`` write that lands in the cycle of a pointwise start has no stated outcome. If the start's clear won, the commit would be lost.
     - minor
     - Already handled: the write's set wins. The specification now says that the start takes the set of an earlier pending commit and that this commit stays pending for the next start.
     - ``+test=handshake_apb``, last part: five ``COMMIT`` writes moved one cycle at a time across a pointwise start. The pending bit after each start agrees with the first frame that uses the new ``STRIDE``, and both outcomes occur. Fault: a commit lost in the start cycle fails ``handshake_apb``.
   * - FR-8
     - The plan gave the longest weight write as 34,680 cycles, the P = 16 figure without the write cycle.
     - minor
     - Corrected to 554,880 / P + 1 cycles (34,681 at P = 16), in the plan and the integration notes.
     - none needed
   * - FR-9
     - From a random state at power-up, an APB reset alone leaves the request flop at 1 for two ``apb_pclk`` edges, which the core can take as an arbitrary access.
     - minor
     - The plan now says that both resets are applied together at power-up, and that an APB reset alone from a random state can leave one arbitrary core access done.
     - ``+test=both_reset`` (both seeds) applies both resets from a random state
   * - FR-10
     - The plan said that at P = 12 the next channel starts in the same cycle as the one that ends. After lane 11 it starts in the next cycle.
     - minor
     - Wording corrected.
     - run r12 (bench at P = 12)
   * - FR-11
     - The trial synthesis at P = 16 is 24% over the 48,000 estimate, so the outline must come from the synthesized area.
     - minor
     - The floorplan sizes the core from the synthesized cell area at 53%, and the plan states the planned size from RTL freeze.
     - floorplan check in CI

Review of ECO 1
---------------

ECO 1 adds ``CORE`` bit 2 (weight memory busy) to the signed-off release 1.1 database. The requirements, the changed part of the interface (Registers, with the weight update procedure and its bound) and the ECO's plan (Plan of rpn_head, ECO 1) were reviewed independently by working cases through them for about ten minutes: a read that meets a pointwise start, ``HOLD`` and ``COMMIT`` around the poll, a core reset during the poll, a write that meets a bias load, the bound, the gate-level term, and the frozen layers. Two serious and five minor faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - EC-1
     - The plan froze M1. Every cell pin is on M1 and every touched net lands on its pins with V1, whose shape on M1 the frozen check counts, so each of the 22 touched nets changes M1 and the check fails however the router behaves.
     - serious
     - Fixed in the plan and the ECO configuration: the frozen layers are V6, M7, V7, M8, V8 and M9. The touched nets use M2 to M6 in the release database (V5 included), so M1 to M6 and V1 to V5 change on them only.
     - The frozen check of the ECO configuration, and the project's own comparison of the ECO database with its start (``scripts/eco_compare.py``), which fails when a net outside the touched set is rerouted.
   * - EC-2
     - The bench patch of the plan's first draft only added a blank line, so a design with bit 2 stuck at 0 (release 1.1) passed the bench and no case of the new rows was checked.
     - serious
     - The bench patch checks bit 2 in the ECO's runs as the specification states it, the weight update procedure and its bound, and the core resets around the poll (see the ECO run record).
     - The ECO configuration's bench, seen to fail on the unpatched RTL and with the bit taken from the pointwise phase alone; both are also planted as faults in the ECO configuration.
   * - EC-3
     - "The cycle in which the core takes the read" could be read as the capture cycle. With a pointwise start decided in that cycle the bit reads 1, since it is sampled one cycle later.
     - minor
     - Specification corrected: the bit shows the state in the cycle after the one in which the core captures the request.
     - The workload run aims ``CORE`` reads at the start of a pointwise phase, which the phase windows leave unjudged. The stream is released so that the setup edge falls early, midway and late in a clk cycle, and three reads sample the phase's first cycle (bit 2 = 1) and one the cycle of the decision (bit 2 = 0). A bit taken from ``pw_reading || bias_loading`` fails them and is planted as a fault in the ECO and compact configurations.
   * - EC-4
     - At P = 12 a pointwise phase ends one cycle after its last read, and bit 2 still reads 1 in that cycle, while the text said "to its last read".
     - minor
     - Specification corrected to "to its last cycle (at P = 12 one cycle after its last read)". The block is built at P = 16.
     - None at P = 16; the wording matches the RTL at both values.
   * - EC-5
     - If ``HOLD`` is lost during step 3 (a core reset, or another master's write of ``CTRL``), later words still write without an error, and a frame that starts before step 4 can use a mix of old and new words.
     - minor
     - Specification states the outcome and both causes: step 4 finds the loss, and such a frame's proposals are discarded by the track manager.
     - A core reset during the poll and between ``HOLD`` and the poll in the bench; the reset during step 3 is not run.
   * - EC-6
     - The general form of the bound, 4 + ⌈15 T\ :sub:`clk` / T\ :sub:`pclk`⌉, is short by one cycle for back-to-back accesses with a much slower ``clk`` (2.4 ns), where the falling acknowledge holds the next request back longer.
     - minor
     - The bound is stated for the specification's periods only (6 ``apb_pclk`` cycles), with its derivation.
     - The bench measures every lane 3 write after a poll against 6 cycles at the specification's periods; slower clocks are not run.
   * - EC-7
     - The ECO configuration had no ``[frozen]`` table and no targets, so the frozen check and the change figures of the plan would never run.
     - minor
     - Added: the start is the copy of the release database, with ports, pins, pin order, outline, clock tree and placement kept, the layers of EC-1, and goals on cells added, cells moved and nets rerouted.
     - The ECO configuration's frozen and goals checks.

Cases that were worked and held: a read sampled in the cycle in which a pointwise start is decided reads 0, and one in the next cycle reads 1; a poll that shows bit 1 = 1 and bit 2 = 0 can never meet a pointwise start; ``HOLD`` written in the cycle of a pointwise start lets the start go ahead and the poll shows 1 until its end; a pending commit and ``COMMIT`` written during the poll; a core reset during the poll and between ``HOLD`` and the poll; a bias load armed by the previous write or by a core reset; the bound at the specification's periods; an APB reset during step 3; the gate-level term in every cycle; and the placement rule.

Review of the compact derivative
--------------------------------

The requirements and the plan's sections on the floorplan, the clock tree, power and the compact outline were reviewed independently, together with the five findings already made on the compact plan (CD-1 to CD-5). Cases were worked through by arithmetic for about ten minutes: the two macro rows against the 231.77 um core row, the pin windows, the search and template read wires at SS, the clock channel and the farthest clock sink, and the current per bump. No serious fault and two minor faults were found beyond CD-1 to CD-5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - CD-1
     - With a 12 um clock channel centred on core x 115.9, the north row keeps 19.0 um on each side of the channel, which is 9.7 um short of plane bank 2 as a single with its channel (28.72 um). The south row already held five slots (227.2 um) because the weight pair sat inside it at y = 62.4 um, so neither plane bank 2 nor the 102 south pins had room.
     - serious
     - The weight pair is moved into the 63.7 um band. The south row holds search 4,5 and 6,7, template 2,3, the pin gap, plane pair 3,4 and plane bank 2 as a single (222.5 um).
     - The compact floorplan stage and its floorplan check in CI (``compact-floorplan-check``)
   * - CD-2
     - The floorplan check and the clock summary carry rules that only hold for 3:2. Template banks 0, 1 and 3 lie east of the core middle, the south pin window between the last search or template macro and the first plane macro is empty, and both scripts expect 53%, so the compact fails at 60%.
     - serious
     - One settings file per outline is read by the floorplan script, the check and the clock report. The check tests group order along each row, pin windows in named gaps, a clock channel over the clock pin, and the variant's utilization and aspect. The 3:2 settings keep today's values.
     - The floorplan check on both outlines in CI, seen to fail on a compact outline with the first two north slots swapped and the utilization 7 points off (``compact-floorplan-check-bad-input``)
   * - CD-3
     - Both outlines would read the single power-source file of the 3:2 configurations. On the compact die 4 VDD and 8 VSS of those pads lie outside the edge and the y = 225 um row is absent, while writing the compact points into that file breaks the 3:2 check.
     - serious
     - A generated power-source file per outline is included only by that outline's configurations, and the generator and its check take the file as an argument.
     - The power-source check of both outlines in CI, each seen to fail on a moved point, and the compact grid seen to fail against the 3:2 file
   * - CD-4
     - The drop was scaled by the die ratio alone. The logic's 76.8 mW sits on 24.5% less free core and each VSS pad carries 20% more current (9.3 mA against 7.75 mA), so the drop is near 1.9 to 2.0% rather than 1.8%, and the chip's share above the bumps shrinks from 0.9% to about 0.5%.
     - minor
     - The plan figure is corrected, and the integration notes give the compact drop and the share that remains for the chip.
     - Static IR drop of the compact at sign-off (run r22): 1.61% on VSS and 1.25% on VDD, below the expected 1.9 to 2.0%
   * - CD-5
     - With the template banks east of the search pairs, the wire from the farthest template channel to the array grows to about 177 um, against under 150 um in the 3:2 block.
     - minor
     - The array is placed between the search and template banks, and the read path is worked out before the first placement. The fallback puts template pair 0,1 in the west part of the north row with the clock brought down a pair's pin channel on the centre line.
     - Placed timing of the correlation read path at SS in the first compact placement (run r20): +454 ps from a search stage register to a lane and +460 ps from a template stage register
   * - CR-1
     - The 177 um figure covers only the template side. The channels of search pairs 0,1 and 4,5 are centred at core x 22.72 and that of template pair 0,1 at core x 163.61, 140.9 um apart, and ``rd_out`` lies up to 115.8 um from the band middle in either row. An array 177 um from the template channel (core x 102.4) is 195.5 um from search pairs 0,1 and 4,5, and no array position does better than 186.3 um to both (core x 93.2, at the east end of search pair 2,3). The path still closes, because 196 um of M5 (19.0 ohm/um, 0.172 fF/um) adds about 63 ps of wire delay, or 108 ps at the platform's default signal RC, against the 913 ps left of the 943 ps period after uncertainty.
     - minor
     - The plan states the worst read wire as about 186 um from the search side and centres the array near core x 93. The first placement reports the wire from every search and template channel to the lanes.
     - Placed timing of the correlation read path at SS in the first compact placement, search and template sides each (run r20): +454 ps and +460 ps
   * - CR-2
     - The slot of the weight pair in the band is not fixed, and most slots against the south row block a channel. East of the pin gap, the free lengths of the row's north edge between channel mouths are 16.72, 33.44 and 9.29 um, and at most 42.73 um with the row's slack moved between plane 4 and plane 2, against 45.44 um for the weight pair. A pair placed beside the planes therefore covers the mouth of a plane channel or the pin gap, and the channel's register stage, hold cells and the planes' clock, address and enable nets then reach the band only over the weight macros on M5 to M7.
     - minor
     - The weight pair is placed directly over plane pair 3,4 (core x 148.32 to 193.76, y 84.0 to 105.6) in R0 and MY, with its pin channel on the plane pair's channel. This works because ``fakeram7_128x64`` is as wide as a 256x128 macro (16.72 um). The settings give this slot, and the floorplan check rejects any macro over a channel mouth or a pin gap.
     - The compact floorplan check, seen to fail with the weight pair at the east end of the band (``compact-floorplan-check-band-input`` in CI)

Cases that were worked and held: the north row, where four pairs take 181.76 um and leave a 50.0 um clock channel from core x 90.88 to 140.89 that is centred on 115.9 um; the south row at 222.48 um, which leaves 9.29 um; the 102 south pins at two M5 tracks of 48 nm each (9.8 um in a gap of at least 12 um); the stream pins in the 63.66 um band on the west and east edges; ``clk`` at die x 118.05 inside the clock channel; a tree path of about 334 um to the farthest present sink (trunk 118 um, spine 101 um, channel 116 um) against about 332 um in the 3:2 block; the 25 VDD and 20 VSS bump sites, which follow the 3:2 pattern; 9.3 mA per VSS pad from 186 mA at 0.7 V; and a worst west-column VSS pad current about 1.23 times its 3:2 figure, which is close to the factor of 1.2 in the plan's drop estimate.

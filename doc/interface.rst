Interface of rpn_head
=====================

The head takes int8 feature packets on ``s_axis``, keeps the templates of up to eight targets, correlates each search region with its target's template and sends the eight best proposals of every frame on ``m_axis``. Configuration and pointwise weights are written over APB on ``apb_pclk``. This note gives every port, packet, register and number that a testbench needs. All fixed-point values are two's complement where signed, and ``>>>`` is an arithmetic shift that rounds toward minus infinity.

Ports
-----

=================== ====== ========= =====================================================
port                dir    clock     function
=================== ====== ========= =====================================================
clk                 in               core clock, 1.06 GHz
rst_n               in     clk       core reset, active low
apb_pclk            in               APB clock, 100 MHz, asynchronous to ``clk``
apb_presetn         in     apb_pclk  APB reset, active low
s_axis_tdata[127:0] in     clk       feature word, byte ``i`` (bits ``8i+7:8i``) is lane ``i``
s_axis_tvalid       in     clk       AXI4-Stream valid
s_axis_tready       out    clk       AXI4-Stream ready
s_axis_tlast        in     clk       last beat of a packet
s_axis_tuser[3:0]   in     clk       bit 3 packet kind (1 template, 0 search), bits 2:0 target
m_axis_tdata[63:0]  out    clk       proposal, see Proposal beat
m_axis_tvalid       out    clk       AXI4-Stream valid
m_axis_tready       in     clk       AXI4-Stream ready
m_axis_tlast        out    clk       eighth proposal of a frame
m_axis_tuser[2:0]   out    clk       target of the frame
apb_psel            in     apb_pclk  APB select
apb_penable         in     apb_pclk  APB enable
apb_pwrite          in     apb_pclk  write when 1
apb_paddr[11:0]     in     apb_pclk  byte address, bits 1:0 are ignored
apb_pwdata[31:0]    in     apb_pclk  write data
apb_prdata[31:0]    out    apb_pclk  read data, valid with ``apb_pready``
apb_pready          out    apb_pclk  access complete
apb_pslverr         out    apb_pclk  access failed, valid with ``apb_pready``
scan_en             in               scan shift enable, 0 in functional mode
test_mode           in               test mode, 0 in functional mode
scan_in[7:0]        in     clk       scan chain inputs
scan_out[7:0]       out    clk       scan chain outputs, low in functional mode
=================== ====== ========= =====================================================

The rules of this note hold for ``clk`` at 1.06 GHz and ``apb_pclk`` from 55 to 100 MHz. Other clocks are outside this specification.

A header beat is the first beat of a packet. The NPU holds ``s_axis_tuser`` at the packet's kind and target on every beat, and the head reads it on the header beat only.

Packets on s_axis
-----------------

A template packet has exactly 109 beats and a search packet exactly 1,764 beats. ``s_axis_tlast`` must be 1 on the last beat and only there.

Template packet (``s_axis_tuser[3]`` = 1), target ``t``:

=========== ============================================================================
beat        content
=========== ============================================================================
0 to 99     tap word ``k``: tap ``k / 4`` (``ky*5 + kx``), channel group ``g = k % 4``,
            lane ``i`` holds template channel ``16g + i`` as int8
100 to 107  requantization word ``j``: channels ``8j`` to ``8j + 7``, a 16-bit field each
            (channel ``8j + n`` in bits ``16n+15:16n``): bits 7:0 multiplier (unsigned),
            bits 12:8 shift (0 to 31), bits 15:13 ignored
108         initial box: bits 15:0 ``cx``, bits 31:16 ``cy`` (unsigned, 1/16 pixel),
            bits 43:32 ``w``, bits 59:48 ``h`` (unsigned, 1/16 pixel), other bits ignored
=========== ============================================================================

Search packet (``s_axis_tuser[3]`` = 0), target ``t``: beat ``k`` holds position ``k / 4`` of the 21 x 21 region (``y*21 + x``), channel group ``k % 4``; lane ``i`` is channel ``16(k % 4) + i`` as int8.

Beat ``k`` of a search packet is written into search bank ``k % 8`` (instance ``g_search[k % 8]``) at row ``k / 8``, so every search packet writes all eight banks and every correlation reads all eight. This is the only internal layout that the testbench checks, at the macros' pins.

Acceptance rules
~~~~~~~~~~~~~~~~

A packet is taken beat by beat once its header beat is accepted. ``s_axis_tready`` is low in these cases:

- while ``clk`` is in reset (from the first edge at which the synchronized reset is active to the edge at which it is released);
- at the header beat of any packet, while a search region is loaded and waiting for its correlation or is being correlated.

``s_axis_tready`` depends on no input of the same cycle. A template packet therefore also waits for a frame whose target has another template bank, which costs no throughput, since the next search packet can only be loaded after that correlation.

Once a header is accepted, every beat up to and including ``s_axis_tlast`` is accepted with ``s_axis_tready`` high, one per cycle while ``s_axis_tvalid`` is high.

Outcomes
~~~~~~~~

- A good template packet for ``t`` replaces its template, its 64 requantization entries and its box (the box becomes the initial box), increments its acquisition count and marks the template valid. The header beat marks the template not valid, so a packet that fails leaves target ``t`` without a template. A failed packet changes neither the box nor the acquisition count.
- A good search packet for a target with a valid template is one frame. A search packet for a target without a valid template is accepted in full and discarded, and the drop count increments.
- A short packet (``s_axis_tlast`` before the last beat) or a long one (no ``s_axis_tlast`` on the last beat) is discarded. A long packet is accepted up to and including the beat with ``s_axis_tlast``. Each discarded packet increments the drop count once, whatever its faults, within two ``clk`` cycles after its beat with ``s_axis_tlast``. A failed search packet starts no frame, and a failed template packet leaves the target without a template.
- Frames are processed in the order in which their search packets arrive. A template applies only to search packets that arrive after it.
- A core reset discards the packet in transfer, and the first beat accepted after the reset is a header beat. The NPU may restart its stream with a new packet. If the NPU is not reset and goes on with the rest of the cut packet, that rest ends with ``s_axis_tlast`` before the length of its kind, so it is a short packet: it is discarded, increments the drop count once, validates no template and starts no frame. In every case the beat after ``s_axis_tlast`` begins a new packet.

Frame processing
----------------

Correlation. For channel group ``g`` (outer loop, 0 to 3), output position ``(oy, ox)`` (0 to 16 each, position ``p = oy*17 + ox``) and tap ``(ky, kx)`` (inner loop, ``k = ky*5 + kx``), lane ``i`` (channel ``c = 16g + i``) accumulates::

    acc[c][p] = sum over ky, kx of  S[(oy+ky)*21 + (ox+kx)][c] * T[k][c]      (21-bit signed)

Requantization, with multiplier ``m`` and shift ``s`` of channel ``c``::

    r = (acc * m + (s > 0 ? 1 << (s-1) : 0)) >>> s
    X[p][c] = clamp(r, -128, 127)

Pointwise. Output channel ``o = 6a + j`` (anchor ``a`` = 0 to 4; ``j`` = 0 background, 1 foreground, 2 ``dx``, 3 ``dy``, 4 ``dw``, 5 ``dh``), with weights ``W[o][c]`` (int8) and bias ``B[o]`` (signed 20-bit)::

    sum = B[o] + sum over c of X[p][c] * W[o][c]
    v[o] = clamp(sum >>> PW_SHIFT, -32768, 32767)

Anchor decode, for anchor ``a`` at ``(ox, oy)``, with the frame's previous box ``(pcx, pcy, pw, ph)`` and the active configuration. The tables are given at the end of this section::

    d     = v[fg] - v[bg]
    n     = min(|d| >> 6, 31)
    score = d >= 0 ? SIG[n] : 256 - SIG[n]

    cx = clamp(pcx + ((ox - 8) * STRIDE << 4) + ((v[dx] * AW[a]) >>> 8), 0, 65535)
    cy = clamp(pcy + ((oy - 8) * STRIDE << 4) + ((v[dy] * AH[a]) >>> 8), 0, 65535)
    w  = min((AW[a] * EXP2(clamp((v[dw] * 369) >>> 8, -2048, 2047))) >> 8, 4095)
    h  = min((AH[a] * EXP2(clamp((v[dh] * 369) >>> 8, -2048, 2047))) >> 8, 4095)

    sz    = LOG2(w + ((w + h) >> 1)) + LOG2(h + ((w + h) >> 1))
    psz   = LOG2(pw + ((pw + ph) >> 1)) + LOG2(ph + ((pw + ph) >> 1))
    ratio = LOG2(w) - LOG2(h)
    pratio = LOG2(pw) - LOG2(ph)
    l     = min((|sz - psz| >> 1) + |ratio - pratio|, 2047)
    q     = EXP2(l) - 256
    e     = min((q * PEN_K) >> 8, 2048)
    pen   = EXP2(-e)
    pscore = (score * pen) >> 8

    win   = (HANN[ox] * HANN[oy]) >> 8
    final = pscore * (256 - WIN_INF) + win * WIN_INF

``LOG2(x)`` for an unsigned ``x``: 0 when ``x`` is 0; otherwise, with ``b`` the position of the leading one and ``f = ((x << 4) >> b) & 15``, it is ``256*b + L[f]``.
``EXP2(t)`` for ``t`` in -2048 to 2047: with ``b = t >>> 8`` and ``f = t & 255``, it is ``E[f >> 4] << b`` for ``b >= 0`` and ``E[f >> 4] >> -b`` otherwise.

Tables (the quotients in these tables are real, and each value is rounded to the nearest integer, halves away from zero):

- ``SIG[n] = min(255, 256 / (1 + exp(-n/4)))`` for ``n`` = 0 to 31
- ``E[i] = 256 * 2^(i/16)`` for ``i`` = 0 to 15
- ``L[i] = 256 * log2(1 + i/16)`` for ``i`` = 0 to 15
- ``HANN[i] = 256 * (0.5 - 0.5 cos(2 pi i / 16))`` for ``i`` = 0 to 16

Anchor number ``n = 5p + a`` orders the 1,445 anchors of a frame, position first.

Sorting. The sorter keeps the eight anchors with the largest ``final``. A later anchor enters ahead of a kept one only if its ``final`` is strictly larger, so among equal scores the lower anchor number ranks first, and an anchor equal to the eighth kept one does not enter. At the end of the frame the eight are sent best first, and the best one's box ``(cx, cy, w, h)`` becomes the target's box, unless a good template packet for the target has completed since the frame's pointwise phase started (its acquisition count has changed).

The previous box and the acquisition count of a frame are those of its target at the start of its pointwise phase. That start waits until the sorter has handed the previous frame to the output buffer, one cycle after that frame's box write-back, so a frame that follows a frame of its own target without a gap takes the box that this frame wrote back, and the last anchors of a frame are decoded with its own box. The output buffer holds one frame besides the beat on ``m_axis``, so the sorter hands it the next frame once the last beat of the frame before is on ``m_axis``, before that beat is taken. The configuration of a frame (``STRIDE``, ``PW_SHIFT``, ``PEN_K``, ``WIN_INF``, the anchor shapes, the weights and biases) is the active set at the start of its pointwise phase.

Proposal beat
~~~~~~~~~~~~~

Each frame gives one packet of eight beats, ``m_axis_tlast`` on the eighth, ``m_axis_tuser`` holding the target.

=========== ===================================================
bits        field
=========== ===================================================
15:0        ``cx``, 1/16 pixel
31:16       ``cy``, 1/16 pixel
43:32       ``w``, 1/16 pixel
55:44       ``h``, 1/16 pixel
63:56       ``final >> 8``
=========== ===================================================

``m_axis_tvalid`` stays high with its beat unchanged until ``m_axis_tready`` is high. ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` are 0 while ``m_axis_tvalid`` is low, and ``apb_prdata`` and ``apb_pslverr`` are 0 except while ``apb_pready`` is high. ``m_axis_tvalid`` is low while ``clk`` is in reset, and a core reset can cut a packet before ``m_axis_tlast``; the track manager drops such a packet.

Throughput
~~~~~~~~~~

Only the issue of memory reads is serialized. A frame's correlation issues one search and one template read a cycle for 28,900 cycles, and its pointwise phase runs for 554,880 / P cycles (34,680 at P = 16), with one plane and one weight read in each cycle at P = 16 and in three of every four cycles at P = 12. The pointwise phase starts in the cycle after the frame's last correlation read, and the next frame's correlation starts in the cycle after the pointwise phase's last cycle, so a sustained stream gives one map every 28,900 + 554,880 / P cycles (63,580 at P = 16, 75,140 at P = 12). The next search packet is loaded during the pointwise phase.

A correlation starts when its search region is loaded, its requantization entries have been read (about ten cycles after the last search beat), no template packet is writing its template bank and the previous frame's pointwise phase has reached its last cycle. A pointwise phase starts when its correlation has issued its last read, the sorter has handed the previous frame to the output buffer, the biases are loaded and no weight update holds it (``HOLD``).

Registers
---------

The core registers (``CTRL`` to ``ANCHOR 4``) and weight writes are in the core domain. An access to them is carried to ``clk`` by a four-phase request and acknowledge handshake and completes with ``apb_pready`` a few ``apb_pclk`` cycles after its access phase begins, except for a weight write that waits for the weight memory (see Weights). An access to a core register, or a weight write, whose access phase falls while the APB side sees the core in reset (``STATUS`` bit 0 reads 1) completes with ``apb_pslverr`` = 1. ``STATUS`` bit 0 follows the core reset through a synchronizer, so it rises and falls up to three ``apb_pclk`` cycles after the core domain enters and leaves reset. The APB reset does not clear this synchronizer, so bit 0 shows the core's reset state from the first access after an APB reset (1 for a core in reset, 0 for a running core). An access that opens while ``STATUS`` bit 0 is 1 waits up to four ``apb_pclk`` cycles for it to fall, and completes normally if it does. ``ID``, ``STATUS``, reads of the weight window and every unused address are answered by the APB side with no wait state. Reads of unused addresses return 0 and writes to them are ignored, and neither fails. Writes to ``ID``, ``STATUS`` and ``CORE`` are ignored. ``apb_prdata`` is 0 with ``apb_pslverr`` = 1. ``CTRL`` reads ``HOLD`` in bit 1 and 0 in bit 0, and a write with ``COMMIT`` = 0 leaves a pending commit pending. While ``apb_pclk`` is in reset, ``apb_pready`` is low.

Intermediate values of every formula above are exact: the hardware carries enough bits that nothing wraps.

========== ========= ==== ========================================================= ================
address    name      type fields                                                    reset
========== ========= ==== ========================================================= ================
0x000      ID        RO   ``0x52504E01``                                             ``0x52504E01``
0x004      STATUS    RO   bit 0: core domain in reset                               follows core
0x010      CTRL      RW   bit 0 ``COMMIT`` (write 1, reads 0), bit 1 ``HOLD``        0
0x014      CORE      RO   bit 0 commit pending, bit 1 hold, bit 2 weight memory       0
                          busy (release 1.2 on), bits 15:8 template valid by
                          target, bits 31:24 drop count (saturates at 255)
0x020      STRIDE    RW   bits 7:0, pixels between output positions                 8
0x024      PW_SHIFT  RW   bits 3:0                                                  6
0x028      PEN_K     RW   bits 15:0, penalty gain, 1/256                            16
0x02C      WIN_INF   RW   bits 7:0, window influence, 1/256                         107
0x040+4a   ANCHOR a  RW   bits 11:0 ``AW[a]``, bits 27:16 ``AH[a]``, 1/16 pixel      see below
0x800+     WEIGHT    WO   word ``w`` lane ``q`` at ``0x800 + 16w + 4q``              none
========== ========= ==== ========================================================= ================

Bits that the table does not name read 0, and writes to them are ignored. The anchors reset to (1792, 576), (1408, 704), (1024, 1024), (704, 1408) and (576, 1792) for ``a`` = 0 to 4.

Configuration. Writes to ``STRIDE``, ``PW_SHIFT``, ``PEN_K``, ``WIN_INF`` and the anchors change the staged set, which reads back at once. A write of ``CTRL`` with ``COMMIT`` = 1 marks a commit pending, and the staged set, as it stands at the start of the next pointwise phase, becomes the active set. That start clears the pending bit. ``HOLD`` = 1 holds the start of every pointwise phase; a write with ``HOLD`` = 0 releases it. Software opens an update with ``HOLD`` = 1 and closes it with one write of ``COMMIT`` = 1, ``HOLD`` = 0.

Weights. The weight memory is 128 words of 128 bits: words 0 to 119 hold ``W``, word ``4o + g`` with lane ``i`` (bits ``8i+7:8i``) holding ``W[o][16g + i]``; words 120 to 127 hold the biases, word ``120 + j`` with the 32-bit field ``n`` holding ``B[4j + n]`` in bits 19:0 (bits 31:20 are ignored; ``B[30]`` and ``B[31]`` are unused). A write of lane ``q`` stores 32 bits in a staging word; a write of lane 3 writes the staging word to word ``w`` of the memory. Software writes lanes 0 to 3 of a word in order. A lane 3 write writes the memory only if lanes 0, 1 and 2 have each been written since the last lane 3 write and the last core reset; otherwise it completes with ``apb_pslverr`` = 1 and writes nothing. Either way the next word starts with no lane written. The memory write waits while a pointwise phase or the bias load reads the memory, so a weight write issued during a pointwise phase completes after it. Writes of lanes 0 to 2, and a refused lane 3 write, never wait for the memory. Weights are not cleared by either reset, and their contents at power-up are undefined, so software loads them before the first frame. The staging word is cleared by the core reset. Reads of the weight window return 0. A weight write also marks the biases for reload before the next pointwise phase.

``CORE`` bit 2 reads 1 when, in the ``clk`` cycle after the one in which the core captures the read request, a pointwise phase or the bias load reads the weight memory, and 0 otherwise. It is 1 exactly in the cycles in which a lane 3 write would wait for the memory. A pointwise phase holds the memory from the cycle after its start is decided to its last cycle (at P = 12 one cycle after its last read), and the bias load for 11 cycles from the cycle after it is decided. A read taken in the cycle in which a pointwise start is decided reads 0, and a lane 3 write that reaches the memory in that cycle goes ahead of the start. Release 1.1 reads 0 in this bit.

Weight update. From release 1.2 on, software can keep the APB bus free of the long wait:

1. Write ``CTRL`` with ``HOLD`` = 1.
2. Read ``CORE`` until a read completes without ``apb_pslverr`` and shows bit 1 = 1 and bit 2 = 0. A read that shows bit 1 = 0 (a core reset has cleared ``HOLD``) is followed by step 1 again. A read with ``apb_pslverr`` = 1 returns 0 and ends nothing.
3. Write the weight words, lanes 0 to 3 each.
4. Read ``CORE``. If bit 1 reads 0 or the read fails, ``HOLD`` was lost during the update (a core reset, or another master's write of ``CTRL``): start again from step 1. A frame whose pointwise phase started after ``HOLD`` was lost may have used a mix of old and new weight words, and its proposals are discarded by the track manager.
5. Write ``CTRL`` with ``COMMIT`` = 1 and ``HOLD`` = 0.

After step 2 no pointwise phase can start until ``HOLD`` is cleared, and the only memory reader left is a bias load, which every granted weight write arms and which starts in a cycle in which no lane 3 write waits. A bias load reads the memory for 11 ``clk`` cycles, so the memory write of a lane 3 write waits at most 11 ``clk`` cycles. At the clocks of this specification a core access that does not wait has ``apb_pready`` high in the fourth ``apb_pclk`` cycle of its access phase, and in the fifth when the previous core access completed in the cycle before its setup phase, since the core's acknowledge of that access falls within five ``clk`` cycles and its synchronizer then holds the new request back one cycle. Eleven ``clk`` cycles of wait (10.4 ns) add at most one cycle more. A weight write issued after step 2, while ``HOLD`` holds, therefore has ``apb_pready`` high at most in the sixth ``apb_pclk`` cycle of its access phase. The bound does not hold across a core reset, which clears ``HOLD`` and the staging word; step 4 finds such a reset.

Resets
------

Each domain has its own reset synchronizer. The reset acts two clock edges after it is asserted and is released two edges after it is removed, so a reset must be held for its minimum length in its own clock's cycles.

================ ================== ================================================================
reset            minimum length     what it clears
================ ================== ================================================================
``rst_n``        64 ``clk`` cycles  every core register: frames, templates marked not valid, boxes (to 0),
                                    acquisition counts, staged and active configuration, commit and
                                    hold, drop count, the sorter and the output buffer. The memories
                                    keep their contents, so the weights survive and the biases are
                                    reloaded from them.
``apb_presetn``  4 ``apb_pclk``     the APB side of the handshake and the access in progress
================ ================== ================================================================

The core reset's length covers its synchronizer, the clock gates' latches, and the time for the APB side to see the core reset and withdraw a request (up to three ``apb_pclk`` cycles through a synchronizer, then three ``clk`` cycles back, about 38 ``clk`` cycles in all at 100 MHz), so no request from before the reset is seen after it.

Access in flight. The core captures the address and data of a request in the cycle in which it first sees it, at most three ``clk`` cycles after it rose, and the APB side holds them for at least one ``apb_pclk`` period. A core access that has reached its access phase before an APB reset is therefore done whole, and one that has not is not done at all. An access that meets a core reset either completed before it, or completes with ``apb_pslverr`` = 1. A core register access that fails so has no effect. A lane 3 weight write that fails so may already have written its word, which then holds the old or the new value, so software writes the word again. A weight write that waits for the memory when an APB reset withdraws its request is still written but not acknowledged, and the first core access after the APB reset waits for it, up to 554,880 / P + 1 ``clk`` cycles.

A domain stays in reset for two of its clock edges after its reset port rises, so the NPU and the APB master start their first transfer after those edges. An APB access whose setup phase falls before them is not answered.

While ``test_mode`` is 1 both synchronizers are bypassed and each port drives its domain's reset directly.

Requests that meet
------------------

================================================ ==================================================================
case                                             outcome
================================================ ==================================================================
template during a correlation                    held at its header beat until the correlation has issued its last
                                                 read
template for ``t`` while a frame of ``t`` waits  held until that frame has been correlated; the frame uses the old
                                                 template, later frames the new one
re-acquisition of ``t`` with a frame of ``t``    the new box and count apply to the next frame of ``t``; the frame in
in its pointwise phase                           flight uses the box taken at its pointwise start for all its anchors,
                                                 sends its proposals, and its box write-back is dropped
search packet while a region waits or is being   held at its header beat
correlated
search for a target with no valid template       accepted and discarded, drop count + 1
weight write during a pointwise phase            waits for the phase's last read, then completes; the phase uses the
                                                 old weights and biases whole
``CORE`` read in the cycle after a pointwise     bit 2 reads 1
start is decided
weight write after ``CORE`` read bit 1 = 1 and   completes within the bound of Weight update, a bias load that
bit 2 = 0                                        starts between two writes included
``COMMIT`` during a pointwise phase              takes effect at the next pointwise start
``COMMIT`` in the cycle of a pointwise start     the start takes the staged set if an earlier commit was pending, and
                                                 this commit stays pending for the next start
weight write after a correlation's last read     completes, and the biases are reloaded before the pointwise start,
while the pointwise start waits                  which waits for them
weight update (``HOLD`` to ``COMMIT``) during a  the pointwise start waits for the commit and for the biases to be
correlation                                      reloaded; the frame uses the new weights and biases whole
``m_axis_tready`` low for a long time            the output buffer holds the frame; the next frame's proposals wait
                                                 in the sorter, its pointwise phase waits for the sorter, and in
                                                 turn the correlation and ``s_axis_tready``
core reset in a packet on ``s_axis``             packet discarded, next beat is a header; a rest of the packet sent
                                                 after the reset is a short packet: discarded, drop count + 1
core reset in a packet on ``m_axis``             packet cut without ``m_axis_tlast``
APB reset in an access                           whole or not at all, as above
================================================ ==================================================================

======================
Topi-OVL Specification
======================

1 Design
========

Topi-OVL is the overlay stage of a 1080p frame-rate converter that turns 50 Hz source video into
100 Hz output. For each interpolated frame it receives co-located pixels of the previous and next
source frames and the motion-compensated background from the motion interpolator. It finds logos,
tickers and captions and composites them over the background, so that they stay sharp where the
background has been interpolated.

What one frame learns is carried into the next in state kept for each 8x8 block and 32x32 tile. A
frame composites with the state written by the frame before it and rewrites that state as its rows
complete. The per-pixel path therefore does not wait for the scroll search.

The block processes two pixels a cycle at 115 MHz in IHP SG13G2 and is implemented flat as one
sign-off level, ``topi_ovl``. The two top-level parameters in Table 1 are set at integration.

.. table:: Table 1. Parameters

   ================  =========  ============================================================
   Parameter         Default    Meaning
   ================  =========  ============================================================
   SEARCH_SHIFTS     27         Number of horizontal shifts S of the scroll search, odd, 25
                                to 41. The scroll range is R = (S - 1)/2 pixels per frame
                                either way.

   RING_NODE_ID      7'h1D      Node ID of the block on the register ring.
   ================  =========  ============================================================

Ports, registers and protocols are given in the Topi-OVL Interface. Cell counts, areas and powers
in this document are plan estimates where no run is named.

The RTL was first frozen at commit af53439. Sign-off runs 11 and 12 and the review of the changes
that followed them called for changes C6 to C9 of the design review, and the RTL is frozen again
at commit f3e4051, which holds them and the fix of review finding F4. Changes after it go to the
flow, to the ECO stage on the routed database or, where a change of function is asked for, to a
patch that the ECO applies to a copy, so that the frozen RTL still rebuilds its database. Change C13
of the design review, the input rules of section 8.1 and the BIST result, changed the RTL once more
at commit 611434e, from which release 2.0 is laid out (run 27). Releases 1.0 and 1.1 keep the RTL of
commit f3e4051. The outline fixed at freeze is 2,676.48
by 1,682.10 um (4.502 mm\ :sup:`2`), with the core from (10.08, 11.34) to (2,666.40, 1,670.76) um.

2 Architecture
==============

2.1 Units
---------

The units and their first cell estimates are listed in Table 2. The search is the largest unit and
the hardest to close, and its RTL is written first.

.. table:: Table 2. Units

   =====================  ============================================  =======  ==============================================
   Unit                   Modules                                       Cells    Function
   =====================  ============================================  =======  ==============================================
   Input buffers          ``topi_stream_in`` x3                         900      Two-beat skid buffer with registered ready

   Source windows         ``topi_window`` x2                            3,500    Previous and next pixel shift registers, full
                                                                                 colour for the pixel path and luma for the
                                                                                 search

   Scroll search          ``topi_search``, ``topi_sad`` x S,            11,000   SAD of each segment at each shift, best and
                          ``topi_rank``                                          second best, vote

   Vector select          ``topi_vector_select``                        2,500    Previous and next samples along the block's
                                                                                 vector

   Pixel tests, alpha     ``topi_pixel_test``, ``topi_alpha``           2,500    Static, scroll and edge tests, alpha recursion
                                                                                 with two updates a cycle

   Blender                ``topi_blend``                                3,300    Per-component blend, background delay

   Block and tile state   ``topi_block_state``, ``topi_tile_state``     3,000    Accumulators, end-of-row updates, SRAM
                                                                                 scheduling

   Frame control, output  ``topi_frame_control``, ``topi_stream_out``   1,000    Position counters, stream checks, error flags,
                                                                                 output buffer

   Register ring          ``topi_ring_node``, ``topi_registers``,       1,800    Ring protocol, registers, apply and snapshot
                          ``topi_config_sync``                                   handshakes

   Test                   ``topi_tap``, ``topi_mbist``                  2,500    IEEE 1149.1 TAP, March C- engine over the 11
                                                                                 SRAMs

   Wrappers               ``topi_sram_*``, ``topi_clock_gate``,         200      Kit macros and cells
                          ``topi_clock_mux``, ``topi_sync``,
                          ``topi_reset_sync``

   Total                                                                32,200
   =====================  ============================================  =======  ==============================================

The plan's total of 32,200 cells before scan was estimated at S = 33, with about 300 cells a shift.
The first synthesis of the full design counted 35,575 logic cells at S = 33, 33,240 at S = 27 and
31,128 at S = 25 (buffers and ties aside, as the sign-off tool counts them). SEARCH_SHIFTS is
therefore 27, the accepted value nearest 33,000 cells, which gives a scroll range of 13 pixels a
frame either way. The run record "First synthesis and the number of search shifts" gives the
figures.

2.2 Pipeline and latency
------------------------

The source streams lead the background. Source beats fill the windows as soon as they are offered,
and a background beat is accepted only when the windows hold all source pixels that its two output
pixels need, or the end of its line, and the step that consumes it follows in the next cycle. From
then on the background beat passes a fixed pipeline. The stages are given in Table 3.

.. table:: Table 3. Background to output pipeline

   ========================================  ======
   Stage                                     Cycles
   ========================================  ======
   Input skid register                       1
   Window read, vector select                1
   Pixel tests                               1
   Alpha recursion                           1
   Overlay average, blend multiply           2
   Blend sum and rounding                    1
   Output register                           1
   Total                                     8
   ========================================  ======

Background in to composited out is therefore 8 cycles, counted from the cycle of the ``s_bg``
handshake to the cycle of the ``m_out`` handshake of the same beat, whenever ``m_out_tready`` is
high, also while the sources stall. The first background beat of a frame is the exception. It is
taken at the frame start together with the first source beats (section 8.1) and is consumed after
the L steps of the lead, so it leaves L + 9 = 15 cycles after its handshake when the sources keep
up, and one cycle later for each cycle in which a step of the lead waits for a source beat. No
first beat waits across a BIST run. The limit is 16 cycles, because the output formatter aligns the
stream to display timing.

The search works on delayed copies of the windows and is not on this path. Its votes affect only the
state written for the next frame.

The windows, the search, the state units with their SRAM wrappers and the pixel path are clocked by
``clk_pipe``, a gated copy of ``clk_video``. Its enable ``pipe_en`` is a register that is high when
the two-entry output buffer can take a beat in the next cycle. When the buffer is full the whole
datapath freezes, SRAM capture registers included. Besides that buffer, ``m_out_tready`` enters
only the inputs' ``tready`` decision (section 8.2).

3 Pixel Format and Geometry
===========================

A beat carries two pixels of one line. Pixel 0 (even x) is in bits 29:0 and pixel 1 (x + 1) in bits
59:30. A pixel holds Y in bits 9:0, Cb in bits 19:10 and Cr in bits 29:20, 10 bits each. Beat j of a
line holds x = 2j and 2j + 1.

The active width W is a multiple of 32 from 64 to 1920 pixels, and the active height H is a multiple
of 8 from 16 to 1080 lines. A line has BPL = W/2 beats and a frame BPL x H beats.

Blocks are 8x8 pixels, with block column c = x div 8 and block row br = y div 8. Tiles are 32x32
pixels, with tile column t = x div 32 and tile row tr = y div 32. The last tile row of a frame has H
- 32 tr lines, a multiple of 8. A 1920x1080 frame has 240 block columns, 135 block rows, 60 tile
columns and 34 tile rows, the last of 24 lines. Segment s is the 32-pixel span of a line in tile
column s.

Window taps are clamped to their line by position, with clamp(p) = min(max(p, 0), W - 1). No output
uses a pixel of a neighbouring line.

4 Per-Pixel Function
====================

4.1 Stored state and samples
----------------------------

Frame N composites with the stored state written by frame N - 1. For the output pixel at (x, y) the
state is the layer L and confidence C of block (br, c), and the vector v and layer TL of tile (tr,
t). The vector is a 6-bit two's complement number. When the frame's stored state is invalid (section
6.5), all four read as zero. The layer codes are given in Table 4.

.. table:: Table 4. Layer codes

   ======  ========  ============================================================
   Code    Layer     Meaning
   ======  ========  ============================================================
   0       NONE      No overlay is trusted here.
   1       STATIC    A still overlay such as a logo.
   2       SCROLL    An overlay moving along the tile vector, such as a ticker.
   ======  ========  ============================================================

Code 3 is not written, and it cannot be read because the state becomes valid only after a frame has
written all blocks and tiles of its size.

Pf(p) and Nf(p) are the previous and next source pixels at clamp(p) on line y in full colour, and
Yp(p) and Yn(p) are their luma. For a vector u with \|u\| <= R, let k = floor(u/2), which is an
arithmetic shift right by one. The overlay sample along u and its luma difference D(u) are::

    even u   overlay(u) = (Pf(x-k) + Nf(x+k) + 1) >> 1
             D(u)       = 2 * |Yp(x-k) - Yn(x+k)|

    odd u    overlay(u) = (Pf(x-k-1) + Pf(x-k) + Nf(x+k) + Nf(x+k+1) + 2) >> 2
             D(u)       = |(Yp(x-k-1) + Yp(x-k)) - (Yn(x+k) + Yn(x+k+1))|

    match(u) = D(u) <= 2 * match_threshold

The overlay is computed for each of Y, Cb and Cr. For an odd vector each sample is the mean of its
two nearest pixels, so a ticker moves by exactly half its vector on the interpolated frame. D(u) is
scaled so that even and odd vectors compare against the same threshold.

4.2 Pixel tests
---------------

Each pixel gets three tests::

    static_t = match(0)
    scroll_t = match(v)
    edge_t   = |Yn(x) - Yn(clamp(x-1))| >= edge_threshold

The scroll test always uses the tile vector v, also in a static block. At x = 0 the edge difference
is zero.

4.3 Target and alpha
--------------------

A static block is composited without motion, whatever its tile's vector. The effective vector, the
overlay pixel and the alpha target are::

    ve     = 0 if L = STATIC, else v
    ov     = overlay(ve)
    target = 255 if L != NONE and C >= confidence_on and match(ve), else 0

Alpha A is 8 bits. It is 0 at the start of each line and is updated once per pixel in order of x,
pixel 0 of a beat before pixel 1::

    if target > A:  A = A + max((target - A) >> alpha_shift, 1)
    if target < A:  A = A - max((A - target) >> alpha_shift, 1)

Otherwise A is unchanged. Each pixel is blended with its updated A. The step of at least one code
lets A reach both 0 and 255, which truncation alone would not (with alpha_shift = 4 it would stop at
240). Both pixels of a beat are updated in one cycle, which chains two updates.

4.4 Blend
---------

Each component of the output is::

    A9  = A + (A >> 7)
    out = bg + ((A9 * (ov - bg) + 128) >>> 8)

The arithmetic is signed and the shift is a floor. A9 is 256 for A = 255. A = 0 gives bg and A = 255
gives ov exactly. The result always lies between bg and ov and needs no clamp. When the stored state
is invalid, L is NONE, alpha stays 0 and the output equals the background.

5 Scroll Search
===============

For each line y, segment s and shift d from -R to R, the search computes::

    SAD(s, d) = sum over x in scored(s) of |Yn(x) - Yp(x - d)|

The scored set holds all 32 pixels of the segment, except that x < R is left out of the first
segment and x > W - 1 - R out of the last. The first and last segments thus score 32 - R pixels, the
same set at all shifts, and no partner pixel lies outside the line. Content that moves right by d
pixels from the previous to the next frame gives Yn(x) = Yp(x - d). A vote is thus a motion in
pixels per frame, positive to the right.

From the S scores of a segment, best is the smallest and second is the second smallest value of the
multiset, which equals best when two shifts tie. The segment votes for the shift of best only when::

    2 * best < second

This is the distinctiveness test of "Accelerating mobile augmented reality on a handheld platform",
section II-C. Tied scores and flat areas never vote, and the shift chosen on a tie does not matter.

Each shift has a SAD unit, which adds two absolute luma differences a cycle over the 16 beats of a
segment. When a segment ends its sums are held, and the rank scans them four at a time over the
next ceil(S/4) + 2 cycles, well inside the 16 cycles a segment allows, to give best, its shift and
second. The scan took about 2,000 cells where a three-cycle compare tree took 6,500. The next-frame
luma pair feeds all SAD units and is registered again for each group of about seven units. These
copies are the last stage of the next-frame delay and sit level with the centre of the
previous-frame window, so the two operands stay aligned and no shift moves.

6 State Update
==============

6.1 Tile accumulation
---------------------

The votes of segment t on the lines of one tile row are collected in a Boyer-Moore majority record
of three fields, cand (6 bits, signed), count (6 bits) and votes (6 bits). The record is zero on the
first line of the tile row. A line on which the segment votes, with value vote, updates it as
follows, and a line without a vote leaves it unchanged::

    votes = votes + 1
    if count = 0:         cand = vote, count = 1
    else if vote = cand:  count = count + 1
    else:                 count = count - 1

Between lines the record is kept in the accumulator memory at address 256 + t, with cand in bits
5:0, count in bits 11:6, votes in bits 17:12 and zero in bits 31:18.

6.2 Tile update
---------------

After the vote of the last line of a tile row, each tile of the row is updated. The old entry {vec,
conf} is the one read from the tile memory during this frame, or zero if the state is invalid::

    obs_valid = votes >= vote_min and 2 * count >= votes

    if obs_valid and cand = vec:     vec' = vec,   conf' = min(conf + 1, 15)
    else if obs_valid and conf = 0:  vec' = cand,  conf' = 1
    else if obs_valid:               vec' = vec,   conf' = conf - 1
    else:                            vec' = vec,   conf' = max(conf - 1, 0)

    layer' = NONE    if conf' < confidence_on
             STATIC  if conf' >= confidence_on and vec' = 0
             SCROLL  if conf' >= confidence_on and vec' != 0

The 32-bit tile entry holds vec in bits 5:0, conf in bits 9:6, layer in bits 11:10 and zero in bits
31:12.

6.3 Block accumulation
----------------------

On each line of a block row, the 8 pixels of block c on that line add to three counts::

    edges   = edges   + edge_t
    statics = statics + (edge_t and static_t)
    scrolls = scrolls + (edge_t and scroll_t)

The counts are kept between lines in the accumulator memory at address c, with edges in bits 6:0,
statics in bits 13:7, scrolls in bits 20:14 and zero in bits 31:21. The first line of a block row
starts from zero and ignores the word it reads. Accumulator words therefore need no validity.

6.4 Block update
----------------

After the last line of a block row, each block of the row is updated. The old entry {layer, conf}
and the layer TL of the tile that holds the block, tile (br div 4, c div 4), are the values read
during this frame, or zero if the state is invalid::

    obs = NONE
    if edges >= edge_min:
        if 4 * statics >= 3 * edges:                       obs = STATIC
        else if 4 * scrolls >= 3 * edges and TL = SCROLL:  obs = SCROLL

    if obs = layer:    layer' = layer,  conf' = 0 if obs = NONE, else min(conf + 1, 15)
    else if conf = 0:  layer' = obs,    conf' = 0 if obs = NONE, else 1
    else:              layer' = layer,  conf' = conf - 1

The 6-bit block entry holds conf in bits 3:0 and layer in bits 5:4. Because the old TL is the value
read in this frame, the order of a block update and a tile update at the same line end does not
matter.

6.5 State validity
------------------

The stored block and tile state becomes invalid in three cases:

* after a video reset,
* after a memory BIST run,
* when a frame's configuration set has a width or height that differs from the set of the frame
  before it, because blocks outside the old size have not been written.

The first frame after that reads all state as zero and writes all blocks and tiles of its size. At
the end of that frame the state is valid again. A video reset or BIST run during the frame leaves it
invalid.

7 Configuration
===============

7.1 Fields
----------

A configuration set holds the fields in Table 5. The register addresses and the apply sequence
are given in the Topi-OVL Interface, sections 5 and 6.

.. table:: Table 5. Configuration fields

   ================  =====  ========  ======================================================
   Field             Bits   Default   Meaning
   ================  =====  ========  ======================================================
   width             11     1920      Active width W
   height            11     1080      Active height H
   match_threshold   10     24        Luma match threshold of the static and scroll tests
   edge_threshold    10     64        Luma step of an edge pixel
   edge_min          7      8         Edge pixels a block needs in a row to be judged
   vote_min          6      8         Votes a tile needs in a row to be judged
   confidence_on     4      2         Confidence at or above which a layer is trusted
   alpha_shift       3      2         Alpha recursion shift
   ================  =====  ========  ======================================================

Width and height are legalised to the ranges of section 3 when they are written (Topi-OVL Interface,
section 5).

7.2 One set per frame
---------------------

A frame takes the newest complete set when it starts and keeps it in a frame register until the
frame is complete, search drain and state writes included. The windows, the search, the background
path and the state units therefore all use the set of the frame they are working on, even though the
sources lead the background and the search lags it. A set that is applied during a frame takes
effect at the next frame start.

7.3 Transfer from the ring domain
---------------------------------

The registers live in the ring domain and always accept writes, because the ring has no flow
control. An apply copies them in one ring cycle into a staging set and raises a request to the video
domain. The staging set has no reset and is loaded only when no apply is pending, so it stays
unchanged while the video side copies it, even across a ring reset.

The video domain holds two shadow sets, the newest complete set and the other one. It acknowledges
an apply by copying the staging set into the other set in one ``clk_video`` cycle, within a few
cycles of the request, and that set becomes the newest. An apply does not wait for a frame. When two
applies arrive between frame starts the newer one wins, and a frame never sees a half-written set. A
set being written in a cycle is complete from the next cycle.

After a video reset the video side has no complete set, and no frame can start. It raises a copy
request, and the ring side answers with an apply of its current registers as soon as no apply is
pending, then acknowledges the copy request.

Status returns the other way by snapshot. On request the video side copies its sticky error flags
and frame counter into a holding register, clears the flags in the same cycle and acknowledges. An
event in the cycle of the copy is reported by the next snapshot.

Each request that crosses between domains is a four-phase level handshake through ``topi_sync`` (two
flops). A sender raises a request only while it sees the acknowledge low. A receiver serves a
request that is high when its reset ends, which is harmless because an apply, a copy and a snapshot
can be repeated. Multi-bit values (the staging set, the status holding register and the BIST result)
cross only while the handshake holds them stable. The aborted and fail bits of the BIST result have
no reset. They are cleared when a start request is taken, while the TAP reads its own request as
busy, and set only during a run or at an abort, while done is 0. A video reset that clears done
therefore leaves them unchanged while the TAP's synchronized done falls.

8 Frame Sequencing
==================

8.1 Between frames
------------------

Between frames an input that offers a beat with ``tuser`` = 0 has it taken and discarded, which
sets that input's discard flag. A beat with ``tuser`` = 1 is not taken on one input alone. The first
beats of a frame are taken on all three inputs in one cycle, the cycle after one in which all of the
following hold:

* all three inputs offer a beat with ``tuser`` = 1,
* the previous frame is complete (section 8.3) and every input buffer is empty,
* a complete configuration set exists,
* no BIST run is pending or running.

Each producer holds an offered beat, so the three handshakes fall in the same cycle. The frame
starts in the next cycle and takes the newest complete set at that moment. A BIST request that frame
control sees in the cycle that decides the handshake, or earlier, prevents the start, and the run
goes first. A request seen later waits for the frame. The BIST engine's idle signal falls in the
handshake cycle, one cycle before the engine's second idle check.

Each input stops taking beats at the last beat of its frame by count, so between frames no input
takes a beat of the next frame before the others. After a reset each input therefore drops beats until the same
frame start, and no input can run a frame ahead of the others. This holds for a reset only. An
input whose frame arrives short or without ``tuser`` stays a frame ahead of the others until the
producers restart their streams together at a frame start (Topi-OVL Interface, section 3.3).

8.2 Lockstep
------------

Inside a frame the inputs advance in lockstep. Step k of the frame takes source beat k from the
previous and next inputs together if k < BPL x H, and background beat k - L if 0 <= k - L < BPL x H.
The source lead L is an RTL constant of 6 beats, at least the distance that the farthest window tap
reaches ahead of a background beat at the largest vector. A step happens in a cycle in which all
beats it takes are valid and the pipeline is not stalled. After the last source beat the steps go on
without sources while the frame drains.

The sources take a beat whenever their two-beat buffers have room after the next step. The
background input takes a beat only in a cycle after which the step that consumes it follows, which
frame control decides from the lead count, the beats that each source buffer holds for that step if
it takes source beats, and whether the background head is free. The step of the next cycle is known in the current one
except for the output buffer's enable, which ``m_out_tready`` sets late in the cycle and which
enters the decision last. The background buffer is therefore a single register, and a source stall
holds the background at its producer.

Within a frame ``tuser`` and ``tlast`` of the inputs are checked against the position counters and
not obeyed. Each beat is processed at its counted position, and a mismatch sets an error flag
(Topi-OVL Interface, section 3.3). The output ``tuser`` and ``tlast`` come from the counters.

8.3 Completion and barrier
--------------------------

A frame is complete when its last output beat has entered the output buffer, the search has
delivered its last vote and all state writes of the frame have been performed. The frame counter
then increments, and the next frame may start in the following cycle.

Because a frame starts only after the previous frame's last state write, its first state read always
sees the previous frame's state. This matters for a frame of one tile row (64x16, for example),
whose tile row is written only at the end of the frame and read again from the start of the next.

8.4 Throughput
--------------

A step takes place in each cycle of a frame when no input runs dry and ``m_out_tready`` stays high.
A frame therefore takes BPL x H + L cycles plus the drain of the search and the state writes, which
is tens of cycles, and two cycles for the start. At 1920x1080 this is::

    960 x 1080 = 1,036,800 cycles of steps, plus about 6 + 2 + tens of cycles

The limit is 1,100,000 cycles, which leaves a margin of about 63,000 cycles (5.7%). The sustained
workload measures a full-width frame of fewer lines, and its figure is projected to 1080 lines by
pixel count. Because the projection also scales the per-frame overhead, it overstates the cycles of
a 1080-line frame.

9 Memories
==========

9.1 Organization
----------------

The state and the accumulators are held in eleven kit macros, listed in Table 6.

.. table:: Table 6. Memories

   ==============  ================================  =====  ==============  ========================================
   Memory          Kit macro                         Count  Columns used    Content and address
   ==============  ================================  =====  ==============  ========================================
   Block state     RM_IHPSG13_1P_512x64_c2_bm_bist   8      47:0            Bank br mod 8, address 30 (br div 8) + c
                                                                            div 8. Block c mod 8 = i at bits
                                                                            6i+5:6i.

   Tile state      RM_IHPSG13_1P_512x64_c2_bm_bist   2      11:0, 43:32     Bank tr mod 2, address 30 (tr div 2) + t
                                                                            div 2. Tile t mod 2 = i at bits
                                                                            32i+31:32i.

   Accumulators    RM_IHPSG13_2P_512x32_c2_bm_bist   1      31:0            Block c at address c (0 to 239), tile t
                                                                            at 256 + t (256 to 315). Write on port
                                                                            A, read on port B.
   ==============  ================================  =====  ==============  ========================================

With 135 block rows and 34 tile rows in a 1080-line frame, each bank holds at most 17 rows of 30
words, the highest address being 509. A read presented to a wrapper in cycle n is held in its
capture register from cycle n + 2 until the next read completes.

9.2 Substitution of the 512x48 macro
------------------------------------

The block state needs eight single-port 512x48 memories, and the kit has no such macro. The 512x64
macro stands in, with its upper 16 columns masked off by a constant bit mask of zero. The spare
columns are not written and their read data is not used. Each substitute is larger than a 512x48
macro would be, and this area is included in section 12.

9.3 Access schedule
-------------------

Compositing reads each block and tile word of the current row on each line. A word covers 64 pixels,
so each bank is read once every 32 cycles. The update writes each word once, on the last line of its
row, again once every 32 cycles. A read has priority over a write to the same bank, and the write
waits in a one-word buffer until the next cycle without a read. On the last line of a row the
compositing read of a word always comes before the update write of that word, because the write
needs that line's pixels.

Each accumulator address sees one read-modify-write per line. A line is at least 32 cycles long, so
no read-modify-write overlaps another at the same address, and a read and a write of one address do
not fall in the same cycle.

9.4 SRAM timing
---------------

At the slow corner the macros' clock-to-output is 6.4 to 6.7 ns. Each read is therefore captured by
a register placed at the macro's pins, with no logic in between. The input hold time at the pins is
0.85 ns on the address and 1.05 to 1.22 ns on data and mask. The masks are tied to constants (1 for
used columns, 0 for spare ones) and need no hold repair. Write data is repaired once at the root of
each shared bus, not at each macro. The SRAM clocks arrive 0.1 to 0.3 ns ahead of the registers,
within the skew limit, which helps both the read and the hold. Section 13 derives the margins. Note
that the kit's fast SRAM view is characterized at -55 C, while the standard cells are characterized
at -40 C.

10 Clocks, Resets and Modes
===========================

10.1 Clocks
-----------

The three clocks in Table 7 are asynchronous to each other. Each has a setup uncertainty of
0.26 ns and a hold uncertainty of 0.05 ns.

.. table:: Table 7. Clocks

   ============  ==========================  ==================================================
   Clock         Period                      Registers
   ============  ==========================  ==================================================
   clk_video     8.695 ns (115 MHz), 40 ns   Pipeline, state update, frame control, BIST
                 in shift                    engine, and the ring registers in test mode

   clk_ring      40 ns (25 MHz)              Ring node, register file, ring side of the
                                             handshakes

   tck           100 ns (10 MHz)             TAP controller and its data registers
   ============  ==========================  ==================================================

10.2 Reset of one domain alone
------------------------------

Each domain has an active-low reset (``rst_video_n``, ``rst_ring_n``, ``trst_n``). It is asserted
asynchronously and released through a two-stage ``topi_reset_sync`` in its domain. A reset ends at
the second rising edge of its clock after the reset port rises. In test mode the reset port drives
the registers directly. No port accepts a transfer while the logic behind it is in reset. A reset of
one domain alone has the effects below, while the other domains keep running.

Video reset.
  The pipeline, counters, shadow sets, error flags, frame counter and BIST engine are reset, and no
  complete set remains. ``s_*_tready`` and ``m_out_tvalid`` are low during the reset. The stored
  state becomes invalid. After the reset the video side raises its copy request, and it serves any
  apply request that is high at that moment. A BIST start request that is high when the reset ends,
  as its synchronizer shows it in the third cycle after, is acknowledged as aborted, without a run,
  and with every fail bit cleared. A run in progress at the reset is abandoned.

Ring reset.
  The register file returns to its defaults, the status counters are cleared, ERRORS and
  FRAME_COUNT read 0, and the apply and snapshot requests fall. ``ring_out_valid`` is low during the
  reset. After it, the node forwards and decodes nothing until it has seen ``ring_in_valid`` low for
  one cycle, so a transaction cut by the reset is not decoded from its data word. The video side
  keeps its shadow sets and goes on. The staging set is not reset.

TAP reset.
  The controller goes to Test-Logic-Reset and its start request falls. A BIST run in progress
  finishes and its result stays readable. The engine raises no acknowledge while the request is
  low. A TAP reset withdraws no start that has reached the video domain; its run still takes
  place.

10.3 Modes
----------

The block is signed off in the three modes of Table 8, each with a constraint file. The corners
are slow_1p08V_125C for setup and hold, fast_1p32V_m40C for hold and typ_1p20V_25C for power and IR
drop.

.. table:: Table 8. Modes

   ======  ==========  =========  ============================================================
   Mode    test_mode   scan_en    Operation
   ======  ==========  =========  ============================================================
   func    0           0          Functional clocks at speed, BIST engine idle. The three
                                  clocks are asynchronous groups.

   shift   1           free       ``clk_video`` at 40 ns clocks all scanned registers, ring
                                  registers included, through ``topi_clock_mux``. Shift and
                                  capture are both timed for setup and hold, and there is no
                                  exception between ring and video registers.

   bist    0           0          Functional clocks at speed, the BIST engine owns the SRAMs.
   ======  ==========  =========  ============================================================

In shift mode only ``test_mode`` is fixed. Leaving ``scan_en`` free times the scan shift paths and
the capture paths in the same analysis.

11 Test
=======

11.1 Scan
---------

All registers on ``clk_video``, ``clk_pipe`` and ``clk_ring`` are scanned. The TAP registers are
not. With about a fifth of the cells being flops, there are about 6,400 scan flops, which form eight
chains whose lengths differ by at most one (about 800 flops each). Flops are swapped for scan flops
after the floorplan and stitched by location after global placement. In the RTL ``scan_in`` is
unused and ``scan_out`` is tied low. Clock gates are ``sg13g2_slgcp_1`` behind ``topi_clock_gate``,
and ``scan_en`` enables them during shift.

11.2 Memory BIST
----------------

The BIST engine runs March C- at 115 MHz through the SRAMs' BIST ports. A run is started from the
TAP (Topi-OVL Interface, section 7) and proceeds as follows.

#. The start request reaches the video domain through the handshake.
#. The engine waits until the current frame is complete and the output buffer has drained, so
   ``clk_pipe`` runs during the run. The engine's idle signal is also low from the cycle in which
   the first beats of a frame are taken. No new frame starts until the run ends. The inputs behave
   as between frames, so the first beats of the next frame are not taken until the run ends.
#. The engine takes the SRAMs. All memory enables are low for two cycles before and two cycles
   after each change of ``A_BIST_EN``, as the SRAM datasheet requires.
#. The memories are tested in four groups, one after another: block banks 0 to 2, block banks 3 to
   5, block banks 6 and 7 with tile bank 0, and tile bank 1 with the accumulator.
#. The engine sets done, raises the acknowledge and releases the SRAMs. The TAP lowers its request
   and the engine lowers the acknowledge.

Each group is tested on all 512 words and all columns (64, or 32 for the accumulator), spare columns
included, with the sequence::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

The sequence runs twice on each group, first with the alternating background and then with the
solid one. Table 9 gives the word that stands for 0 and 1 in each. The alternating pass finds
bridges between neighbouring bits of a word, which the solid pass never drives apart. Because the
solid pass comes last, a run leaves every word at 0, spare columns included.

.. table:: Table 9. BIST data backgrounds

   ============  ========================  ========================
   Background    Data 0                    Data 1
   ============  ========================  ========================
   Alternating   64'hAAAA_AAAA_AAAA_AAAA   64'h5555_5555_5555_5555
   Solid         64'h0000_0000_0000_0000   64'hFFFF_FFFF_FFFF_FFFF
   ============  ========================  ========================

For the accumulator a BIST write uses port A and a BIST read port B at the same address, and its
words are the low 32 bits of Table 9. A memory's fail bit is set when any of its reads differs from
the expected word, so a fault in a spare column also marks the memory failed.

The compare is pipelined along each macro's pin row. The engine registers the expected value of the
even bits and sends it to every wrapper, and each wrapper registers it again for each byte of its
word, beside that byte's columns. A second register per byte holds the background, which the wrapper
reads from bits 0 and 1 of that byte of its BIST data inputs. These differ only in the alternating
pass and change only while the engine drains between passes. The copies carry a keep attribute, since
synthesis would otherwise merge the equal registers of all memories into one, and the netlist holds
84 of each. Each byte's mismatch is registered one cycle after the capture, and their OR a cycle later
as the memory's mismatch bit. The engine takes the mismatch bits four cycles after the read, with its
compare flag delayed to match. After every pass it drains for four cycles before it changes the
background or the group mask, and the last fail-bit update of a run lands one cycle before done
rises. The fail bits are numbered 0 to 7 for block banks 0 to 7, 8 and 9 for tile banks 0 and 1,
and 10 for the accumulator.

At one operation a cycle each pass takes 10 x 512 = 5,120 cycles and its drain 4, so the eight passes
take 8 x 5,124 = 40,992 cycles, about 0.36 ms. A run thus lasts at least 40,960 cycles.

The result (done, aborted and the fail bits) is read by the TAP with done, taken through a
synchronizer, qualifying the rest. MBIST_STATUS shows bits 1 to 13 only while busy is 0, and the
engine clears the result when the next start request reaches the video domain, before its run waits
for the frame, so MBIST_STATUS reads 0x0001 while a start waits. A video reset clears done only. The stored state
is invalid after a run. The engine tests the memories in groups to keep its power below the virus
load (section 14).

12 Floorplan
============

12.1 Size
---------

The outline is a rectangle of 1.6:1, sized for 54% utilization at the start of placement.
Utilization is counted after the scan swap and before the clock tree, as standard-cell area plus
macro area over core area.

About a fifth of the 32,200 cells are flops, which become scan flops of 63.5 um\ :sup:`2`. The other
cells average about 12.5 um\ :sup:`2`. The areas follow::

    scan flops     6,440 x 63.5 um2                          = 0.41 mm2
    other cells    25,760 x 12.5 um2                         = 0.32 mm2
    cells                                                    = 0.73 mm2

    1P 512x64      10 x 784.48 um x 191.34 um                = 1.501 mm2
    2P 512x32      1 x 685.49 um x 219.77 um                 = 0.151 mm2
    macros                                                   = 1.65 mm2

    core           (0.73 + 1.65) mm2 / 0.54                  = 4.41 mm2
    width          sqrt(4.41 mm2 x 1.6)                      = 2,656 um
    height         2,656 um / 1.6                            = 1,660 um

The core is thus about 2,650 by 1,660 um. These are plan estimates until synthesis reports the cell
area, and the final outline is fixed at RTL freeze.

12.2 Pins
---------

The streams enter on the west edge (three inputs of 64 pins, 192 in all) and the output leaves on
the east edge (64 pins). The ring, the TAP and the scan ports are on the south edge (62 pins
together with the video clock and reset). The clock enters at the south-east corner, from the clock
generator beside the panel interface. Signals use Metal1 to Metal5.

12.3 Regions
------------

The floorplan follows the data flow from west to east. Two macro strips run along the north and
south edges, and a band of logic runs between them across the full width.

The north strip holds two rows of three 1P macros. Block banks 0 to 2 sit at the edge with their
pins down, facing a channel, and block bank 3 and tile banks 0 and 1 sit below the channel, also
with their pins down, facing the band.

The south strip holds block banks 6 and 7 at the edge, flipped with their pins up, facing a channel,
and above it block banks 4 and 5 and the accumulator, flipped with their pins up, facing the band.
The south-west pocket, beside the narrower edge row, holds the ring and test pins and their logic.
The south-east pocket holds the clock entry and the clock root.

Each channel holds the read capture registers, tie cells and BIST compare of its edge row. The edge
row's buses and read data leave at the channel ends and through the gaps between the inner macros,
about 270 nets in the north and 180 in the south, so the inner macros stand 120 um apart where the
edge macros stand 40 um apart. The inner rows connect straight to the band. With both rows facing
the channel, about 950 nets had to cross the inner row and global routing overflowed over the
macros (Topi-OVL Design Review, Table 3). The strip heights and the band follow::

    north strip    2 x 191.34 um + 100 um channel            = 483 um
    south strip    191.34 um + 219.77 um + 100 um channel    = 511 um
    keep-out       2 x 8 um at the inner edges               =  16 um
    band           1,660 um - 483 um - 511 um - 16 um         = 650 um

Global routing divides the die into square gcells of 7.2 um, counted from its origin. An SRAM's
signal pins lie within 0.26 um of its pin edge, so the gcell row that holds them is blocked on every
layer except where it reaches past the macro. Placed from the channel alone, the inner north row
would have its pin edge at y = 1,188.08 um, 0.08 um above a gcell boundary, which leaves that row
no horizontal track. An inner row whose pin edge leaves less than a quarter of its gcell clear is
therefore moved toward the band until the edge lies 0.5 um past the boundary::

    inner north pin edge    1,670.76 um - 2 x 191.34 um - 100 um   = 1,188.08 um
    clear in its gcell      1,188.08 um - 165 x 7.2 um             =     0.08 um
    moved to                1,188.00 um - 0.5 um                   = 1,187.50 um
    north channel           100 um + 0.58 um                       =   100.58 um

The inner south row keeps its place, with 2.78 um of the pin gcell clear at block banks 4 and 5
and 3.15 um at the accumulator.

The macros cover 2,353 um of the north rows (3 x 784.48 um), 2,254 um of the inner south row (2 x
784.48 um + 685.49 um) and 1,569 um of the south edge row. All rows end 40 um short of the east
edge. With 40 um gaps the north edge row leaves 183 um at the west end, and with 120 um gaps the
inner rows leave 23 um in the north and 122 um in the south. The pockets beside the south edge row
share about 1,090 um.

The band holds three groups. The west part, at least 1,200 um wide and next to the west pins, holds
the input buffers, the windows, the search array and the vector select. The centre holds the pixel
tests, alpha, the state update and frame control. The east part holds the blender, the background
delay and the output buffer, next to the east pins.

The west group is the densest and busiest region, because each window pixel fans out to all SAD
units. It holds about 17,900 cells, about 0.41 mm\ :sup:`2` with scan. In 1,200 by 650 um of the
band alone that is 52% local density, below the 60% held before repair.

12.4 Power grid
---------------

The grid uses Metal1 rails, horizontal Metal5 straps (about 5% of the area for each net), Metal5
macro straps across each SRAM's Metal4 supply pins (about 10% of the macro for each net), and
vertical TopMetal1 straps over everything, strips included (about 10% of the area for each net).
Metal5 and TopMetal1 carry the current past the SRAM strips, which block Metal1 to Metal4. A grid
with stock straps (2.2 um of TopMetal1 every 75.6 um) gives an estimated 22 to 35 mV and is not
enough.

Each rail joins every TopMetal1 strap of its net through a via stack with its own row of TopVia1
cuts and a 0.62 um Metal5 pad. Every Metal5 strap therefore lies in the gap between two rails and
never over a stack, so that no two TopVia1 arrays share a place, also where an SRAM edge clips
them. Gaps are counted from the core's lower edge. The mesh uses gaps 4 and 10 of every 12, and the
SRAM straps use gaps 5 and 1 of every 6, with each macro's offset taken from its position, so the
two kinds never share a gap. The widths follow from the row pitch and the 0.24 um Metal5 spacing
beside wide lines (M5.e)::

    space between stack pads     3.78 um - 0.62 um                  = 3.16 um
    widest strap in a gap        3.16 um - 2 x 0.24 um              = 2.68 um
    mesh straps                  2.42 um / (12 x 3.78 um)           = 5.3% for each net
    SRAM straps                  2.36 um / (6 x 3.78 um)            = 10.4% for each net

Nothing of the block is on TopMetal2, which belongs to the chip. The block's supply pins are
TopMetal1 pads at five taps per rail, three on the north edge at 1/6, 1/2 and 5/6 of the width
(about 443, 1,328 and 2,213 um) and two on the south edge at 1/4 and 3/4 (about 664 and 1,992 um).
Sign-off feeds each rail at those taps only. The west search region lies farthest from the clock
entry and midway between the north and south taps, where hot spots are expected. They may be cleared
with local straps and vias or by spreading clock buffers, and timing is closed again after each
change.

12.5 Clock tree
---------------

The clock enters at the south-east corner. The flow builds the whole ``clk_video`` tree itself
(``flow/clock_trunk.tcl``), down to the gates, and the trees of the ring clock and ``tck`` as well
(``flow/ring_clock.tcl``), so the tree builder is not run. Every register is clocked through the
same sequence of cells, listed in Table 10 with the counts on run 15's placement.

.. table:: Table 10. Levels of the clk_video tree

   ================  ==================================================================  =========
   Level             Cells                                                               Count
   ================  ==================================================================  =========
   Trunk             ``sg13g2_buf_16`` every 500 um, north along the east edge to the    5
                     height of the root, then west along the band

   Upper levels      ``sg13g2_buf_16``, at most four loads each, within a reach that     11
                     doubles from 1,000 um at each level

   Regions           ``sg13g2_buf_16``, at most four taps of one strip within 500 um     24

   Taps              ``sg13g2_buf_16``, at most eight branches of one strip within       83
                     250 um

   Branches          ``sg13g2_buf_8``, at most eight gates of one strip within 120 um    320

   Gates             ``sg13g2_slgcp_1`` clones of at most eight registers within 80 um,  1,505
                     or of one SRAM clock pin, placed at their sinks' centre

   Leaf buffers      ``sg13g2_buf_4`` beside each register gate, and one for each group  1,510
                     of directly clocked registers
   ================  ==================================================================  =========

Before the trunk is built, the clock gates are reshaped (``flow/clock_gates.tcl``). A gate that
synthesis placed behind another gate (inside ``clk_pipe``) is moved onto the outer gate's clock,
with the AND of both enables on its enable. Every gate is an ``sg13g2_slgcp_1`` with ``GCLK`` =
``CLK`` AND latched (``GATE`` OR ``SCE``) and one ``scan_en`` on every ``SCE``, so the moved gate
passes exactly the same edges. Every gate is then split into clones of at most eight registers,
grouped by location, and each clone drives its registers through one leaf buffer.
The registers that the port clocks directly (reset synchronisers, frame control, stream
handshakes) are grouped the same way behind leaf buffers of their own.

The strips between the macro rows (the band and the two channels) are the regions of the tree.
Every gate and leaf buffer belongs to the nearest strip, and branches, taps and regions never join
sinks of two strips, so no net below the upper levels crosses a macro row. Each group is halved
along its longer side until it meets its load and reach limits, and its buffer is placed at the
centre of its loads. The nets from the port to the branch buffers use a rule of twice the width and
spacing on Metal4 and Metal5. The directly clocked registers have a ``sg13g2_buf_2`` ahead of their
leaf buffer in place of the gate.

Three choices follow from the fanout limit and the gate's weak output:

* An ``sg13g2_slgcp_1`` driving eight flops gives about 200 ps of clock slew at the slow corner,
  which is why each gate drives one buffer.
* The gate's clock leads its registers by the gate and the leaf buffer only, about 0.3 ns at the
  slow corner. With clones of 64 registers and a tree below each, the gate was over 1 ns early, and the
  enables missed setup by that much.
* An SRAM clock pin has a gate of its own at the pin, without a leaf buffer, so that the SRAM
  leads the registers by about the leaf buffer's delay (section 13.2). After global routing some
  SRAMs at the inner rows still arrive with their registers or later.

The branches, gates and leaf buffers toggle in every cycle of every run, so their cells set most of
the clock power that the workload and the virus share. Branches are ``sg13g2_buf_8`` and leaf
buffers ``sg13g2_buf_4``, the smallest cells that keep the clock-pin slew of their short nets under
150 ps. With ``sg13g2_buf_16`` branches and ``sg13g2_buf_8`` leaves the power ratio of section 14
fell below 1.3.

The ring registers and the test access port have trees of the same kind. Their registers are
grouped by eight behind ``sg13g2_buf_8`` leaf buffers, split first at every gap of more than
100 um, and equal levels of ``sg13g2_buf_16`` lead to one root. The ring clock mux stands beside
the ring root. In test mode the mux passes ``clk_video``, and its ``clk_video`` input has a chain
of ``sg13g2_buf_16`` of its own from the port, one every 150 um along the east edge and the south
channel. The chain's length sets the ring registers' arrival in shift against the arrival of the
video registers. In shift the ``clk_video`` insertion and skew limits of section 13.4 must hold
over the ring registers too, at every corner. The step of 150 um was set on the tree of run 15,
whose mean arrival was 2.50 ns at the slow corner. In release 1.0 the routed tree arrives at 2.08
ns on average, and the ring registers arrive up to 2.64 ns, which gives 0.78 ns of skew in shift
at the slow corner.

Release 1.1 shortens the feed in metal alone. The chain's fourth to seventh buffers
(``clock_ring_chain3`` to ``clock_ring_chain6``) are left out, and ``clock_ring_chain2`` drives
``clock_ring_chain7`` through one net of about 750 um. Each buffer costs about 0.10 ns at the slow
corner, and four were chosen so that the ring registers' arrivals lie inside those of the video
registers. The inputs of the buffers left out are tied to the nearest tie cells, and their
outputs are left open. In shift the ring registers then arrive at 1.954 to 2.264 ns at the slow
corner, within 0.396 ns of skew over every sink. Their paths into video registers lose the
lateness that held them in release 1.0, and their worst hold in shift at the fast corner falls from
0.362 to 0.179 ns.

The measured figures are kept in the run records. Every later repair must keep the limits of
section 13.4.

Release 2.0 builds the same trees from the port buffer of ``clk_video`` (section 12.6) and lays the
feed out along the same route, but the flow chooses its length on the tree that it has just built
(``flow/release_2_0/clock_tree.tcl``). The mux's ``clk_video`` input is taken off the video tree
before the tree is built, so that no branch is made for it. The hook then tries every count of
``sg13g2_buf_16`` from half the laid-out chain to two more, evenly spaced along the route, and keeps
the count with the least skew over the ring and video registers in shift at the slow corner, on the
placement estimates of the clock tree stage. The clock-net values of these estimates were fitted
again on the extraction of release 1.1, so that the estimate reads the routed tree within 0.1 ns.
Finally the hook fails if any buffer, inverter or clock gate but the spares drives no load. In run
21 it kept 12 buffers of the 15 that ``flow/ring_clock.tcl`` lays out, and the routed tree met both
limits in shift at every corner, with 0.513 ns of skew at the slow corner, where the ring
registers arrive inside the video registers' range.

A region buffer is placed at the centre of its taps, so a region of a channel is fed from an upper
buffer in the band across an SRAM row. Metal1 to Metal4 are blocked over the macros and Metal5 runs
east and west, so such a net must pass the row in a gap between macros. In run 21 the router took
six of these wide-rule nets round the end of the row instead, with up to 1.5 mm of wire more than
their Steiner trees and 0.24 ns more at the sinks below, which the placement estimate of the clock
tree stage cannot see. From the second build of release 2.0 the hook therefore moves every region
buffer whose input net runs over a macro of a row, from one side of it to the other, into the
row's nearest gap at the row's mid-height. Its input and its output then both pass through the
gap, and every sink keeps the same number of stages. Where more than one load lay beyond a row,
the hook would add a trunk buffer in the gap for them instead.

12.6 Port buffers
-----------------

From release 2.0 every signal port meets exactly one buffer, which the floorplan places on the free
row nearest to the pin and fixes before global placement (``flow/release_2_0/floorplan_cells.tcl``).
An input port drives the buffer's input, and an output port, ``scan_out`` included, is driven by the
buffer's output. The net between pin and buffer is held (dont_touch), so that no later step puts a
cell on it, and the ECO finds every output already buffered and adds none. Scan stitching joins the
``scan_out`` buffers to the chains in place of their tie cells. The data ports take
``sg13g2_buf_4``, the cell that the port budgets assume outside the block, and the clock ports take
``sg13g2_buf_16``, the trunk cell of section 12.5. The clock trees start at these buffers'
outputs, and the ``clk_video`` buffer stands ahead of the trunk's first buffer, so it adds its own
delay (about 0.1 ns at the slow corner) to the insertion of every sink. The chip balances its tree
against the block's insertion as the hand-off Liberty models give it (integration notes). A buffer
is named ``port_buffer_`` followed by its port's name without brackets.

The buffers of the input ports, clock ports aside, are held with dont_touch from the floorplan on.
Repair then buffers behind them and never sizes one up in place, where the larger cell no longer
fits beside its neighbours. ``m_out_tready`` and the stream ``tvalid`` inputs fan out into the input
readiness logic, and in the first layout of the RTL change of section 8.1 repair had sized both
kinds up. The output buffers are not held, because repair_design stops (RSZ-3006) where it must
buffer a net in front of a ``scan_out`` buffer. The global route stage's repair left three output
buffers of run 21 PLACED, at their own cell and place. The global route stage and the ECO therefore
fix every port buffer again after their repairs
(``flow/release_2_0/port_buffers_fixed.tcl``), but only where its cell, place and orientation are
still those of the floorplan's database, and otherwise the stage stops.

The project's port buffer check (section 15.2) holds every signal port of the final database to one
fixed buffer within 50 um of its pin, at the cell, place and orientation of the floorplan's
database.

12.7 Spare cells
----------------

Release 2.0 carries spare cells for functional changes in metal after tape-out. They are made by the
floorplan before placement, as fixed and dont_touch instances, so that placement, the clock trees,
repair and routing work around them and none of them joins a scan chain, a clock tree or a repair.
Each group holds the cells of one of three kinds, listed in Table 11, and the kinds take turns over
the groups.

.. table:: Table 11. Kinds of spare group

   =====  ====================================================================  =====
   Kind   Cells (``sg13g2_``)                                                   Cells
   =====  ====================================================================  =====
   logic  ``tielo``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``          5
   drive  ``tielo``, ``inv_1``, ``inv_4``, ``buf_2``, ``buf_8``                 5
   state  ``tielo``, ``tiehi``, ``mux2_1``, ``xor2_1``, ``xnor2_1``,            6
          ``dfrbpq_1``
   =====  ====================================================================  =====

The flip-flop is the design's reset flip-flop before the scan swap. A register added by a metal
change cannot join a scan chain, so a scan flip-flop would only add area, and scan stitching takes
every scan flip-flop that it finds. Every spare input is tied through a tie cell of its own group:
the flip-flop's clock, data and the other gates' inputs low, the flip-flop's reset high (inactive).
Every spare output is left open. An instance is named ``spare_<group>_<position>_<cell>``, and the
tie nets ``spare_<group>_low`` and ``spare_<group>_high``.

A change in metal can use a spare only within a short wire of the logic that it changes. Every
standard cell of the design must therefore have a group within 200 um, the reach of a repeater-free
net at the slow corner of a few hundred picoseconds. The groups start on a staggered grid of
300 by 260 um, whose triangles have a circumradius of 173 um::

    side            sqrt(150^2 + 260^2) um                   = 300 um
    circumradius    side^2 / (2 x 260 um)                    = 173 um

Each grid point moves to the nearest open row outside the macros' keep-outs, and the cells of its
group take the free places nearest to it, in one row where the row is open and over a few rows in
the narrow gaps between macros. Rows sampled every 20 um along and every fourth row up stand for the
cells to come, and while any sample lies more than 185 um from a group, the farthest gets a group of
its own (15 um is kept for the steps between samples). The floorplan of release 2.0 has 51 groups on
the grid and 18 added, 69 in all, with 23 of each kind: 368 cells of 4,757 um\ :sup:`2`, about 1%
of the 34,588 logic cells. The groups of the band lie about 300 um apart and those of the channels
and pockets closer, where the macros leave less open row.

The reach of 200 um holds for a group, not for each type. Because the kinds take turns, the nearest
spare of a given type can be two grid pitches away, about 420 um for a type of the logic and drive
kinds and about 550 um for the mux, the exclusive gates and the flip-flop on the placed database of
release 2.0. A group of every type would hold 15 cells, about 1,000 in all, three times the cells
that this plan allows for spares. A change that needs a far type uses the nearest group's cells in
its place where the logic allows (a NAND2 with an inverter for an AND, say), or a longer wire.

The sampling argument assumes that a cell lies within 15 um of a sample. A cell at the end of a
stretch two rows away from a sampled row can lie 21 um from the nearest sample, so the 185 um
bound does not by itself guarantee the 200 um, and the spare check measures every cell instead.

The project's spare check (section 15.2) reads the final database and gives the count by type, the
largest distance from a standard cell to the nearest group, the reach of each type, and that no
spare input floats, no spare output drives a net and every spare is on its supplies.

12.8 Antenna diodes at the SRAMs
--------------------------------

From release 2.0 every SRAM input and every cell input that an SRAM output drives has an antenna
diode (``sg13g2_antennanp``) of its own beside it. The router's antenna check reads the macros'
abstracts, not the wires and gates inside a macro, and the kit's rule counts a driver or a diode
only from the metal layer that joins it to the net. Where an SRAM input's driver joins the net only
above some layer, the input is unprotected on that layer and those below, and the macro's own wire
already takes a ratio of up to 82 of the limit of 200 there (``ANTENNAMAXAREACAR`` of ``A_ADDR[7]``
and ``B_ADDR[7]`` of the two-port macro's LEF). On an SRAM output the driver lies inside the macro,
so the cell inputs that it drives are protected only by their own diodes.

The diodes are placed before global routing at their pins, an SRAM pin's diode outside the macro's
10 um keep-out, and legalized onto the nearest free sites. A diode counts as a pin's when it lies
on the pin's net within 70 um of the pin, one diode to a pin, which holds for every diode that
legalization placed. Where the global route repair, the ECO or the slew stage buffers such a net,
the stage adds the diodes that are then missing before it legalizes (``flow/block_diodes.tcl``).
The eleven macros have 3,152 connected inputs, 1,711 of them on tie cells, and their outputs drive
672 cell inputs.

13 Timing Budgets
=================

13.1 Stage
----------

At the slow corner the logic and wire of one stage get::

    period                                         8.695 ns
    setup uncertainty                             -0.26 ns
    scan-flop clock-to-output and setup           -0.85 ns
                                                   7.585 ns
    5% derate                                      x 0.95   =  7.2 ns
    skew between registers 0.6 ns apart           -0.6 ns   =  6.6 ns

The stage budget is 6.6 ns. The tight paths are the SRAM reads, the two chained alpha updates, the
rank, the fan-out of the next-frame luma and the path behind ``m_out_tready``. A one-cycle rank
over all shifts would take about 12 ns, which is why the rank scans the held sums over several
cycles. Inputs go straight to a register
and outputs come straight from one. The port budgets are given in the Topi-OVL Interface, section 2.

13.2 SRAM read
--------------

A read launched by the SRAM clock leaves::

    period less uncertainty                        8.435 ns
    clock-to-output, slow corner                  -6.7 ns
    5% derate of the macro delay                  -0.34 ns   =  1.4 ns

The remaining 1.4 ns must cover the capture register's setup and the wire from the pins, plus any
skew against the SRAM clock, which is why the capture register is placed at the pins. The SRAM clock
leads the capture register by 0.1 to 0.3 ns, which adds to this margin.

13.3 SRAM hold
--------------

Including the 0.05 ns hold uncertainty, the address must change no earlier than 0.90 ns and the data
no earlier than 1.27 ns after the SRAM clock edge. Where the SRAM clock leads the launching
register by 0.1 ns, the launch path needs at least 0.80 ns on the address and 1.17 ns on the data,
and an SRAM that arrives with its registers or later needs that much more. The delay is added at
the root of each shared bus by the hold repair of every stage, which works on the built tree's
arrivals at both corners, so it follows whatever lead or lag the tree gives. The masks are constants
and have no hold check.

13.4 Clock insertion and skew
-----------------------------

The video clock insertion delay may be at most 3.0 ns and its skew at most 0.6 ns, to match the
motion interpolator on the same tree. The budget is 1.2 ns for the trunk and 1.5 ns for the local
trees, 2.7 ns in all, which leaves 0.3 ns. The skew limit applies to all ``clk_video`` sinks, SRAM
clock pins included, and it contains the 0.1 to 0.3 ns lead of the SRAM clocks.

The registers on port paths have a tighter limit of their own. At every corner and in every mode
they must arrive within 300 ps of their mean, or 500 ps where the path also reaches a macro (the
sign-off tool's port skew check). The west input registers and the east output registers are
2.5 mm apart and share only the trunk and the root, so the tree gives every sink the same levels
and cells, and the spread between them must stay under about 0.4 ns.

13.5 Repair margins of release 2.0
----------------------------------

Release 2.0 must keep at least the slack of release 1.1, 0.265 ns of setup and 0.068 ns of hold.
The repairs after the clock tree and at global route work to a setup margin of 0.30 ns on their
estimates, and the ECO to 0.30 ns of setup and 0.10 ns of hold on the extraction. Fanout repair
builds its buffer trees from the smallest buffer allowed, and a tree on a path that reads positive
is left as it is, so in run 21 three ``sg13g2_buf_2`` stages of about 1 ns each set the worst path.
With the margin the repair sizes such stages while the path is still short of 0.30 ns.

The ECO repairs on the extraction of the routes in hand and then routes the nets it changed, which
it has timed on placement estimates only. In run 21 those routes cost the worst path 0.16 ns after
the ECO's last extraction. The ECO of release 2.0 therefore extracts its result again, and while
the worst setup is below 0.28 ns or the worst hold below 0.083 ns it repeats the repair and the
reroute, at most twice (``flow/release_2_0/eco.tcl``). The floors keep 15 ps over the aims for what
still differs between the ECO's view and sign-off's (two corners in one session, the flow's
constraints against the mode constraints). When the rounds run out, the database of the best
round is kept. A round sizes, swaps, inserts, clones and splits but removes no buffer, because a
removal changes the pins of a routed net that the incremental global route still holds with its
old pins, and the repair then stops (RSZ-0074).

The ECO's repairs time the nets they change on placement estimates, and a long routed net can
still exceed its slew limit after the last round. A last stage therefore extracts the final
routes at both corners and puts one ``sg13g2_buf_8`` halfway between the driver and the loads of
every net with a pin over its limit, and routes only those nets again
(``flow/release_2_0/eco_slew.tcl``).

14 Power and IR Drop
====================

14.1 Power-virus ratio
----------------------

The virus run lasts under 50,000 cycles and drives full-scale noise on all inputs under a full-width
scrolling caption, so that all tiles and blocks update. It must draw at least 1.3 times the
standard-cell power of the sustained workload.

The clock tree and the registers that load every cycle draw about 27 mW in both runs, and full-scale
noise adds about 21 mW. The virus thus draws about 48 mW. The workload may then draw at most 48 /
1.3 = 37 mW, about 10 mW above the shared 27 mW. A workload of random frames would come close to the
virus and give a ratio near 1.0. The workload therefore has the statistics of real pictures (smooth
areas, a static logo, a ticker and a panning background), and registers that load rarely are
clock-gated. Both powers are estimated at the first synthesis.

The routed netlist of run 12, with its parasitics and the typical Liberty, drew the following
standard-cell power. The clock wire and sink pins are the switching power of the clock nets, split
by their extracted wire capacitance (38.3 pF) and the input capacitance of their loads (52.8 pF, of
which 31.0 pF is the inputs of the tree's own buffers)::

    part                                      workload      virus
    clock buffers, 1,670 sg13g2_buf_16        21.09 mW    21.00 mW
    clock gates, 152 clones                    0.46 mW     0.45 mW
    clock wire                                 4.71 mW     4.70 mW
    clock sink pins                            6.61 mW     6.59 mW
    registers, 6,300                          26.69 mW    37.48 mW
    other logic                                5.38 mW    12.23 mW
    total                                     64.94 mW    82.45 mW
    ratio                                                  1.270

The clock tree takes half of the workload's power and the same in both runs. A scan flop on a clock
that runs draws about 5 uW at its clock pin and another 5 uW of the tree above it, whether its data
moves or not. In the sustained workload the pipeline steps in almost every cycle, so the windows,
the search array and the pixel path (about 4,200 registers) load in every cycle of both runs, and
the ratio depends on stopping the clock of every register that holds.

Synthesis gives an ``sg13g2_slgcp_1`` to each group of at least eight registers that share a load
enable. The RTL writes an enable on every register that holds for most cycles:

- Configuration, staging, snapshot and frame sets, the BIST engine, the error and frame counters
  and the block and tile state registers load only on their events.
- A frame-start clear sits inside the register's enable. Synthesis gives no gate to a register
  whose synchronous clear bypasses its enable.
- The rank's hold chain moves only on a load or a scan step, 8 of every 16 cycles.
- An input spare loads only when its beat can stay there (spare full or head not free). While
  beats flow straight to the head, the spare is never read.
- Line numbers of the pixel path load on the first beat of a line, the only beat on which they can
  change. The alpha shift copy loads in the cycle after a frame start.
- The blend delays the background in a ring of five entries with a one-hot write select, so each
  entry loads once in five cycles. Two AND-OR taps give the beats three and five steps old.

These enables stop the clock of about 1,100 registers for most cycles. Their effect on the final
netlist is estimated from run 12's power of each register and its share of the clock buffers above
it, scaled by the register's new clock duty in the simulation of the synthesized netlist. About 11
added gate clones and the added logic, scaled from the synthesized netlists, are counted too::

    netlist                                   workload      virus    ratio
    synthesized, before the enables           17.83 mW    28.00 mW   1.571
    synthesized, with the enables             18.31 mW    28.14 mW   1.536
    final, run 12                             64.94 mW    82.45 mW   1.270
    final, with the enables (estimate)        56.63 mW    74.15 mW   1.309

The synthesized figures do not rank the change. The power tool gives the clock pins behind
``clk_pipe`` 26% (before) and 51% (after) of the clock rate, the same in both runs, although the
activity shows every edge. The share follows the netlist and not the activity. The estimate is not a measurement and needs a routed run. It
clears 1.3 by a small margin only, and a ratio of 1.33 needs about 3.5 mW more off both runs. That
has to come from the clock tree, whose buffer inputs alone load the clock nets with 31.0 pF.

14.2 BIST power
---------------

An SRAM access costs 69 to 92 pJ in the typical Liberty. All eleven memories at once would draw
about 11 x 75 pJ x 115 MHz = 95 mW, about twice the virus's standard-cell power. A group of at most
three draws at most 3 x 92 pJ x 115 MHz = 32 mW, below the virus.

14.3 Static IR drop
-------------------

Static IR drop must stay within 24 mV (2% of 1.2 V) on each rail at 1.25 times the virus power. At
the virus power itself this is::

    24 mV / 1.25 = 19.2 mV = 1.6% of 1.2 V

The block is one sign-off level, and the limit covers its grid from the TopMetal1 taps down. IR maps
are made at the typical corner for the virus run and the sustained workload.

15 Verification
===============

15.1 Testbench
--------------

The self-checking top-level testbench is written from this specification, separately from the RTL,
and checks each output beat against a frame-level reference model written from sections 3 to 6. The
bench drives the ports only and holds ``test_mode`` and ``scan_en`` at 0. It runs ``clk_video`` at
the period it is given, ``clk_ring`` at 40 ns and ``tck`` at 100 ns. A run passes when its last line
is ``BENCH PASS`` with no failure, error or failed assertion before it. The runs are listed in
Table 12. They take under 40 seconds together.

.. table:: Table 12. Testbench runs

   ========================  ==========================================================================
   Run                       Content
   ========================  ==========================================================================
   ``+test=workload``        Sustained full-width frames with the statistics of real pictures. Measures
                             throughput and gives the activity for the power ratio. The only run that
                             prints ``FIGURE frame_cycles``, ``FIGURE frame_width`` and
                             ``FIGURE frame_lines``.

   ``+test=virus``           Full-scale noise under a full-width scrolling caption, under 50,000
                             cycles. Activity for the virus power and IR map.

   ``+test=reset_video``     Video reset in mid-traffic, with an apply pending and with a BIST start
                             held high, and a beat offered in the first cycle after the reset ends.

   ``+test=reset_ring``      Ring reset in mid-traffic, released between a header and its data word and
                             during an apply, followed by transactions for this node and for another
                             node in the first cycles after it.

   ``+test=reset_tap``       TAP reset during a BIST run and after one, and a TAP access in the first
                             cycle after the reset ends.

   ``+test=backpressure``    Random ``m_out_tready`` and random gaps on all inputs. Checks the output
                             and the latency.

   ``+test=stream_errors``   Missing and extra ``tlast`` and ``tuser``, short frames and beats before a
                             frame start. Checks the error flags through a snapshot.

   ``+test=ring_config``     All registers, legalisation, writes during a pending apply, refused
                             applies, snapshots, protocol errors on the ring.

   ``+test=frame_sizes``     Smallest and largest sizes, 64x16 frames, a size increase and a size
                             decrease, and an apply of a new size and new thresholds in mid-stream.

   ``+test=bist``            BIST started from the TAP in mid-stream, checked for done, fail bits and
                             invalid state afterwards.

   ``+test=review_cases``    Directed scenes from the design review: a static label ending inside a
                             ticker tile, opaque overlays, odd vectors, full-width tickers at +R and
                             -R, a static logo.

   ``+fill=WHERE``           Any run above under the ``topi_state_fill_tb`` wrapper. It writes random
                             data into every SRAM word and read capture register when BIST releases
                             the memories (``bist``), when the video reset ends (``reset``) or at
                             both (``both``). The stored state is invalid at these points, so the
                             reference model is unchanged. The wrapper reaches inside the design,
                             which the sign-off command does not allow in the bench, so it runs as
                             the project check of random state (Table 13).
   ========================  ==========================================================================

The sign-off bench starts the SRAM models at zero on the RTL. Random contents at reset and after
BIST are covered by the random-state check of Table 13, and the BIST netlist check starts its
memories random.

15.2 Project checks
-------------------

The sign-off command checks the bench, coverage and mutants, equivalence, clock-domain crossings,
timing in all modes and corners, the layout and static IR drop. The project adds the checks in
Table 13 for what the command does not measure.

.. table:: Table 13. Project checks

   ==========================  ========================================================================
   Check                       Measure and limit
   ==========================  ========================================================================
   Scan shift                  A pattern shifted through each of the eight chains on the netlist
                               arrives intact.

   Reset simulation            A four-state simulation in Icarus, in which no control output is unknown
                               after reset.

   Clock insertion and skew    At most 3.0 ns and 0.6 ns over all ``clk_video`` sinks, SRAM clock pins
                               included.

   Utilization                 54% after the scan swap, before the clock tree.

   Power ratio                 Virus power at least 1.3 times workload power, on the synthesized and
                               the final netlist.

   IR maps                     Static IR drop maps for the virus run and the sustained workload.

   BIST on the final netlist   A BIST run from the TAP passes, with its power and IR map.

   Random state                The runs bist and reset_tap with random memories after BIST and at the
                               video reset, and reset_video and frame_sizes with random memories at the
                               video reset, match the reference model.

   Floorplan in CI             The placed design against this floorplan: utilization, keep-outs, pin
                               sides, macro orientation, chains, routing layers and the density of the
                               west group.

   Port buffers (from 2.0)     Every signal port meets one buffer, fixed by the floorplan, within
                               50 um of its pin and at the floorplan's cell, place and orientation
                               (section 12.6).

   Clock estimate (from 2.0)   The clock tree stage's estimate reads the routed tree's latest and
                               earliest register arrival at the slow corner within 0.1 ns.

   Spare cells (from 2.0)      Every group holds one kind of Table 11, every standard cell lies within
                               200 um of a group's centre, every spare input is on a tie cell of its
                               own group, no spare output drives a net, and every spare is fixed,
                               dont_touch and on its supplies (section 12.7).

   SRAM diodes (from 2.0)      Every SRAM input and every cell input that an SRAM output drives has a
                               diode of its own on its net within 70 um in the final database
                               (section 12.8).

   Strict antennas (from 2.0)  The kit's antenna rules on the GDS, the SRAMs' metal and gates
                               included, with a diode or driver counted only from the layer that
                               joins it: no marker, so no ratio of 200 or more.
   ==========================  ========================================================================

15.3 Fault bench and mutant survivors
-------------------------------------

The mutant check of the sign-off command draws 30 mutants over all modules and 20 more in control
logic. The bench of Table 12 catches all but the six listed in Table 14: four need a faulty memory
or a reset pulse in test mode, which that bench never applies, and two cannot be told from the
design at the ports.

A second bench, ``topi_bist_fault_tb``, runs as the command's extra bench for the first four. Its
files define the two SRAM macros with fault models (``tb/topi_sram_fault_1p.sv`` and
``tb/topi_sram_fault_2p.sv``), which wrap the kit's behavioural cores and read as the kit's models
until the bench sets a stuck output bit or a byte inverted at one address in
``topi_sram_fault_pkg``. The command takes them in this bench alone, so the bench of Table 12, gate
simulation and every other check keep the kit's models. Its runs are:

* ``+test=bist_lanes`` over lanes 0 to 3 and over lanes 4 to 7: one BIST run for each byte lane
  with every memory faulty in that lane alone (the accumulator in the lane modulo 4), a stuck bit in
  the even memories and an inverted byte in the odd ones. Every fail bit must be set.
* ``+test=bist_memories``: four BIST runs, each with the memories whose number is the same modulo 4
  faulty, which must set exactly their fail bits, then a run with no fault, which must set none.
* ``+test=test_mode_reset``: a frame through the block, then an apply, with ``clk_ring`` stopped
  while its request stands. In one low half of ``clk_video``, ``test_mode`` rises, ``rst_ring_n``
  falls and ``rst_video_n`` pulses low and high again. The video side then has no complete set and
  no apply request to serve (section 7.3), so no beat may come out in the next 3,000 cycles of an
  offered frame.

The extra bench counts for coverage and mutants but not at a release, where the bench of Table 12
alone binds with 27 of 30 and 17 of 20 (bars 26 and 14).

.. table:: Table 14. Mutant survivors of the bench of Table 12

   ======  ==============================  ===========================================================
   Mutant  Change and place                Killing test or reason
   ======  ==============================  ===========================================================
   3       ``byte_mismatch[0]`` of block   ``bist_lanes`` over lanes 0 to 3 and ``bist_memories``:
           bank 6 stuck at 0,              with bank 6 faulty in byte 0 alone, fail bit 6 stays low.
           ``topi_sram_1p512x64.sv:92``,
           ``u_block_state.gen_bank[6]``

   15      ``byte_mismatch[0]`` of the     Both ``bist_lanes`` runs and ``bist_memories``: with the
           accumulator stuck at 0 in the   accumulator faulty in byte 0 alone, fail bit 10 stays low.
           OR of the byte mismatches,
           ``topi_sram_2p512x32.sv:122``,
           ``u_block_state.u_accum_sram``

   22      ``data_out`` of the apply       ``test_mode_reset``: the output keeps the request seen
           request synchronizer never      before the pulse, is served after it, and the offered frame
           reset, ``topi_sync.sv:17``,     starts with no set applied. Outside test mode a reset lasts
           ``u_config_sync.``              two clock edges, through which the output takes the reset
           ``u_apply_request_sync``        first stage, so only test mode shows it.

   99      ``phase == VOTE_JUDGE`` stuck   No test: the register then loads the slice of the tile in
           at 1 in the load of the tile    hand in every cycle, not only at the judge. It is read only
           word register ``new_word``,     by the buffered tile write, which leaves within a cycle or
           ``topi_tile_state.sv:374``      two of the judge, waiting only for a compositing read and an
                                           old-tile read that a vote issues. The slice's inputs (old
                                           tile word, vote record, tile number, frame set) change only
                                           with the next vote, at least 16 ``clk_pipe`` cycles after
                                           the last (one a 16-beat segment), or at a frame start,
                                           which waits for the write. So the register holds the
                                           judged value until the write. The eleven runs of Table 12
                                           measured the write one cycle after the judge and the next
                                           vote at least 10 cycles after it.

   106     ``bist_enable`` stuck at 1 as   No test: the two registers then load in every cycle.
           the load condition of the       Outside BIST the engine's expected bit and data bus change
           expected and background         only in its run state, so they hold still, and the copies
           copies of byte 3 of block       differ from the design's only before the first run or after
           bank 1,                         a video reset in a run. They are read only by the byte's
           ``topi_sram_1p512x64.sv:84``,   mismatch register, which loads only in BIST, and it reaches
           ``u_block_state.gen_bank[1]``   a fail bit only with the compare flag, 512 cycles or more
                                           into a run (its first element only writes), while both
                                           load the expected bit from its first cycle. The change
                                           costs only the power that the clock gate saves.

   107     ``group_mask[9]`` inverted in   Both ``bist_lanes`` runs and ``bist_memories``: tile bank
           the memory enables of the       1 and the accumulator, which share that enable, are then
           BIST engine,                    tested in groups 0 to 2, where their compare is masked,
           ``topi_mbist.sv:304``           and not at all in group 3, so fail bits 9 and 10 stay low.
   ======  ==============================  ===========================================================

The mutants are numbered as the command reports them, with its default draw. Each killing test fails
with its mutant applied by hand to a copy of the RTL and in the command's own report, and passes on
the design.

15.4 Status
-----------

The RTL of release 2.0 is that of commit 611434e, and releases 1.0 and 1.1 keep that of commit
f3e4051 (section 1). Release 2.0 is laid out from it in run 27, with the SRAM antenna diodes of
section 12.8. Its sign-off, run 27s, ends with SIGNOFF OPEN. Every check but parasitics passes or
has nothing to judge, DRC and the goals included. Parasitics stays open on a fault of the
extraction (a ``tool:`` row of the pending list), so the release is not signed off. Of the project
checks, the strict antenna check fails on one cell input at a ratio of 200.9, which the pending
list holds. The runs and their figures are kept in the project's runs table, and the README gives
the targets against the measured results of run 27s.

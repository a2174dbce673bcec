==================
Topi-OVL Interface
==================

1 Ports
=======

Topi-OVL takes the previous and next source frames from the frame fetch block and the compensated
background from the motion interpolator on three AXI4-Stream inputs, and passes the composited frame
to the output formatter on one AXI4-Stream output. It is configured over the chip's register ring
and tested through an IEEE 1149.1 test access port and eight scan chains. The function is given in
the Topi-OVL Specification.

Port names are fixed, because the constraints and the sign-off limits match them by name and prefix.
The ports are listed in Table 1. The ``s_next_*`` and ``s_bg_*`` inputs have the same five ports
as ``s_prev_*``.

.. table:: Table 1. Ports

   ================  ====  ======  ==========  ======  ==========================================================
   Port              Dir   Width   Clock       Side    Function
   ================  ====  ======  ==========  ======  ==========================================================
   clk_video         in    1                   south   Video clock, 115 MHz, entering at the south-east corner
   rst_video_n       in    1       async       south   Video reset, active low
   s_prev_tdata      in    60      clk_video   west    Previous source beat
   s_prev_tvalid     in    1       clk_video   west    Previous source beat valid
   s_prev_tlast      in    1       clk_video   west    Last beat of a line, checked only
   s_prev_tuser      in    1       clk_video   west    First beat of a frame
   s_prev_tready     out   1       clk_video   west    Previous source beat accepted
   s_next_*                64      clk_video   west    Next source stream, as ``s_prev_*``
   s_bg_*                  64      clk_video   west    Background stream, as ``s_prev_*``
   m_out_tdata       out   60      clk_video   east    Composited beat
   m_out_tvalid      out   1       clk_video   east    Composited beat valid
   m_out_tlast       out   1       clk_video   east    Last beat of a line
   m_out_tuser       out   1       clk_video   east    First beat of a frame
   m_out_tready      in    1       clk_video   east    Output formatter ready
   clk_ring          in    1                   south   Ring clock, 25 MHz
   rst_ring_n        in    1       async       south   Ring reset, active low
   ring_in_data      in    16      clk_ring    south   Ring word from the previous node
   ring_in_valid     in    1       clk_ring    south   Ring word valid
   ring_out_data     out   16      clk_ring    south   Ring word to the next node
   ring_out_valid    out   1       clk_ring    south   Ring word valid
   tck               in    1                   south   Test clock, 10 MHz
   trst_n            in    1       async       south   TAP reset, active low
   tms               in    1       tck         south   Test mode select
   tdi               in    1       tck         south   Test data in
   tdo               out   1       tck         south   Test data out, changes on the falling edge of ``tck``
   tdo_en            out   1       tck         south   High while ``tdo`` is driven (Shift-IR and Shift-DR)
   test_mode         in    1       static      south   1 in scan test, clocks ring registers from ``clk_video``
   scan_en           in    1       clk_video   south   Scan enable, also enables the clock gates
   scan_in           in    8       clk_video   south   Scan chain inputs
   scan_out          out   8       clk_video   south   Scan chain outputs
   ================  ====  ======  ==========  ======  ==========================================================

The west edge carries 192 pins, the east edge 64 and the south edge 62. In the RTL ``scan_in`` is
unused and ``scan_out`` is tied low, because the chains are stitched in the flow.

2 Timing Budgets
================

Inputs go straight to a register and outputs come straight from one. Minimum delays are 0, so no
port takes credit for hold. Inputs are driven by ``sg13g2_buf_4`` and outputs drive 20 fF. The
delays in Table 2 are relative to the rising edge of the clock named.

.. table:: Table 2. Port budgets

   ============================  ==========  ========  ========  ==========
   Ports                         Clock       Input     Output    Modes
   ============================  ==========  ========  ========  ==========
   ``s_prev_*``, ``s_next_*``    clk_video   4.7 ns    3.9 ns    func, bist
   ``s_bg_*``                    clk_video   3.5 ns    3.9 ns    func, bist
   ``m_out_*``                   clk_video   4.7 ns    3.9 ns    func, bist
   ``ring_*``                    clk_ring    20 ns     20 ns     func, bist
   ``scan_out``                  clk_video             3.9 ns    func, bist
   ``tms``, ``tdi``              tck         40 ns               all
   ``tdo``, ``tdo_en``           tck                   40 ns     all
   Other data ports              clk_video   16 ns     16 ns     shift
   ============================  ==========  ========  ========  ==========

No budget is given for the formatter's ready, and ``m_out_tready`` is held to 4.7 ns, the largest
input delay of the block. Because ``tdo`` is launched on the falling edge of ``tck``, its 40 ns
leave 10 ns inside the block. In shift mode ``clk_video`` runs at 40 ns and all ports other than
``test_mode`` and the TAP ports get 40% of that period. ``scan_en`` is not fixed there, so the scan
enable tree and the capture paths are timed. In func and bist ``test_mode`` and ``scan_en`` are
constant 0 and ``scan_in`` reaches no enabled path. The reset ports are asynchronous. In func and
bist each is released through the synchronizer of its domain and has no budget at the port. In shift
``rst_video_n`` and ``rst_ring_n`` drive the registers directly and take the 16 ns budget.
``trst_n`` is asynchronous in all modes.

3 Video Streams
===============

3.1 Beats
---------

A beat carries two neighbouring pixels of one line in the layout of Table 3. The three inputs and
the output use the same layout and the same geometry, and the inputs are co-located.

.. table:: Table 3. Beat layout

   ========  ========  ==========
   Bits      Pixel     Component
   ========  ========  ==========
   59:50     1         Cr
   49:40     1         Cb
   39:30     1         Y
   29:20     0         Cr
   19:10     0         Cb
   9:0       0         Y
   ========  ========  ==========

Pixel 0 has the even x. Beat j of a line holds x = 2j and 2j + 1. A line of width W has W/2 beats
and a frame of H lines has W/2 x H beats. W and H come from the frame's configuration set. ``tuser``
marks the first beat of a frame and ``tlast`` the last beat of each line, on the inputs and on the
output alike.

3.2 Inputs between frames
-------------------------

Each input has a skid buffer whose ``tready`` is a register, two beats deep on ``s_prev`` and
``s_next`` and one beat on ``s_bg``. ``tready`` is low during a video reset and may rise in the
first cycle after it. Between frames no input takes a beat with ``tuser`` = 1 on its own. The
three inputs take the first beats of a frame together, in the cycle after one in which:

* all three inputs offer a beat with ``tuser`` = 1,
* the previous frame is complete and every input buffer is empty,
* a complete configuration set exists (after a video reset, once the copy of section 6.2 is done),
* no BIST run is pending or running.

A producer holds an offered beat until it is taken, so the three handshakes fall in one cycle. The
frame starts in the next cycle. A BIST request that frame control sees in the cycle that decides the
handshake, or earlier, goes first, and one seen later waits for the frame. Between frames a beat
with ``tuser`` = 0 is taken and discarded, at most one every second cycle on each input, and sets
that input's discard flag.

Every input has thus taken the first beats of the same frames at every cycle, and no input can run
a frame ahead of the others after a reset. This assumes that ``rst_video_n`` falls at all three
``tready`` registers before the same clock edge. A reset asserted within the skew of the reset tree
before an edge that completes the three handshakes could clear one ``tready`` after its producer
has sampled it, so ``rst_video_n`` is asserted synchronously to ``clk_video`` (integration notes). A frame is complete when its last output beat has
entered the output buffer and its search and state writes have finished, tens of cycles after its
last input beat.

3.3 Inputs within a frame
-------------------------

Within a frame the previous and next inputs are taken together, and the background follows them by L
beats. Step k of the frame takes source beat k from ``s_prev`` and ``s_next`` if k < W/2 x H and
background beat k - L from ``s_bg`` if 0 <= k - L < W/2 x H. A step takes place only in a cycle in
which all beats it needs are valid and the output buffer is not full. The source lead L is 6 beats
and is fixed in the RTL.

Each input takes the beats of its frame up to the W/2 x H-th, counted from the first, and no beat
after it until the next frame start. A source takes a beat whenever its buffer has room after the
next step, so the sources run at most L + 2 beats ahead of the background. The background input
takes a beat only when the step of the following cycle consumes it, that is, when the lead is
complete, both sources hold their beat for that step if it takes source beats, and the background
register is free. This decision takes ``s_prev_tvalid``, ``s_next_tvalid`` and ``m_out_tready`` of
the same cycle. A source stream that stalls therefore holds the background at its producer, and a
background beat other than the first of a frame waits inside the block only while the output buffer
is full. All input buffers are clocked by ``clk_video``, not by the gated pipeline clock.

Within a frame ``tuser`` and ``tlast`` are checked against the position counters and not obeyed.
Each beat is processed at its counted position, and a mismatch sets an error flag of its input, as
listed in Table 4.

.. table:: Table 4. Error flags (ERRORS register)

   =====  ============  ============================================================
   Bit    Input         Set when
   =====  ============  ============================================================
   0      s_prev        ``tlast`` differs from the last-beat-of-line position
   1      s_prev        ``tuser`` = 1 on a beat other than the first of the frame
   2      s_prev        a beat is discarded between frames
   3      s_next        ``tlast`` error, as bit 0
   4      s_next        ``tuser`` error, as bit 1
   5      s_next        discard, as bit 2
   6      s_bg          ``tlast`` error, as bit 0
   7      s_bg          ``tuser`` error, as bit 1
   8      s_bg          discard, as bit 2
   =====  ============  ============================================================

A frame that arrives short on one input takes the first beats of the next frame on that input to
complete, with a ``tuser`` error. That input then discards beats until the following ``tuser``. An
input whose frame carries no ``tuser`` discards that whole frame. After a short or untagged frame
that input stays a frame ahead of the others until the producers restart their streams together at
a frame start.

3.4 Output
----------

``m_out_tdata`` carries the composited beat, and ``m_out_tuser`` and ``m_out_tlast`` come from the
position counters. ``m_out_tvalid`` is low during a video reset. The output has a two-entry buffer,
and ``m_out_tready`` goes into that buffer and into the inputs' ``tready`` decision of section 3.3.
When the buffer is full the whole datapath stops, and through the step rule so do the inputs.

Latency is counted from the cycle of a beat's ``s_bg`` handshake to the cycle of the ``m_out``
handshake of the composited beat. While ``m_out_tready`` is high, every background beat but the
first of a frame leaves exactly 8 cycles after its handshake, also while the sources stall. The
first background beat of a frame is taken at the frame start and waits for the L steps of the lead,
so it leaves L + 9 = 15 cycles after its handshake when both sources offer their beats 1 to L as
the block can take them. Each cycle in which a step of the lead waits for a source beat delays it
by one cycle. No first beat waits across a BIST run (section 3.2). The limit is 16 cycles.

A frame takes W/2 x H + L cycles plus the drain, which is tens of cycles, and two cycles for the
start, when all inputs keep up and ``m_out_tready`` stays high. A 1920x1080 frame thus takes about
1,036,900 cycles against the limit of 1,100,000.

4 Register Ring
===============

4.1 Words
---------

The ring carries 16-bit words at 25 MHz on ``clk_ring``. Each node registers ``ring_in_data`` and
``ring_in_valid`` and presents them on ``ring_out_data`` and ``ring_out_valid`` one cycle later,
except where a read replaces the data word. The ring has no flow control, so the registers accept
writes at any time. A transaction is a header word and one data word on consecutive cycles with
``ring_in_valid`` high, followed by at least one idle cycle with ``ring_in_valid`` low. The header
has the fields in Table 5.

.. table:: Table 5. Header word

   ========  ==============  ==================================================
   Bits      Field           Meaning
   ========  ==============  ==================================================
   15        write           1 for a write, 0 for a read
   14:8      node            Node ID, RING_NODE_ID (7'h1D) for this block
   7:0       address         Register address
   ========  ==============  ==================================================

4.2 Transactions
----------------

A valid word that arrives while the node expects a header is a header, and the next word is its data
word. Header words always pass unchanged. When the node ID matches, a write captures the data word
into the addressed register and forwards the word unchanged. A read replaces the data word on
``ring_out_data`` with the register's value and leaves ``ring_out_valid`` as it is. Transactions for
other nodes pass unchanged.

A valid word that follows a data word without an idle cycle is a protocol error. It is forwarded
unchanged and not decoded, and the node decodes nothing more until it has seen an idle cycle.

Table 6 shows a read of this block with the header in cycle n.

.. table:: Table 6. Ring read timing

   ========  ================  ================  ========================================
   Cycle     ring_in           ring_out          Note
   ========  ================  ================  ========================================
   n         header                              Header decoded
   n + 1     data              header            Data word arrives
   n + 2     idle              register value    Replaces the data word, valid high
   n + 3                       idle
   ========  ================  ================  ========================================

4.3 Ring after reset
--------------------

``ring_out_valid`` is low during a ring reset, and words arriving then are lost. After the reset
ends the node forwards and decodes nothing until it has seen ``ring_in_valid`` low for one cycle. A
transaction cut by the reset is thus not decoded from its data word, and a header that follows the
first idle cycle is decoded normally. An idle counts from the first cycle after the reset.

5 Registers
===========

The registers are 16 bits wide and listed in Table 7. Bits outside the listed fields read 0.
Unmapped addresses read 0 and ignore writes, and read-only registers ignore writes.

.. table:: Table 7. Registers

   ======  =================  =====  =======  =========  ==================================================
   Addr    Name               Type   Bits     Reset      Content
   ======  =================  =====  =======  =========  ==================================================
   0x00    CONTROL            W      1:0      0          Bit 0 APPLY, bit 1 SNAPSHOT. Writing 1 requests
                                                         the action. Reads 0.

   0x01    STATUS             R      15:0     0          Bit 0 apply pending, bit 1 snapshot pending, bits
                                                         15:8 refused applies, saturating at 255.

   0x02    WIDTH              RW     10:0     1920       Active width W, legalised

   0x03    HEIGHT             RW     10:0     1080       Active height H, legalised

   0x04    MATCH_THRESHOLD    RW     9:0      24         Luma match threshold

   0x05    EDGE_THRESHOLD     RW     9:0      64         Luma edge threshold

   0x06    EDGE_MIN           RW     6:0      8          Edge pixels a block needs to be judged

   0x07    VOTE_MIN           RW     5:0      8          Votes a tile needs in a row to be judged

   0x08    CONFIDENCE_ON      RW     3:0      2          Confidence at or above which a layer is trusted

   0x09    ALPHA_SHIFT        RW     2:0      2          Alpha recursion shift

   0x10    ERRORS             R      8:0      0          Error flags collected up to the last snapshot
                                                         since the one before it (Table 4)

   0x11    FRAME_COUNT        R      15:0     0          Frames completed since the video reset, wrapping,
                                                         as of the last snapshot

   0x12    IDENTITY           R      15:0     0x1B01     Bits 15:8 SEARCH_SHIFTS, bits 7:0 0x01. The reset
                                                         value is for 27 shifts.
   ======  =================  =====  =======  =========  ==================================================

WIDTH and HEIGHT are legalised when written, and the legalised value is read back. For WIDTH, bits
4:0 are cleared and the result is held to 64 to 1920. For HEIGHT, bits 2:0 are cleared and the
result is held to 16 to 1080. For example, writing 1000 to WIDTH reads back 992, writing 40 reads
back 64 and writing 2047 reads back 1920. Bits 15:11 of the written word are ignored. The
configuration registers 0x02 to 0x09 reach the video domain only through an apply.

6 Apply and Snapshot
====================

6.1 Apply
---------

Writing 1 to CONTROL bit 0 while no apply is pending copies registers 0x02 to 0x09 into a staging
set in that ring cycle, sets STATUS bit 0 and sends a request to the video domain. The video domain
copies the staging set within a few of its cycles, without waiting for a frame, and the set is used
from the next frame start. STATUS bit 0 falls when the request and the acknowledge are both low
again, a few ring cycles after the write, and the host polls it before the next apply.

An APPLY written while an apply is pending is refused. The refused counter in STATUS bits 15:8
increments, saturating at 255, and nothing else changes. Writes to the configuration registers are
accepted at any time and go into the next apply.

6.2 Copy after a video reset
----------------------------

After a video reset the video domain has no configuration set, and no frame starts. It requests a
copy, and the ring side answers with an apply of its current registers as soon as no apply is
pending. This apply sets STATUS bit 0 like any other, and an APPLY written while it is pending is
refused and counted. A copy request that finds an apply pending waits for it and is not counted.

6.3 Snapshot
------------

Writing 1 to CONTROL bit 1 while no snapshot is pending sets STATUS bit 1 and requests a snapshot.
In one ``clk_video`` cycle the video domain copies its error flags and its frame counter and clears
the flags. The ring side then loads ERRORS and FRAME_COUNT with the copy, and STATUS bit 1 falls
when the handshake is idle again. ERRORS and FRAME_COUNT change only at a snapshot. A SNAPSHOT
written while one is pending is ignored and not counted. Writing 3 to CONTROL requests an apply and
a snapshot together, and the two proceed independently.

7 Test Access Port
==================

7.1 Controller
--------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 4'b0101.
Test-Logic-Reset loads IDCODE. ``trst_n`` resets the controller asynchronously into
Test-Logic-Reset. ``tdo`` changes on the falling edge of ``tck`` and is valid while ``tdo_en`` is
high, which is in Shift-IR and Shift-DR. The instructions are listed in Table 8, and any
other code selects BYPASS.

.. table:: Table 8. Instructions

   ========  ==============  =======  ============================================================
   Code      Name            Length   Data register
   ========  ==============  =======  ============================================================
   0001      IDCODE          32       Captures 32'h170E_1001.

   1111      BYPASS          1        Captures 0.

   1000      MBIST_CTRL      1        Captures the busy bit. Update-DR with 1 requests a BIST run
                                      when none is pending, and is ignored otherwise.

   1001      MBIST_STATUS    14       Captures the BIST result of Table 9. Updates nothing.
   ========  ==============  =======  ============================================================

7.2 BIST result
---------------

MBIST_STATUS captures the fields in Table 9.

.. table:: Table 9. MBIST_STATUS fields

   ========  ==========  ============================================================
   Bits      Field       Meaning
   ========  ==========  ============================================================
   0         busy        A start request is raised and its handshake has not returned
                         to idle.

   1         done        The last run has ended. Qualifies bits 2 to 13, which read 0
                         while done is 0. Bits 1 to 13 read 0 while busy is 1.

   2         aborted     The last request was acknowledged without a run, after a
                         video reset.

   13:3      fail        One bit per memory: 0 to 7 block banks 0 to 7, 8 and 9 tile
                         banks 0 and 1, 10 the accumulator.
   ========  ==========  ============================================================

A run starts when the request reaches the video domain and the current frame is complete with the
output buffer drained. No frame starts while a run is pending or running. The inputs behave as
between frames, so beats without ``tuser`` are discarded and the first beats of the next frame are
not taken until the run ends. A run takes at least 40,960 ``clk_video`` cycles (Topi-OVL
Specification, section 11.2). At its end done is 1, and busy falls once the handshake is idle.

The result is cleared when the next start request reaches the video domain, before its run waits
for the frame, so MBIST_STATUS reads 0x0001 while a start waits. The stored state is invalid after
a run, so the first frame after a run outputs the background unchanged. A fail bit is set when any
read of that memory, spare columns included, differs from the expected value. A video reset clears
the result. A capture in the cycles around a video reset reads either the result before it or the
cleared one, never done with bits of another state.

8 Concurrent Requests
=====================

Table 10 gives the outcome wherever two requests can meet on one address or resource. The
first three rows concern the internal memories and are given because they fix what the outputs show.

.. table:: Table 10. Concurrent requests

   +--------------------------------+------------------------------------------------------------------+
   | Requests                       | Outcome                                                          |
   +================================+==================================================================+
   | Compositing read and update    | The read goes first. The write waits in a one-word buffer until  |
   | write on one state bank in one | the next cycle without a read. Each bank is read and written at  |
   | cycle                          | most once every 32 cycles, so the buffer holds at most one word. |
   +--------------------------------+------------------------------------------------------------------+
   | Compositing read and update    | On the last line of a row the read of a word always precedes its |
   | write of one state word        | write, because the write needs that line's pixels. The frame     |
   |                                | therefore composites with the previous frame's state.            |
   +--------------------------------+------------------------------------------------------------------+
   | Accumulator read-modify-writes | One per address per line. A line is at least 32 cycles, so no    |
   |                                | read-modify-write overlaps another at its own address, and a     |
   |                                | read and a write of one address do not fall in the same cycle.   |
   +--------------------------------+------------------------------------------------------------------+
   | First state read of a frame    | The frame starts only after the previous frame's last state      |
   | and last state write of the    | write.                                                           |
   | previous frame                 |                                                                  |
   +--------------------------------+------------------------------------------------------------------+
   | Ring write to a configuration  | The write is accepted. The staging set is unchanged, and the new |
   | register while an apply is     | value goes into the next apply.                                  |
   | pending                        |                                                                  |
   +--------------------------------+------------------------------------------------------------------+
   | APPLY while an apply is        | Refused and counted in STATUS bits 15:8. Nothing else changes.   |
   | pending                        |                                                                  |
   +--------------------------------+------------------------------------------------------------------+
   | Two applies between two frame  | The newer set wins, and the older one is not used. A frame never |
   | starts                         | sees a half-written set, because a set written in a cycle is     |
   |                                | complete only from the next cycle and a frame starting in that   |
   |                                | cycle takes the one before.                                      |
   +--------------------------------+------------------------------------------------------------------+
   | APPLY and the video copy       | The APPLY is served first. The copy waits until that apply is no |
   | request                        | longer pending and then makes an apply of the current registers. |
   +--------------------------------+------------------------------------------------------------------+
   | SNAPSHOT while a snapshot is   | Ignored and not counted.                                         |
   | pending                        |                                                                  |
   +--------------------------------+------------------------------------------------------------------+
   | Error or frame completion in   | Not in this snapshot. The flag stays set, or the frame is        |
   | the cycle of a snapshot copy   | counted, and the next snapshot reports it.                       |
   +--------------------------------+------------------------------------------------------------------+
   | Ring read of a register in the | The read returns the value before the change.                    |
   | cycle it changes               |                                                                  |
   +--------------------------------+------------------------------------------------------------------+
   | BIST start and stream traffic  | The run waits for the current frame to complete and the output   |
   |                                | buffer to drain. The next frame is held off until the run ends,  |
   |                                | with its first beats not taken from the producers.               |
   +--------------------------------+------------------------------------------------------------------+
   | BIST start and the first beats | A request that frame control sees in the cycle that decides the  |
   | of a frame                     | handshake, or earlier, goes first, and the beats are taken after |
   |                                | the run. A request seen later waits for that frame.              |
   +--------------------------------+------------------------------------------------------------------+
   | MBIST_CTRL start while busy    | Ignored.                                                         |
   +--------------------------------+------------------------------------------------------------------+
   | Ring reset while an apply is   | The request falls. The video side has copied either the whole    |
   | pending                        | staging set or nothing, and the staging set itself is not reset. |
   |                                | The registers return to their defaults, so the host writes and   |
   |                                | applies its configuration again.                                 |
   +--------------------------------+------------------------------------------------------------------+
   | Ring reset while a snapshot is | The request falls. Flags already copied are lost. The others     |
   | pending                        | stay set for the next snapshot.                                  |
   +--------------------------------+------------------------------------------------------------------+
   | Video reset while an apply is  | The video side serves the request when its reset ends, and the   |
   | pending                        | copy request follows.                                            |
   +--------------------------------+------------------------------------------------------------------+
   | Video reset with a BIST start  | The start is acknowledged without a run, with done and aborted   |
   | raised                         | set and every fail bit clear (MBIST_STATUS 0x0006 once busy      |
   |                                | falls).                                                          |
   +--------------------------------+------------------------------------------------------------------+
   | Video reset during a BIST run  | The run is abandoned and the state is invalid. The start, if     |
   |                                | still raised, is acknowledged as aborted.                        |
   +--------------------------------+------------------------------------------------------------------+
   | TAP reset during a BIST run    | The run finishes and its result stays readable. No acknowledge   |
   |                                | is raised while the request is low. A start raised after the     |
   |                                | reset gets a run of its own once this run has ended.             |
   +--------------------------------+------------------------------------------------------------------+
   | TAP reset while a start waits  | A TAP reset withdraws no start that has reached the video        |
   | for its frame                  | domain. Its run still takes place.                               |
   +--------------------------------+------------------------------------------------------------------+

9 Resets at the Ports
=====================

A reset is asserted asynchronously and ends at the second rising edge of its domain's clock after
the port rises. Table 11 shows the ports during a reset of one domain alone and in the first cycle
after it ends. The other domains go on unaffected.

.. table:: Table 11. Ports around a reset

   ========  ==================================  ==========================================================
   Domain    During reset                        First cycle after
   ========  ==================================  ==========================================================
   Video     ``s_*_tready`` and                  Inputs may take beats and discard those without ``tuser``.
             ``m_out_tvalid`` low                No frame starts until the copy of section 6.2 is done. The
                                                 first frame outputs the background unchanged, because the
                                                 stored state is invalid.

   Ring      ``ring_out_valid`` low, registers   Words are neither forwarded nor decoded until the first
             at reset values                     idle cycle. A header after it is decoded. The video side
                                                 keeps its configuration.

   TAP       Controller in Test-Logic-Reset,     The controller leaves Test-Logic-Reset as ``tms`` directs.
             request low                         The instruction is IDCODE.
   ========  ==================================  ==========================================================

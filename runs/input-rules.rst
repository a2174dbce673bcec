Input rules and BIST result
===========================

1 Change
--------

Three faults of the RTL of commit f3e4051 were seen at the ports. Each
input took the next frame's first beats alone, so a video reset could leave
the sources and the background a frame apart for good. A background beat
waited in its buffer for the frame start (37 cycles in 64x16 frames) or
behind a source stall (up to 48). MBIST_STATUS read done with cleared
result bits when a video reset fell in the two tck periods before a
capture. The RTL was changed once for all three (design review C13):

* the three inputs take a frame's first beats in one cycle and stop at the
  frame's counted last beat,
* the background input takes a beat only when the step of the next cycle
  consumes it, and its buffer is one register,
* the BIST engine's aborted and fail bits have no reset and clear when a
  request is taken.

2 Bench
-------

The bench times every background beat (commit d595e82). On the RTL of
f3e4051 all eleven runs fail its latency check, with first beats of 37
cycles. On the RTL of commit 611434e, run 23f (``make function``):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 42 s
   PASS  coverage     5 of 5 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 149 s
   figures: bench_frame_cycles=61470 ... bench_latency_cycles=15

The frame of 1920x64 takes 61,470 cycles, one more than before, for the
start handshake.

Probe 24p timed the first background beat against idle source cycles in
a frame's lead, on the RTL of commit 611434e. It ran a copy of the bench,
not kept, whose sources hold ``tvalid`` low for g cycles before source
beat j of one frame (64x16 frames, the inputs valid in all other cycles
of the run, ``m_out_tready`` high). Every other background beat left after 8 cycles in
every case.

.. table:: Table 1. First background beat against idle source cycles, probe 24p

   ==============================  ====  ====  ====  ====  ====
   Gap before source beat          g=0   g=1   g=2   g=3   g=4
   ==============================  ====  ====  ====  ====  ====
   1 to 6, both sources or one     15    15    16    17    18
   7 to 10, both sources or one    15    15    15    15    15
   ==============================  ====  ====  ====  ====  ====

The two-beat source buffers absorb the first idle cycle, since step L
follows one cycle after beat L arrives when there is no gap.

3 Layout runs
-------------

Run 23a (commit d7062a7) stopped in the clock tree stage with DPL-0033:
repair_timing had sized ``port_buffer_m_out_tready`` up in its fixed
place, and placement had given ``port_buffer_s_prev_tvalid`` an
``sg13g2_buf_16``. Both ports now feed the input decision. The input port
buffers are held with dont_touch from commit 1804d5a on.

Run 23b (commit 1804d5a) ended the clock tree stage at -0.048 ns on
``u_stream_in_bg.s_tready``: ``s_next_tvalid`` crossed 1.8 mm to the
decision logic and then passed twelve gates. Its global route stage read
+0.121 ns. Two terms of the decision that needed the next step were left
out (commit 611434e), which cannot take a beat that the others would not.

Run 23 (commit 611434e) read +0.033 ns after the tree and +0.262 ns setup,
+0.050 ns hold at global route. The ECO's repair read +0.348 ns before its
reroute and -0.404 ns on the final routes, at clock gate enables behind the
``pipe_en`` fanout tree of ``sg13g2_buf_2``. Its first round stopped with
RSZ-0074, because an unbuffer move had changed a routed net's pins. The
same round without removals, on the same database, resized six cells and
read +0.350 ns setup and +0.100 ns hold on its estimates. The ECO was
started again at commit 353c444 and had not ended when this record was
committed.

4 Not run
---------

No sign-off, own check, hand-off or CI run was made on a layout of the new
RTL. The figures of release 2.0 in the README are still those of run 22s,
except the bench's.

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
rounds repair without removing buffers from commit 353c444 on.

Run 24 (fresh clone of commit 91b761a, empty build folder, 8 threads) gave
the same figures up to the ECO: +0.033 ns after the tree, +0.262 ns and
+0.050 ns at global route, 0 violations after detailed routing. The ECO's
first round read the same -0.404 ns on the final routes. Its repair sized
five cells up and added ten hold buffers, and the second round ended above
both floors:

.. code-block:: text

   ECO round 1: worst setup -0.404 ns, worst hold +0.039 ns on the final routes
   ECO round 2: worst setup +0.336 ns, worst hold +0.095 ns on the final routes

Its sign-off, stopped before DRC, failed the electrical check on two nets
that the ECO had timed on placement estimates:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst _48498_/C1 2.674 ns (at most 2.507)
   fail slew/func/fast_1p32V_m40C: 1 pins over; worst
        u_block_state.gen_bank[6].u_sram.u_macro/A_DIN[42] 0.3914 ns (at most 0.38)

An ``sg13g2_o21ai_1`` drove 290 um to its one load, and an
``sg13g2_buf_16`` drove 1.1 mm to the SRAM pin. The repair_design call of
the ECO had listed both, but on its estimates it left them as they were.
A stage after the ECO now extracts the final routes at both corners and
puts an ``sg13g2_buf_8`` halfway along every net over its limit (commit
669d1b1, ``flow/release_2_0/eco_slew.tcl``). The same run's own checks
failed twice. The power-ratio bench never started a frame, because the
script's flop models took the asynchronous reset only on its edge: with
the reset synchronizer's random start at 0 there was none, and
``u_stream_in_prev.frame_open``, whose clock is gated off in reset, kept a
random 1 and let that input take a frame's first beat alone. The models now
also act on a power-on edge (commit 307b1ae). The sign-off command's own
gate-level runs, whose models do the same, had passed. The scan-shift
check's build ran past its 900 s limit on the loaded machine.

4 Run 24s
---------

Run 24s is ``make signoff SIGNOFF_FLAGS=--record`` in run 24's clone,
started at commit 669d1b1 on run 24's database, which kept every stage up
to the ECO (inputs unchanged) and ran the slew stage and the finish. Its
checks ran the power-ratio script of commit 307b1ae, pulled before they
started. The slew stage:

.. code-block:: text

   ECO slew: 2 nets over the slew limit: _12760_ net14079
   ECO slew: 0 nets over the slew limit after the repair:
   worst slack max 0.338
   worst slack min 0.095

The electrical check then passed 28 of 28 items, and the power-ratio check
passed with a ratio of 1.331 (69.31 against 52.06 mW, virus 46,663 cycles).
The command passed 26 checks and left parasitics open on ``spare_51_low``
(the ``tool:`` row of the pending list). The run was stopped while the DRC
deck was still running, so it gave no verdict, and its goals and record
checks never ran. Every own check passed, and the
hand-off views matched the timer within 1 ps at the three corners.

.. table:: Table 2. Release 2.0 before and after the input change

   ===============================  ===================  ===================
   Figure                           Run 22s (f3e4051)    Run 24s (611434e)
   ===============================  ===================  ===================
   First background beat (cycles)   37                   15
   Setup, slow corner (ns)          +0.371               +0.338
   Hold, fast corner (ns)           +0.083               +0.075
   Clock skew, slow corner (ns)     0.382                0.394
   IR drop x1.25, virus VDD (mV)    13.63                18.88
   Virus / workload power           1.342                1.331
   ===============================  ===================  ===================

5 Run 24r
---------

Run 24r is ``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=8`` at commit
126c953 in run 24's clone, with the machine otherwise idle until run 25
started 34 minutes in. Every stage was kept (inputs unchanged), so the run
was the sign-off command, the own checks and ``make handoff`` on run 24s's
database. It took 104 minutes and ended with status 0. The command's last
lines:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1544 s
   PASS  drc          3 of 3 items passed, 5847 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN topi_ovl (not signed off): 28 passed; open: parasitics;
     not applicable: lock, rebuilt, levels, faults, record

DRC ran the kit's 862 rules, the extra rules included, in nine KLayout
runs and found no marker. The extra rules of the front-end layers ran on
one core for 81 minutes (4,843 s) and set the run's length. The density
rules were not run. The goals passed with the first background beat at 15 cycles
(at most 16) and a 1080p frame of 1,037,306 cycles. Coverage was 99.8% of
lines and 99.5% of branches (99.3% by the design's own bench alone), and
the mutants 30 of 30 and 18 of 20 (90% and 85% by the design's own bench
alone). Parasitics stayed open on ``spare_51_low`` at every corner, the
same split as before. Slack, IR drop and the electrical items are those of
run 24s.

All 15 own checks passed again, and ``make handoff`` wrote the views,
matched every Liberty arc to the timer within 1 ps at the three corners,
refused the fast model read as the typical one, and found the LEF's 320
pins, 328 shapes and size equal to release 1.1's. Its manifest names commit
126c953 with uncommitted changes, because the record had just been written
into the tree. The record was committed as it was written (commit a7a259d).

.. table:: Table 3. Record of release 2.0, run 22 against run 24r

   ===============================  ==========  ==========
   Figure                           Run 22      Run 24r
   ===============================  ==========  ==========
   Setup slack (ns)                 +0.371      +0.338
   Hold slack (ns)                  +0.083      +0.075
   Cell area (um2)                  929,671     928,428
   Synthesized cells                43,474      43,846
   Wire length (um)                 4,133,340   4,102,600
   Power (mW)                       71.57       72.14
   Bench latency (cycles)           --          15
   ===============================  ==========  ==========

6 Run 25
--------

Run 25 is a fresh clone of commit 126c953 with an empty build folder.
``make finish-2.0 FLOW_CORES=8`` built every stage, and the clone was then
brought to commit c4b01f2, which adds the record and documents only, for
``make signoff`` (86 minutes, status 0), in which every stage was kept.
The ECO repeated run 24's rounds (-0.404 then +0.336 ns setup, +0.095 ns
hold) and the slew stage the same two buffers. The detailed route, the
slew stage's result, the final database and the final netlist are equal
to run 24's byte for byte. The flow's GDS has another checksum, and the
hand-off GDS, written with fixed dates, is equal.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4861 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN topi_ovl (not signed off): 29 passed; open: parasitics;
     not applicable: lock, rebuilt, levels, faults

Every figure but the RTL simulation time equals run 24r's. All 15 own
checks passed, and the manifest of ``make handoff`` names commit c4b01f2
with a clean tree and lists the same bytes and checksums for every view as
run 24r's.

7 Not run
---------

The release bars (``make release``) were not run, since the parasitics item
is open. Run 24f, a second fresh clone started at commit 91b761a, was
stopped in its ECO to free the machine for run 24s.

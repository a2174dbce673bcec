=======================
Topi-OVL Design Review
=======================

1 Plan Review
=============

Before design work the plan was reviewed from the requirements and the plan alone. Each finding in
Table 1 is a fault shown with a concrete failing case, and each has been fixed in the Topi-OVL
Specification. The state of each cover is given with the commit or run that gave it. The bench
results are for the RTL under Verilator. Gate-level runs, the clock tree, routing and sign-off have
not been run yet.

.. table:: Table 1. Findings of the plan review

   ====  ============================================  ========  ========================================  ==============================
   ID    Failing case                                  Severity  Fix                                       Cover
   ====  ============================================  ========  ========================================  ==============================
   R1    A static label ending inside a ticker tile    Serious   A block whose layer is STATIC uses a      Bench run review_cases
         (v = -6) is composited along the tile                   vector of 0.                              (passes on RTL, commit 3feffa5)
         vector, so its edge doubles.

   R2    Toggle synchronizers start a BIST run in      Serious   Four-phase level handshakes in place of   Bench runs reset_tap,
         mid-frame after a TAP reset, and take a ring            toggles. A reset lowers the requests of   reset_ring and reset_video
         reset as an apply.                                      its side and raises none.                 (passes on RTL, commit 3feffa5)

   R3    A ring write after an apply but before the    Serious   Registers always writable, a staging set  Bench run ring_config
         video side takes it is lost without a                   frozen while pending, a readable pending  (passes on RTL, commit 3feffa5)
         report.                                                 bit, refused applies counted.

   R4    One copy instant splits a frame between       Serious   Each frame keeps its set in all units     Bench run frame_sizes
         units after a size change, so ``tlast`` is              from its start to its completion.         (passes on RTL, commit 3feffa5)
         missed and the last rows are never written.

   R5    A ring reset released between header and      Serious   An idle cycle between transactions.       Bench run reset_ring (passes on RTL, commit 3feffa5)
         data makes the data word a header, and all              After reset the node waits for one
         later pairs are off by one.                             before decoding.

   R6    After 1280x720 frames, 1920x1080 frames       Serious   A change of width or height invalidates   Bench run frame_sizes, also on
         composite on unwritten state beyond the old             the state.                                the netlist from random
         size.                                                                                             memories (RTL passes, commit 3feffa5; netlist not run)

   R7    The west group, 17,900 cells in 883 x         Serious   At least 1,200 um of the band for the     CI floorplan check, density of
         650 um, reaches 69% local density before                west group, strips pushed east.           the west group under 60%
         repair.                                                                                           (passes: 45.2%, run 3)

   R8    A stage budget of 7.9 ns left out scan-flop   Serious   A stage budget of 6.6 ns, rank spread     Sign-off timing at the slow
         overhead, and a one-cycle rank tree needs               over several cycles.                      corner (placed func -0.315 ns, run 3; sign-off not run)
         about 12 ns.

   R9    A shared clock and register floor of 27 mW    Serious   Natural picture statistics in the         Power-ratio check on the
         brings a random-frame workload close to the             workload, gating of rarely loaded         synthesized and final netlists
         virus, ratio near 1.0.                                  registers.                                (not run yet)

   R10   Alpha with truncation and a shift of 4 stops  Minor     Each step moves at least one code.        Bench run review_cases, opaque
         at 240.                                                                                           overlay (passes on RTL, commit 3feffa5)

   R11   An odd vector (v = -5) moves the overlay by   Minor     Each sample of an odd vector is the mean  Bench run review_cases,
         3 and 2 pixels, half a pixel off.                       of its two nearest pixels.                odd-vector ticker (passes on RTL, commit 3feffa5)

   R12   Taps and segments at the line ends reach      Minor     Taps clamped by position, end segments    Bench run review_cases,
         into the neighbouring line (v = -12 at x                scored on 32 - R pixels at all shifts.    tickers at +R and -R (passes on RTL, commit 3feffa5)
         1914 to 1919).

   R13   Registering only the broadcast next-frame     Minor     The previous-frame taps pass the same     Bench run review_cases, static
         luma makes a static logo vote +2.                       stage.                                    logo votes 0 (passes on RTL, commit 3feffa5)

   R14   A 64x16 frame reads its tile row before the   Minor     A frame starts only after the previous    Bench run frame_sizes
         previous frame has written it.                          frame's last state write.                 (passes on RTL, commit 3feffa5)

   R15   BIST entry and exit access the SRAMs within   Minor     The engine starts at a drained frame      Bench run bist (passes on RTL, commit 3feffa5)
         one cycle of a change of ``A_BIST_EN``.                 boundary, with enables low two cycles
                                                                 each side.

   R16   The SRAM hold time is 1.05 to 1.22 ns on      Minor     Constant masks, repair at the bus roots,  Sign-off hold at the fast
         data and mask, not 0.85 ns.                             SRAM clocks 0.1 to 0.3 ns early.          corner (not run)

   R17   BIST on all 11 SRAMs at once draws about      Minor     BIST in four groups of at most three      BIST on the final netlist with
         95 mW, twice the virus's standard-cell                  memories.                                 its IR map (not run)
         power.

   R18   Utilization was counted with scan flops       Minor     54% is measured after the scan swap,      CI floorplan check (passes: 53.4%, run 3)
         before the scan swap.                                   before the clock tree.

   R19   A grid like the stock one gives about 22 to   Minor     TopMetal1 about 10% and Metal5 about 5%   Sign-off IR drop on the virus
         35 mV at 1.25 times the virus power.                    of the area for each net.                 run with the five taps only
                                                                                                           (not run)
   ====  ============================================  ========  ========================================  ==============================

2 Further Cases
===============

A second reading of the plan found the four cases in Table 2. They are fixed in the Topi-OVL
Specification and the constraints.

.. table:: Table 2. Further cases

   ====  ============================================  ========  ========================================  ==============================
   ID    Failing case                                  Severity  Fix                                       Cover
   ====  ============================================  ========  ========================================  ==============================
   R20   A request held high through its receiver's    Serious   A receiver serves a request that is high  Bench runs reset_video and
         reset is not served, and the handshake                  when its reset ends. A BIST start high    reset_ring (passes on RTL, commit 3feffa5)
         deadlocks.                                              at a video reset is acknowledged as
                                                                 aborted without a run.

   R21   After a video reset the sources and the       Serious   Each input discards beats until           Bench run reset_video, 27 resets
         background can stay one frame apart.                    ``tuser``. The three inputs take the      around the frame boundary (fails on
                                                                 first beats of a frame in one cycle, and  the RTL of commit f3e4051, passes
                                                                 each stops at its frame's counted last    from commit d595e82)
                                                                 beat (change C13).

   R22   Scan capture (``test_mode`` 1, ``scan_en``    Serious   The shift constraints fix only            Sign-off timing in shift mode
         0) is timed in no mode, because shift mode              ``test_mode`` at 1 and leave ``scan_en``  (placed shift +9.26 ns, run 3; sign-off not run)
         held ``scan_en`` at 1.                                  free, so shift and capture are timed for
                                                                 setup and hold, with no exceptions
                                                                 between ring and video registers.

   R23   A ring reset during an apply can change the   Serious   The staging set has no reset and is       Bench run reset_ring (passes on RTL, commit 3feffa5)
         staging set while the video side copies it.             loaded only when no apply is pending.
   ====  ============================================  ========  ========================================  ==============================

3 Implementation Changes
========================

The first clock-tree and global-routing runs changed the plan in the first five ways of Table 3. The
changes were then reviewed like the plan, from the requirements, the plan and a description of the
changes alone. The review's findings are in Table 4. The sign-off timing of runs 11 and 12 led to
the sixth change (C6), the power ratio of run 12 to the seventh (C7), the sign-off rtl check to
the eighth (C8), and a bench run with random memories after BIST to the ninth (C9). These four
were then reviewed in the same way, with the findings F4 to F7 of Table 4. The routed clock trees
of run 15 led to the tenth change (C10), whose review gave the findings G1 to G3 of Table 5. The
shift-mode skew of release 1.0 (G3) led to the eleventh change (C11), release 1.1, a metal-only
ECO on release 1.0's database. Its review covered ordinary operation, shift and capture, and hold at
the fast corner, on the change's trial on run 18's database, and gave the findings H1 to H5 of
Table 6. Release 2.0 (C12) places and routes the netlist again with spare cells and port buffers.
Its review covered the spares and their ties in every mode, the port buffers against the port
budgets, the pins against release 1.1 and the clock trees, on the placed and clock-tree databases
of the first build, and gave the findings J1 to J11 of Table 7. The second build of release 2.0
changed its repair margins, its ECO, the port buffers after repair and the clock regions beside the
SRAM rows. Those changes were reviewed in the same way, on their scripts and on run 21's database,
with the findings K1 to K3 of Table 8, and the runs of the second build added K4 to K7. Three
faults of the RTL seen at the ports led to the thirteenth change (C13), a change of the input rules
and of the BIST result, laid out again as release 2.0. Its review read the requirements and the
revised specification and interface alone, worked the cases around a frame start, a reset and a
BIST request cycle by cycle on a model of the stated rules, and gave the findings L1 to L7 of
Table 9.

.. table:: Table 3. Changes to the plan

   ====  ============================================  ========================================  ==================================
   ID    Reason                                        Change                                    Cover
   ====  ============================================  ========================================  ==================================
   C1    With both rows of a strip facing one          The inner rows (block bank 3, tile banks  Global route of run 10 (no
         channel, about 950 channel nets crossed the   0 and 1, and block banks 4, 5 and the     overflow after 50 iterations),
         inner row through two 40 um gaps, and global  accumulator) face the band and stand 120  detailed routes of runs 11 and 12
         routing overflowed 9,853 times over the       um apart. Only the edge rows face their   (no violation)
         macros (run 8). With the inner rows turned,   channels.
         273 and 179 nets still crossed and the
         overflow stayed at 12,080 (run 9).

   C2    With gates nested behind the pipeline gate    Gates behind another gate move onto its   Own clock-tree script on the
         and one gate for 2,475 registers, insertion   clock with the AND of both enables, and   routed database: run 11 met
         delay was 4.0 to 5.3 ns (run 6).              every gate is cloned among at most 64     insertion (2.92 ns) and missed
                                                       registers. The tree builder then builds   skew (0.644 ns), run 12 missed
                                                       an H-tree from the port, with root        both after the ECO (3.84 and 1.49
                                                       buffers every 400 um on Metal4 and        ns). The equivalence check passed
                                                       Metal5, in place of a separate trunk.     in both.

   C3    The 64-bit BIST compare of each memory        Each SRAM wrapper registers its own       Bench run bist and own BIST
         crossed the band to the engine in one cycle   mismatch bit beside the capture           netlist check with a stuck bit
         (placed slack -0.66 ns, run 6).               register. The engine delays its compare   (pass, run 12). Setup on the
                                                       flag and group mask to match.             compare still misses (-1.868 ns,
                                                                                                 run 12).

   C4    The compositing read decoded the bank number  A one-hot select register loaded with     Bench runs (pass). Sign-off timing
         on the path from both strips (placed slack    the bank number, and an AND-OR.           of run 12 still misses (-1.07 ns
         -0.51 ns, run 6).                                                                       at current_word).

   C5    The four-state reset simulation showed        Both registers reset with the video       Own reset simulation (pass, runs
         m_out_tlast and m_out_tuser unknown after     domain.                                   11 and 12)
         reset.

   C6    Setup on the BIST compare missed by 2.472 ns  Each wrapper registers the expected       Bench runs (pass, commit 2f7f30e;
         (run 11) and 1.868 ns (run 12) at the slow    value and the background again for each   41,028 cycles between frames
         corner in func and bist, from                 byte, beside its columns, then each       around the bist run). Own BIST
         u_mbist.bist_expected through 64 XORs and an  byte's mismatch, then their OR. The       netlist check with a stuck bit
         OR spread along each macro's 784 um pin row   engine runs March C- with an alternating  (pass, synthesized netlist of
         to bist_mismatch. F2 of Table 4 had no        background and then the solid one, and    2f7f30e). The bridge case of F5.
         cover.                                        drains four cycles after each pass. A     Reviewed, findings F4 to F6.
                                                       run takes 40,992 cycles in place of
                                                       20,492.

   C7    The power ratio on the final netlist of run   Registers that hold for most cycles load  Bench runs on the RTL (pass),
         12 was 1.270 (virus 82.45 mW, workload 64.94  under an enable: the rank's hold chain,   coverage 99.8% of lines, mutants
         mW) against 1.3. The clock tree (32.9 mW)     the input spares, the fetch, vote and     28 of 30 and 17 of 20. Power
         and the registers clocked in every cycle      line registers and the alpha shift copy.  ratio script on the synthesized
         drew the same power in both runs.             The blend's background delay becomes a    netlist 1.536 (1.571 before),
                                                       ring of five entries.                     which its clock annotation makes
                                                                                                 unreliable. Final-netlist ratio
                                                                                                 estimated at 1.309, not measured.
                                                                                                 Reviewed, finding F4.

   C8    The sign-off rtl check failed on 30 ring-     The ring node keeps whether an idle       Sign-off rtl check (pass on the
         node registers, one state machine and about   cycle has been seen and whether the last  synthesized and clock-tree
         1,130 unmatched registers (runs 11 and 12),   word was a header, and reads a word's     netlists of 5137bba). Old and new
         because synthesis had merged the node's       arrival from ring_out_valid. The block    ring node proved equal by
         state bit into ring_out_valid, merged         and tile states take the read bank from   induction (length 3). Bench runs
         read_bank into fetch_line and folded the      the fetch line's bits and hold only the   (pass). Reviewed, no finding.
         unreset line_last[2:0] to constants.          block row of the last line.

   C9    A frame that started in the cycle of          The frame's state-valid flag is also      Own random-state check: 8 beats
         bist_done took the stored state as valid,     cleared by bist_done.                     wrong in frame 4 before the
         because state_valid was cleared at that edge                                            change, pass after it. Reviewed,
         and the frame sampled the old value. With                                               no finding.
         random memories after BIST, 8 output beats
         of the next frame were wrong. Solid-zero
         memories hid it.

   C10   Run 15's routed tree read 3.112 ns of         The flow builds every level by location:  Run 18: own clock-tree script
         insertion and 0.912 ns of skew at the slow    regions by strip, taps, branches of       2.189 / 0.338 ns at the slow
         corner. Taps split by count left a 0.50 pF    buf_8, gate clones within 80 um and leaf  corner (pass), sign-off clocks and
         tap net round the inner north row. The        buffers of buf_4, with a wide rule above  electrical (pass), power ratio
         builder's ring tree had 16 loads and 732 ps   the branches. The ring and tck trees are  1.338. Shift skew 0.784 ns (open,
         of clock-pin slew, and in shift the ring      built the same way, and the ring clock    G3). Reviewed, findings G1 to G3.
         registers arrived 1.84 ns after the video     mux takes clk_video for shift through a
         mean.                                         chain of its own from the port.

   C11   In shift the ring registers arrived up to     Release 1.1, a metal-only ECO on release  Run 19: own shift clock-tree check
         2.636 ns at the slow corner against a video   1.0: chain buffers 3 to 6 leave the feed  0.396 ns at the slow corner, 0.241
         mean of 2.082 ns, and the clk_video skew      through one bypass net, their inputs are  typical, 0.189 fast (pass), sign-off
         over every scanned register was 0.784 ns      tied to the nearest tie cells, and the    frozen (no cell added, removed, moved
         (G3), because their feed chain of 15          117 wide-rule clock nets, which release   or resized), GDS comparison (base
         sg13g2_buf_16 was set on run 15's tree.       1.0's ECO left at the default width, are  layers equal). Reviewed, findings H1
                                                       routed on the rule again.                 to H5.

   C12   Release 1.1 holds no spare cell, its input    Release 2.0, the same netlist placed and  Runs 21r and 21o: sign-off with
         port buffers lie where placement left them,   routed again: one fixed buffer beside     frozen pins, pin order and outline
         the ECO added the scan_out buffers, one       every signal pin, 69 fixed spare groups   against release 1.1 (pass), 29
         branch buffer drove nothing, and the shift    (368 cells) made at the floorplan, the    checks passed and parasitics open;
         feed was set by hand on another tree.         trees built from the port buffers with a  own spare, port buffer and clock
                                                       feed sized on the built tree, and no      checks. Reviewed, findings J1 to
                                                       repair with sg13g2_buf_1. Second build:   J11. Second build: runs 22 and
                                                       repair margin 0.30 ns after the tree,     22s, sign-off and every own check,
                                                       ECO rounds on the final routes, port      findings K1 to K7.
                                                       buffers fixed again at the floorplan's
                                                       place, region buffers in the row gaps.

   C13   Each input took the next frame's first beats  The three inputs take a frame's first     Bench runs backpressure,
         alone, so a video reset left the sources and  beats in one cycle and stop at its        reset_video and bist, with every
         the background a frame apart for good (R21).  counted last beat. The background takes   background beat timed (each case
         A background beat waited in its buffer for    a beat only when the next cycle's step    fails on the RTL of commit f3e4051).
         the frame start (37 cycles) or behind a       consumes it, so its buffer is one         Reviewed, findings L1 to L7. Layout
         source stall (up to 48). MBIST_STATUS read    register. The BIST aborted and fail bits  and sign-off in the run record of
         done with cleared bits across a video reset.  lose their reset and clear when a         the RTL change.
                                                       request is taken. Input port buffers
                                                       held with dont_touch.
   ====  ============================================  ========================================  ==================================

.. table:: Table 4. Findings of the change review

   ====  ============================================  ========  ========================================  ====================================
   ID    Failing case                                  Severity  Fix or reason for none                    Cover
   ====  ============================================  ========  ========================================  ====================================
   F1    The placed skew estimate of C2 (0.50 to 0.66  Serious   The flow builds its own tree (C10):       Own clock-tree script on the routed
         ns at the slow corner) leaves no margin for             every level placed by location within     database: run 18 passed (2.189 /
         routing against 0.6 ns, and the H-tree's                its strip, so no net below the upper      0.338 ns at the slow corner, 1.466 /
         second-level branch points fall on the inner            levels crosses a macro row, gates cloned  0.228 typical, 1.066 / 0.176 fast);
         macro rows.                                             to eight registers within 80 um, and a    run 15 missed (3.112 / 0.912)
                                                                 wide rule above the branches.

   F2    A bridge between two bits of one word         Minor     Change C6 runs March C- with an           Own BIST netlist check: a bridge
         escapes, because March C- writes every word             alternating background before the solid   of bits 9 and 8 in each memory
         all 0 or all 1.                                         one.                                      found on the synthesized netlist
                                                                                                           of 6582829 and missed by an
                                                                                                           engine with two solid passes

   F3    If done rose in the cycle of the last         Minor     None needed. The last fail-bit update     Bench run bist (pass)
         registered compare, the TAP could read done             lands in EXIT_0 and done rises at the
         with a stale fail bit.                                  end of EXIT_1, one cycle later.

   F4    C6 adds 252 compare registers to the SRAM     Serious   The wrapper's compare registers load      Own power-ratio script on the
         wrappers, clocked in every cycle of both                only while bist_enable is high, so that   final netlist of the next run
         power runs, which C7's estimate of 1.309                each wrapper gets one clock gate. The
         left out. Counted at about 2 mW in both                 last compare of a run still loads in
         runs, the ratio falls to about 1.296.                   DRAIN_3.

   F5    An engine that runs the solid background      Minor     A bridge between two bits of one word is  Own BIST netlist check: all 11
         twice passes the bench runs bist, reset_tap             added to the BIST netlist check, which    bridges found, and all 11 missed
         and reset_video and the BIST netlist check,             must find it on the design and miss it    on that engine (check fails)
         so nothing shows that the alternating pass              on that engine.
         runs or finds a bridge.

   F6    The integration notes gave a BIST run as at   Minor     The notes give 40,960 cycles and mark     Bench run bist (41,028 cycles
         least 20,480 cycles and 183.2 us from run               the 183.2 us as a figure from before C6.  between frames)
         12, so a host polling twice that long would
         stop before done after C6.

   F7    The specification and README still named      Minor     The RTL is frozen again at f3e4051,       make signoff from a clean
         af53439 as the frozen RTL, while C6 to C9               named in the specification and README.    checkout
         changed rtl/ in place.
   ====  ============================================  ========  ========================================  ====================================

.. table:: Table 5. Findings of the clock tree review

   ====  ============================================  ========  ========================================  ====================================
   ID    Failing case                                  Severity  Fix or reason for none                    Cover
   ====  ============================================  ========  ========================================  ====================================
   G1    SRAM hold was sized on a clock lead of at     Serious   The specification now sizes the delay at  Sign-off hold at the fast corner in
         least 0.1 ns, but a buf_4 leaf gives only 72            each bus root from the built tree's       every mode, run 17
         to 106 ps at the fast corner, and an inner-             arrivals, which is what the hold repair
         row SRAM that lags by L needs 0.90 + L ns on            of every stage does at both corners.
         the address.

   G2    Port registers must arrive within 300 ps of   Serious   The specification gives the port limit    Sign-off clocks check (port skew) in
         their mean, but only the 0.6 ns skew limit              and the 0.4 ns spread that it allows      every mode and corner, run 17
         was budgeted. West registers 0.5 ns ahead of            between the west and east registers.
         the east ones fail it.                                  Every sink crosses the same levels and
                                                                 cells.

   G3    The ring registers were held only within 0.6  Serious   In shift the clk_video insertion and      Own clock-tree check with the shift
         ns of the video mean in shift, which allows             skew limits must hold over the ring       constraints in make checks: run 19,
         3.05 ns of insertion and 0.95 ns of skew on             registers too, at every corner. Release   release 1.1 0.396 ns at the slow corner
         clk_video.                                              1.0 missed them, because the chain was    (pass), release 1.0 0.784 ns (fail),
                                                                 set on run 15's slower tree. Release 1.1  0.480 typical and 0.328 fast
                                                                 (C11) leaves four of its buffers out.
   ====  ============================================  ========  ========================================  ====================================

.. table:: Table 6. Findings of the release 1.1 review

   ====  ============================================  ========  ========================================  ====================================
   ID    Failing case                                  Severity  Fix or reason for none                    Cover
   ====  ============================================  ========  ========================================  ====================================
   H1    The hold guard before routing timed the       Minor     The guard states the ideal wire, which    Guard: +0.173 ns on run 18's database,
         bypass as an ideal wire, because reading                makes the ring registers as early as the  -0.264 ns and a stop with 13 buffers
         release 1.0's SPEF drops the placement                  change can, and stops below the ECO's     left out. Routed, run 19: +0.179 ns on
         estimate, and it cannot see the reroute of              0.08 ns hold margin, which covers the     those paths, +0.068 ns over the whole
         the wide-rule nets, which made video sinks              reroute.                                  shift mode at the fast corner (sign-off)
         up to 0.02 ns later in the trial (guard
         +0.173 ns, routed +0.179 ns).

   H2    The stage compared neither the skew nor the   Minor     The router's marker report stops the      Own shift clock-tree check at every
         insertion delay with its limits, and it                 stage. The limits at every corner are     corner in make checks: release 1.1
         passed whatever markers the router left.                held by the own shift clock-tree check,   passes, release 1.0 fails
                                                                 which make checks runs on both releases.  (0.784 ns), run 19

   H3    The guard counted the ring tree's own clock   Minor     The guard leaves out every cell behind    Guard on release 1.0: +0.362 ns at
         gates as video endpoints, so release 1.0                the ring clock mux.                       u_config_sync.active_config[15]
         read +0.28 ns, a path that the change does
         not move. The true worst from a ring
         register into a video register is +0.362
         ns, of which the change takes about 0.19 ns.

   H4    The trial database was made while the ECO's   Minor     Run 19 made release 1.1 from committed    Run 19 (commit edcf42d)
         scripts were still changing, so its log                 files in one make signoff.
         records no committed script.

   H5    Two of the four tie cells drive the reset     Minor     The script's description is corrected.    Sign-off routing and LVS, and the
         pins of two scan flops of block bank 7's                The nets are whole, and an open on them   own scan-shift simulation of the
         wrapper, not SRAM pins. An open on their                would show in LVS and in scan shift.      final netlist, run 19
         rerouted nets would float those resets.
   ====  ============================================  ========  ========================================  ====================================

.. table:: Table 7. Findings of the release 2.0 review

   ====  ============================================  ========  ========================================  ====================================
   ID    Failing case                                  Severity  Fix or reason for none                    Cover
   ====  ============================================  ========  ========================================  ====================================
   J1    The frozen check of release 2.0 named a view  Serious   The view is written from release 1.1's    Sign-off frozen, run 21
         of release 1.1's pins that was not yet in               final database by a committed script
         the repository, so the check could not run.             and committed with it.

   J2    The 368 spares had no supply connection       Serious   The supply pins are joined before the     Spare check (supplies), which fails
         (736 pins), because global_connect passes               spares are held. The spare check holds    on the first build and passes on
         over dont_touch cells (ODB-0383).                       every spare supply pin to its net.        run 21; sign-off grid and LVS

   J3    The kinds take turns, so the nearest spare    Minor     No change of the mix: a group of every    Spare check per-type reach, run 21
         of one type lies up to about 550 um away,               type would take about 1,000 cells. The
         though a group lies within 200 um.                      specification states the reach of each
                                                                 type, and the spare check reports it.

   J4    The feed was sized without the SRAM clock     Minor     The SRAM clock pins join the sinks of     Clock tree stage log of run 21 (12
         pins, the earliest sinks of the skew limit,             the feed sizing.                          buffers); own shift clock-tree check
         so it kept 13 buffers where 12 gave less
         skew over every sink.

   J5    The refitted clock estimate, checked on a     Minor     The feed is sized on the estimate, and    Own shift clock-tree check at every
         routed release 1.0 build, still reads the               the routed skew is held by the own        corner, run 21
         ring registers early and the video ones                 shift clock-tree check at every corner.
         late, by up to 0.13 ns of shift skew.

   J6    The clk_video port buffer adds about 0.12 ns  Minor     The insertion of release 2.0 is given     Liberty comparison in the integration
         of insertion at the slow corner ahead of the            in its Liberty views and its difference   notes, run 21
         trunk, which moves the insertion that the               from release 1.1 in the integration
         chip balances against.                                  notes.

   J7    The fixed buf_4 at m_out_tready drives 1.19   Minor     The inner net is open to repair, and the  Sign-off slack in func, run 21
         mm of inner wire (0.28 pF), and the estimate            ECO repairs it on the extraction with
         at the clock tree stage gave -0.048 ns on               0.30 ns of setup margin.
         func.sdc.

   J8    The unloaded-buffer check in the clock tree   Minor     Every buffer, inverter and clock gate     Clock tree stage log of run 21
         hook covered 537 of 3,565 clock-tree cells.             but the spares must drive a load.

   J9    The hook removed the SDC's derates to time    Minor     The derates stay, since they scale        Clock tree stage log of run 21
         the feed and relied on a later step to read             every arrival alike.
         them again.

   J10   The floorplan check's utilization item no     Minor     The no_scan fault also takes the scan     check-floorplan-fault in CI
         longer fails without the scan swap (52.1%               flops as plain in the chains, where the
         against 54 +/- 2%).                                     check fails.

   J11   The sampling step of 20 um can leave a cell   Minor     The spare check measures every cell on    Spare check (reach), run 21
         21 um from a sample, more than the 15 um                the final database against 200 um.
         kept, so the 185 um bound does not by itself
         guarantee the 200 um reach.
   ====  ============================================  ========  ========================================  ====================================

.. table:: Table 8. Findings of the second release 2.0 review and runs

   ====  ============================================  ========  ========================================  ====================================
   ID    Failing case                                  Severity  Fix or reason for none                    Cover
   ====  ============================================  ========  ========================================  ====================================
   K1    The step that fixes port buffers again after  Serious   A buffer is fixed again only at the       port-buffers-fault (moved, resized)
         repair set FIRM on any buffer, so a buffer              floorplan's cell, place and orientation,  fails on run 21's database; port
         given sg13g2_buf_8 and moved 20 um on a copy            read from 2_floorplan.odb, and otherwise  buffer check, run 22s
         of run 21's database passed the port buffer             the stage stops. The port buffer check
         check, which did not compare with the                   compares the same.
         floorplan.

   K2    The ECO's rounds kept the last round's        Minor     The database of the best round is kept    ECO log of run 22
         database even where it read worse than an               when the rounds run out.
         earlier one.

   K3    The new margins, floors, rounds and the       Minor     Derived in the specification (sections    Specification 12.5, 12.6 and 13.5
         re-fix of the port buffers were in no                   12.6 and 13.5) and the run record.
         document.

   K4    The ECO's repairs ran without the flow's      Minor     The release 2.0 ECO applies the cell      Final netlist of run 22 (no
         cell list, so run 21's final netlist held               list before its first repair.             sg13g2_buf_1)
         27 sg13g2_buf_1.

   K5    The ECO timed its last changes on placement   Serious   The ECO extracts its result again and     ECO log and sign-off slack of run
         estimates and routed them after its last                repeats repair and reroute while setup    22s (ECO against sign-off, Table 8
         extraction. On the development build its                is under 0.28 ns or hold under 0.083 ns.  of the run record)
         view read +0.338 ns before that reroute and
         +0.150 ns after it.

   K6    The ECO's first round stopped with EST-0104,  Serious   The round removes the fillers before it   ECO log of run 22
         because it removed the fillers that the ECO             reads the extraction.
         had placed and joined to the supplies after
         reading the extraction.

   K7    Six wide-rule nets from upper buffers in the  Serious   Each region buffer beyond a row is moved  Own clock checks and the clock
         band to region buffers beyond an SRAM row               into the row's nearest gap                estimate check, run 22s
         were routed round the row's end (up to                  (specification 12.5).
         1.5 mm more than their Steiner trees), which
         made the routed tree 0.2 ns wider than the
         estimate and set the latest register and the
         lead of block banks 4 and 6.
   ====  ============================================  ========  ========================================  ====================================

The review of change C13 gave the findings in Table 9.

.. table:: Table 9. Findings of the review of the input rules and the BIST result

   ====  ============================================  ========  ========================================  ====================================
   ID    Failing case                                  Severity  Fix or reason for none                    Cover
   ====  ============================================  ========  ========================================  ====================================
   L1    A BIST request that reaches frame control in  Serious   The engine's idle signal falls in the     Reasoned on the RTL. No bench case
         the cycle of the three first handshakes had             handshake cycle, one cycle before its     puts a request in that cycle.
         two outcomes in the documents, and the                  second idle check, and the documents
         engine's wait condition was met in that                 name the cycle that decides (Interface
         cycle, so it could take the SRAMs as the                3.2, Table 10, specification 8.1 and
         frame started.                                          11.2).

   L2    Taking a background beat needs                Serious   The documents state that these inputs     Sign-off setup in func and bist at
         ``m_out_tready`` and the sources' ``tvalid``            enter the decision (Interface 3.3 and     the slow corner, run record of the
         of the same cycle. Left out, a beat is lost             3.4, specification 2.2 and 8.2). The      RTL change
         behind a full output buffer, or the frame               path from the east pin of
         takes 1,555,214 cycles.                                 ``m_out_tready`` to the west inputs'
                                                                 ``tready`` registers is timed by
                                                                 sign-off.

   L3    A start acknowledged as aborted after a       Serious   The fail bits and aborted are cleared     Bench run bist (start in video
         video reset could read the fail bits of the             at the abort too, so it reads 0x0006      reset reads 0006, 24 rounds)
         run before it (0x000E).                                 (Table 10).

   L4    "A video reset clears the result" against     Serious   The TAP masks bits 2 to 13 with the       Bench run bist, four-state reset
         "clears done only": after a reset the old               synchronized done, and Table 9 says so.   check
         fail bits would read with done 0, and they
         are unknown at power-up.

   L5    The first background beat of a frame leaves   Serious   No fix in the block: the first beats are  Bench sources keep each frame's lead
         after more than 16 cycles when three or more            taken together to keep the inputs on one  free of gaps. Listed as a weakness
         idle source cycles fall in the frame's lead             frame. The integration notes require the  in the README.
         (15, 16, 17 and 18 for gaps of 1 to 4).                 fetch block to start each frame without   Probe 24p gives the figures.
                                                                 a gap.

   L6    A video reset asserted within the reset       Minor     Stated as a limitation. The integration   None
         tree's skew before the edge of the three                notes require ``rst_video_n`` to fall
         first handshakes can clear one ``tready``               synchronously to ``clk_video``.
         after its producer sampled it.

   L7    Wording: the sources' beat for a step that    Minor     Reworded, and the input buffers' clock    Interface 3.2 and 3.3
         takes none, "no input takes the first beat"             stated.
         against a short frame, when the result bits
         change, and the clock of the background
         register.
   ====  ============================================  ========  ========================================  ====================================

===========================
Topi-OVL Integration Notes
===========================

1 Design
========

Topi-OVL is the overlay stage of the 1080p 50-to-100 Hz frame-rate converter. It takes the
previous and next source frames from the frame fetch block and the compensated background from the
motion interpolator, and passes the composited frame to the output formatter at two pixels a cycle
on ``clk_video`` (115 MHz). It is configured over the chip's register ring and tested through its
own IEEE 1149.1 test access port, eight scan chains and a memory BIST engine. The function, ports
and registers are given in the Topi-OVL Specification and the Topi-OVL Interface.

The block is one flat hard macro in IHP SG13G2 of 2,676.48 by 1,682.10 um. It uses Metal1 to
Metal5 and TopMetal1, and the chip owns TopMetal2. This is release 2.0 of run 27, laid out from
the RTL of commit 611434e with an antenna diode at every SRAM pin and SRAM load, and checked by
``make signoff`` in run 27s, which leaves one item open on a fault of the command (section 10). Its
input rules (Topi-OVL Interface, section 3) differ at the ports from those of releases 1.0 and
1.1, which keep the RTL of commit f3e4051.

Release 2.0 is placed and routed again from its own netlist. Its pins, their shapes, layers and order
and its outline are those of release 1.1, and the sign-off command's frozen check holds them to
release 1.1's pin view, so the block drops into the same place in the chip. What changes for the
chip is listed in section 1.1. Releases 1.0 and 1.1 remain described in their records
(``runs/release-1.0.rst`` and ``runs/release-1.1.rst``).

1.1 Changes from release 1.1
----------------------------

Release 2.0 adds 368 spare cells in 69 fixed groups for later changes in metal (Topi-OVL
Specification, section 12.7), one fixed buffer beside every signal pin (section 12.6), and an
antenna diode beside every SRAM input and every cell input that an SRAM output drives (section
12.8). Every
data input drives one ``sg13g2_buf_4`` and every data output, ``scan_out`` included, is driven by
one, so the load and drive that the chip sees at every data pin are those of one
``sg13g2_buf_4``. The clock pins meet one ``sg13g2_buf_16``. The chip's view of the block changes
in its timing alone:

Table 1 compares the Liberty views of the two releases, as ``scripts/liberty_arcs.py`` lists
them, grouped by interface. Each figure is the range over the group's ports of the worst value of
each table (rise and fall). Release 1.1's views are those of run 22b and release 2.0's those of run
27s.

.. table:: Table 1. Liberty arcs, release 2.0 against release 1.1, slow corner (ns)

   =======================  ===============  ================  =================
   Ports                    Arc              Release 1.1       Release 2.0
   =======================  ===============  ================  =================
   clk_video                earliest tree    1.903 to 1.907    1.951 to 1.963
   clk_video                latest tree      2.202 to 2.257    2.259 to 2.296
   clk_ring                 earliest tree    0.788 to 0.811    0.815 to 0.861
   tck                      latest tree      0.965 to 1.073    0.976 to 1.043
   Fetch inputs (126)       setup            -1.089 to -0.658  -1.130 to +0.683
   Fetch inputs             hold             1.041 to 1.332    0.962 to 1.643
   Background inputs (63)   setup            -1.040 to -0.570  -1.493 to +1.347
   m_out_tready             setup            0.567 to 0.605    0.234 to 0.420
   Stream outputs (63)      clock-to-output  3.812 to 4.756    3.933 to 5.391
   Ready outputs (3)        clock-to-output  3.755 to 4.163    4.436 to 5.032
   Ring inputs (17)         setup            0.706 to 1.570    0.251 to 1.017
   Ring outputs (17)        clock-to-output  2.943 to 3.451    2.724 to 3.474
   scan_out (8)             clock-to-output  3.980 to 5.394    4.290 to 5.341
   TAP inputs (2)           setup            0.497 to 0.706    0.203 to 1.461
   =======================  ===============  ================  =================

The ``clk_video`` tree of release 2.0 starts behind the port buffer, and its latest sink arrives
about 0.04 ns later than in release 1.1 at the slow corner. The motion interpolator, which shares
the tree, must be balanced against release 2.0's figures. The stream ``tvalid`` inputs now reach
the inputs' ``tready`` registers within the cycle (Topi-OVL Interface, section 3), so their setup
is the largest of each stream group: up to +0.683 ns on the fetch inputs and +1.347 ns on the
background input, inside the budgets of Table 2. Every budget of the specification is still met in
every mode at every corner inside the block (section 10). The full listings at each corner are made
by running the script on the views.

Each table of measured figures names the release and the run that they come from. Figures that
release 1.1 does not change are left with run 18 where the text says so.

2 Ports and Timing Budgets
==========================

2.1 Interfaces
--------------

Every input goes straight to a register and every output comes straight from one. The budgets of
each interface are given in Table 2. They are the external delays of the constraints, measured
from the mean arrival of the clock at the block's own registers. The chip must therefore deliver
the clock to the neighbouring blocks' registers at this block's mean insertion delay (section 3)
for the budgets to hold. Minimum delays are 0, so no port takes credit for hold.

.. table:: Table 2. Port budgets

   ============================================  ==========  =====  ========  ========  ==========
   Ports                                         Clock       Edge   Input     Output    Modes
   ============================================  ==========  =====  ========  ========  ==========
   ``s_prev_*``, ``s_next_*`` (fetch)            clk_video   west   4.7 ns    3.9 ns    func, bist
   ``s_bg_*`` (background)                       clk_video   west   3.5 ns    3.9 ns    func, bist
   ``m_out_*`` (output)                          clk_video   east   4.7 ns    3.9 ns    func, bist
   ``ring_*``                                    clk_ring    south  20 ns     20 ns     func, bist
   ``scan_in``                                   none        south  held 0    --        func, bist
   ``scan_out``                                  clk_video   south  --        3.9 ns    func, bist
   ``tms``, ``tdi``, ``tdo``, ``tdo_en``         tck         south  40 ns     40 ns     all
   Stream, ring and scan ports, ``scan_en``      clk_video   as     16 ns     16 ns     shift
                                                             above
   ``rst_video_n``, ``rst_ring_n``, ``trst_n``   async       south  async               all
   ============================================  ==========  =====  ========  ========  ==========

The fetch budget is the larger because the fetch block is across the die. ``m_out_tready`` has no
budget of its own from the formatter and is held to 4.7 ns. ``tdo`` leaves on the falling edge of
``tck``, so its 40 ns leave 10 ns inside the block. In shift mode ``clk_video`` runs at 40 ns and
the tester budget is 40% of that period. In func and bist each reset is released through the
synchronizer of its domain and needs no budget at the port. In shift the reset ports drive the
registers directly, and the tester holds them still through shift and capture. Outside shift the
chip must hold ``scan_in`` low. The func and bist constraints set it to 0 by case analysis, which
is safe because ``scan_en`` is 0 there and no scan input reaches a register's data.

The three stream inputs take the first beats of a frame in one cycle, and the background input
takes a beat only when the step of the next cycle consumes it (Topi-OVL Interface, section 3). Every
background beat but the first of a frame therefore leaves 8 cycles after its handshake while
``m_out_tready`` is high, whatever the sources do. The first one leaves after 15 cycles when the
fetch block offers beats 1 to 6 of both sources in the cycles after the first beats are taken. The
first idle cycle there costs nothing and each further one adds a cycle, so three idle cycles put it
over the 16-cycle limit. The fetch block must therefore start every frame without a gap. ``m_out_tready`` and the stream ``tvalid`` inputs reach the
inputs' ``tready`` registers within the cycle, under the budgets of Table 2.

2.2 Electrical assumptions
--------------------------

The constraints and the Liberty views assume the conditions in Table 3 at every port.

.. table:: Table 3. Port conditions

   ====================  ====================================================
   Item                  Assumption
   ====================  ====================================================
   Input drive           ``sg13g2_buf_4``
   Output load           20 fF
   Fanout                at most 8 inside the block
   Derate                5% on cell and net delay, early and late
   Uncertainty           0.26 ns setup, 0.05 ns hold, every clock
   ====================  ====================================================

A chip net that loads an output with more than 20 fF, or drives an input more weakly, must be
timed again at the chip level with the block's timing model.

3 Clock
=======

``clk_video`` enters at the south-east corner, from the clock generator beside the panel
interface. Its pin is on Metal2 at x = 2,646.24 um on the south edge, 30 um from the corner, with
``rst_video_n`` beside it. The block's tree starts at the pin and ends in clock gates and
registers, SRAM clock pins included. ``clk_ring`` and ``tck`` are asynchronous to it and to each other.

The motion interpolator is on the same tree and must match this block's insertion delay. The
specification's limits are 3.0 ns of insertion delay and 0.6 ns of skew over all ``clk_video``
sinks. The measured values in Table 4 are from the routed and extracted database. Runs 11 to 15
missed the limits. From run 18 on, the tree is that of the specification, section 12.5, built by
region down to the gates, and it meets both limits in func at every corner in both releases.

In shift ``clk_video`` also clocks the 182 ring registers, through the block's clock mux and the
chain of ``sg13g2_buf_16`` that feeds it. In release 1.0 they arrived late, and the skew over the
scanned registers missed the limit at the slow corner. Release 1.1 leaves four buffers out of the
chain and meets both limits in shift at every corner. The rows of runs 18 and 19 in Table 4 come
from the project's clock-tree check, with the platform's extraction rules. The shift rows of
release 1.0 were measured in run 19 on release 1.0's final database, the start of the ECO. That
check must fail, and it did. For shift, Table 4 also gives the range of the ring registers' arrivals.

.. table:: Table 4. clk_video insertion delay and skew (ns)

   ======  ========  ========  ========  ========  ===============  ======================================
   Run     Corner    Mean      Latest    Skew      Ring registers   Note
   ======  ========  ========  ========  ========  ===============  ======================================
   11      slow      --        2.921     0.644     --               tree from the port, before the ECO
   12      slow      --        3.838     1.493     --               tree from the port, after the ECO
   15      slow      2.440     3.112     0.912     --               own trunk
   18      slow      2.082     2.189     0.338     --               release 1.0, func, tree by regions,
                                                                    after the ECO
   18      typical   1.382     1.466     0.228     --
   18      fast      0.987     1.066     0.176     --
   19      slow      2.094     2.636     0.784     2.326 to 2.636   release 1.0, shift (start of the ECO)
   19      typical   1.389     1.718     0.480     1.507 to 1.718
   19      fast      0.992     1.218     0.328     1.067 to 1.218
   19      slow      2.103     2.212     0.344     --               release 1.1, func
   19      typical   1.400     1.491     0.241     --
   19      fast      1.004     1.089     0.189     --
   19      slow      2.105     2.264     0.396     1.954 to 2.264   release 1.1, shift
   19      typical   1.400     1.491     0.241     1.270 to 1.482
   19      fast      1.004     1.089     0.189     0.900 to 1.052
   21      slow      2.167     2.427     0.513     --               release 2.0, first build, func
   21      typical   1.441     1.656     0.387     --
   21      fast      1.034     1.220     0.308     --
   21      slow      2.171     2.427     0.513     2.133 to 2.387   release 2.0, first build, shift
   21      typical   1.442     1.656     0.387     1.389 to 1.559
   21      fast      1.035     1.220     0.308     0.988 to 1.106
   27s     slow      2.141     2.249     0.332     --               release 2.0, func
   27s     typical   1.423     1.499     0.222     --
   27s     fast      1.022     1.085     0.163     --
   27s     slow      2.142     2.257     0.340     2.011 to 2.257   release 2.0, shift
   27s     typical   1.423     1.499     0.222     1.310 to 1.469
   27s     fast      1.021     1.085     0.163     0.930 to 1.040
   ======  ========  ========  ========  ========  ===============  ======================================

Release 2.0 builds the same tree behind the ``clk_video`` port buffer, sizes the ring registers'
shift feed on it (12 buffers) and places the six region buffers beyond an SRAM row in the row's
gaps (Topi-OVL Specification, section 12.5). In func its latest sinks are registers of ``u_blend``
and ``u_vector_select`` (2.249 ns at the slow corner), its register mean is 2.141 ns and its skew
0.332 ns. In shift the ring registers arrive at 2.011 to 2.257 ns at the slow corner, and the skew
of the mode is 0.340 ns. The SRAM clock pins lead the register mean by 0.070 to 0.224 ns at the
slow corner. Block bank 5, at 0.070 ns, is under the planned 0.1 ns, though hold at its pins is
met, and it led by 0.129 ns before the SRAM antenna diodes were added (run 24s). The first build of
release 2.0 (run 21) had 0.513 ns of skew and two SRAMs outside that lead, because six trunk nets
were routed round the ends of the SRAM rows. The rest of this section describes release 1.1.

In func the ring registers are clocked by ``clk_ring`` and are not sinks of the tree. Release 1.1
changes the func tree only through the 117 wide-rule clock nets, and its latest arrival is 23 to
25 ps later than that of release 1.0 at each corner. In run 19 the latest sinks in func at the slow
corner are registers of ``u_vector_select`` and ``u_window_prev`` (2.211 to 2.212 ns), as in run
18. The SRAM clock pins arrive between 0.14 and 0.24 ns before the registers' mean of 2.104 ns,
within the 0.1 to 0.3 ns lead that the specification plans. In run 18 that lead was 0.13 to 0.23 ns
before a mean of 2.082 ns.

In shift at the slow corner the ring registers of release 1.1 arrive at 1.954 to 2.264 ns. The
latest of them (``u_registers.staging_config[61]``, 2.264 ns) is still the latest sink of the
mode, but the skew is 0.396 ns against 0.784 ns in release 1.0. At the typical and fast corners
the ring registers arrive within the range of the other sinks, and the latest sinks are the
read capture registers of block bank 7, as in func. The port budgets count from the mean arrival at
the block's registers. The rows of release 1.1 are those of the signed-off run 19.

4 Supplies
==========

The block has one supply (VDD, 1.2 V) and one ground (VSS). The SRAM array supply is joined to VDD
inside the block. Each rail is fed only at five TopMetal1 pads of 10 by 10 um at the die edge,
three on the north edge and two on the south edge, each on the end of one of the block's TopMetal1
straps. The chip connects its TopMetal2 grid to these pads, and nothing of the block is on
TopMetal2. The pads and their currents in the virus run of release 2.0 (run 27s) are given in
Table 5.

.. table:: Table 5. Supply taps, release 2.0 (run 27s), virus run at the typical corner

   ====  ======  =========  =========  ==========  =====
   Rail  Edge    x (um)     y (um)     Current     Share
   ====  ======  =========  =========  ==========  =====
   VDD   north      480.08   1,677.10    17.92 mA  29.1%
   VDD   north    1,380.08   1,677.10    13.59 mA  22.1%
   VDD   north    2,280.08   1,677.10     8.32 mA  13.5%
   VDD   south      680.08       5.00     9.35 mA  15.2%
   VDD   south    1,980.08       5.00    12.38 mA  20.1%
   VSS   north      430.08   1,677.10    18.20 mA  29.6%
   VSS   north    1,330.08   1,677.10    14.16 mA  23.0%
   VSS   north    2,230.08   1,677.10     7.42 mA  12.1%
   VSS   south      630.08       5.00    10.90 mA  17.7%
   VSS   south    2,030.08       5.00    10.89 mA  17.7%
   ====  ======  =========  =========  ==========  =====

The coordinates are the centres of the pads, with the origin at the lower-left corner of the die.
The five currents of each rail add up to 61.56 mA (VDD) and 61.57 mA (VSS), the run's 73.88 mW
over 1.2 V. The north-west tap carries the most, as it is nearest to the search array and the
fetch inputs. At 1.25 times the virus power the north-west taps carry 22.4 mA (VDD) and 22.8 mA
(VSS), and the chip's grid and its TopMetal2 vias must be sized for that.

The specification's limit for static IR drop is 24 mV on each rail at 1.25 times the virus power.
It covers the block's grid from the TopMetal1 pads down, and the drop in the chip's grid adds to
it. The drops of release 2.0 (run 27s) are given in Table 6. They are solved at each run's own
power with the pads held at the supply, and scaled by 1.25. The IR-map script draws the maps into
``build/ir``, and ``runs/ir`` keeps those of run 27s.

.. table:: Table 6. Static IR drop, release 2.0 (run 27s), typical corner

   ========  ====  =========  ========  ============  ===================
   Run       Rail  Power      Drop      Drop x1.25    Worst point (um)
   ========  ====  =========  ========  ============  ===================
   virus     VDD   73.878 mW  15.09 mV  18.87 mV      (12.0, 869.9)
   virus     VSS   73.878 mW  8.55 mV   10.69 mV      (678.7, 835.4)
   workload  VDD   56.640 mW  10.86 mV  13.57 mV      (24.7, 869.7)
   workload  VSS   56.640 mW  6.92 mV   8.65 mV       (678.7, 835.4)
   BIST      VDD   48.266 mW  8.64 mV   10.80 mV      (12.0, 476.3)
   BIST      VSS   48.266 mW  6.13 mV   7.67 mV       (1,775.5, 1,281.4)
   ========  ====  =========  ========  ============  ===================

In the virus and workload runs the worst VDD point is at the west edge, among the fixed input
port buffers of the fetch streams (``port_buffer_s_next_tdata_18`` in the virus run), which toggle
with every input beat and stand in a column beside their pins, about 800 um from the nearest tap.
The worst VSS point lies in the west of the band, among the search array's cells.

5 Resets
========

Each domain has its own active-low reset, asserted asynchronously and released through a
two-stage synchronizer. A reset ends at the second rising edge of its clock after the port rises,
so its clock must run while it is released. The effects of a reset of one domain alone are given in
the Topi-OVL Specification, section 10.2, and the ports around it in the Topi-OVL Interface,
section 9. A reset of one domain never needs a reset of another.

``rst_video_n`` must fall synchronously to ``clk_video``, from a register on the chip's tree or
together with the resets of the three stream producers. A reset that falls within the skew of the
block's reset tree before the edge that completes a frame's three first handshakes could clear one
input's ``tready`` after its producer has sampled it and leave that input a frame ahead (Topi-OVL
Interface, section 3.2).

Any order of release is allowed. The following order gives a first frame with the chip's own
configuration:

#. Release ``rst_ring_n`` with ``clk_ring`` running, and write the configuration registers over
   the ring.
#. Release ``rst_video_n``. The video side then requests a copy of the current registers, and the
   first frame starts once the copy is done and all three inputs offer a frame start.
#. Release ``trst_n`` when the TAP is needed. It may stay low in functional operation.

No frame starts while the ring domain is in reset, because the copy needs the ring side. If the
video side is released before the chip has written the registers, the copy takes their defaults
(Topi-OVL Interface, Table 7), and frames use them until the chip writes its configuration and an
APPLY. The first frame after a video reset or a BIST run outputs the background unchanged, because
the stored state is invalid.

6 Register Ring and BIST Access
===============================

The block is a node of the chip's 16-bit register ring at node ID 7'h1D (parameter
RING_NODE_ID). It registers ``ring_in_*`` and presents them on ``ring_out_*`` one ``clk_ring``
cycle later, so it adds one cycle to the ring. The header, transactions and registers are given in
the Topi-OVL Interface, sections 4 to 6.

A memory BIST run is started and read through the TAP, with ``test_mode`` and ``scan_en`` low.
The sequence is:

#. Load instruction 4'b1000 (MBIST_CTRL) and shift a 1 through its 1-bit data register. Update-DR
   requests the run.
#. Load instruction 4'b1001 (MBIST_STATUS) and poll its 14-bit data register until done (bit 1) is
   1 and busy (bit 0) is 0.
#. Read the fail bits 13:3, one per memory in the order of Table 8. Aborted (bit 2) is 1 when a
   video reset met the request.

The run waits for the current frame to complete and holds off the next frame until it ends. It
takes at least 40,960 ``clk_video`` cycles (356 us), since each memory group is tested with an
alternating and then a solid data background. A host should allow for the current frame on top
of that before it stops polling. In the simulation of the final netlist of release 1.1 (run 19),
done was read 366.4 us after the request, with the status polled every 20 us, as in run 18.

7 Scan
======

All registers on ``clk_video``, its gated copies and ``clk_ring`` are scanned, and the TAP
registers are not. In
shift mode ``test_mode`` is 1 and ``clk_video`` runs at 40 ns. It then clocks the ring registers
too, through the block's clock mux, so ``clk_ring`` is not needed. ``scan_en`` selects the scan
input of every flop and opens every clock gate. The reset ports drive the registers directly in
test mode and must be held high during shift and capture. The chains of release 1.1, as the scan
shift check of run 19 found them, are given in Table 7.

.. table:: Table 7. Scan chains, release 1.1 (run 19)

   =======  ===============  ================  ===========
   Chain    Input            Output            Flops
   =======  ===============  ================  ===========
   0        ``scan_in[0]``   ``scan_out[0]``   812
   1        ``scan_in[1]``   ``scan_out[1]``   812
   2        ``scan_in[2]``   ``scan_out[2]``   812
   3        ``scan_in[3]``   ``scan_out[3]``   812
   4        ``scan_in[4]``   ``scan_out[4]``   812
   5        ``scan_in[5]``   ``scan_out[5]``   812
   6        ``scan_in[6]``   ``scan_out[6]``   812
   7        ``scan_in[7]``   ``scan_out[7]``   812
   =======  ===============  ================  ===========

The chains are stitched by location after placement, so their order changes from run to run. The
order of each run is written beside its final netlist, one flop a line with its chain number, from
``scan_in`` to ``scan_out``, and is handed off as ``topi_ovl_scan_chains.txt`` (section 9.1).

Release 1.1 keeps the chain order of release 1.0, because its ECO changes no scan connection. Its
final netlist differs from that of release 1.0 only in the nets of the ring clock's chain and in
the four tie nets that now also hold the inputs of the buffers left out. Release 1.1 has no order
file of its own, and the one written beside release 1.0's final netlist applies and is handed off
with it. Run 19 shifted
through every chain of release 1.1's netlist with that order and found no wrong bit in 51,968
order checks, in the capture of 6,496 flops or in the unload of 6,496 bits.

In func and bist the chip must hold ``test_mode``, ``scan_en`` and ``scan_in`` low. With
``scan_en`` low the value of ``scan_in`` reaches no register, and the func and bist constraints
set it to 0 by case analysis, so it has no budget there. ``scan_out`` toggles with the last flop of
each chain and may be left unconnected.

8 Memories
==========

The block contains eleven SRAM macros of the kit, listed in Table 8. The kit has no single-port
512x48 macro, so each block-state bank is a 512x64 macro with its upper 16 columns unused
(Topi-OVL Specification, section 9.2).

.. table:: Table 8. Memories

   =====  =================================================  ===============================  ===========
   Fail   Instance                                           Macro                            Columns
   =====  =================================================  ===============================  ===========
   0-7    ``u_block_state.gen_bank[0..7].u_sram.u_macro``    RM_IHPSG13_1P_512x64_c2_bm_bist  47:0
   8, 9   ``u_tile_state.gen_bank[0..1].u_sram.u_macro``     RM_IHPSG13_1P_512x64_c2_bm_bist  11:0, 43:32
   10     ``u_block_state.u_accum_sram.u_macro``             RM_IHPSG13_2P_512x32_c2_bm_bist  31:0
   =====  =================================================  ===============================  ===========

The pins are tied as the datasheet recommends and as Table 9 lists.

.. table:: Table 9. SRAM pin settings

   ==================  ============================================================
   Pins                Setting
   ==================  ============================================================
   A_DLY, B_DLY        Tied to 1, the datasheet's recommended timing setting
   A_BM (1P)           Constant, 1 on the used columns and 0 on the unused ones
   A_BM (2P)           All ones on the write port
   B_BM (2P)           All zeros, because port B only reads
   A_BIST_BM (1P)      All ones, so BIST writes every column, unused ones included
   A_BIST_BM (2P)      All ones, B_BIST_BM all zeros
   A_BIST_CLK          The macro's functional clock
   VDDARRAY            Joined to VDD
   ==================  ============================================================

Every SRAM input and every cell input that an SRAM output drives has an ``sg13g2_antennanp`` of its
own within 70 um on its net, 4,152 diodes for 3,824 pins in run 27s, because the kit's antenna
rule counts the metal and gates inside the macros, which the router's antenna check does not see
(Topi-OVL Specification, section 12.8). The masks are constants and have no hold check. A BIST read that fails in an unused column also
marks its memory failed. All timing of the block uses the kit's Liberty views of these macros, and
the kit's fast SRAM view is characterized at -55 C where the standard cells are at -40 C.

9 Hand-off Views
================

The views are written by ``make handoff`` from the final database into ``build/handoff``.
``make handoff-views`` writes them from the database as it stands, without running the flow.
``MANIFEST.txt`` lists every view with its size, its SHA-256 and the commit that built it, and
says whether the tree was clean. Two hand-offs of one database give the same checksums
(section 9.7).

9.1 Views
---------

The views are listed in Table 10.

.. table:: Table 10. Hand-off views

   ==============================  ==============================================================
   File                            Content
   ==============================  ==============================================================
   ``topi_ovl.gds``                Layout with the standard cells and SRAMs merged in
   ``topi_ovl.lef``                Abstract with supply taps, signal pins and obstructions
   ``topi_ovl.v``                  Final netlist, antenna diodes included, fill cells left out
   ``topi_ovl_scan_chains.txt``    Scan chain order, one flop a line with its chain number
   ``topi_ovl_slow.lib``           Timing model, slow corner (1.08 V, 125 C)
   ``topi_ovl_typ.lib``            Timing model, typical corner (1.20 V, 25 C)
   ``topi_ovl_fast.lib``           Timing model, fast corner (1.32 V, -40 C)
   ``topi_ovl_slow.spef``          Parasitics for the slow corner (maximum capacitance)
   ``topi_ovl_typ.spef``           Parasitics for the typical corner (nominal)
   ``topi_ovl_fast.spef``          Parasitics for the fast corner (minimum capacitance)
   ``func.sdc``                    Functional mode constraints
   ``shift.sdc``                   Scan shift constraints
   ``bist.sdc``                    Memory BIST constraints
   ==============================  ==============================================================

9.2 Abstract
------------

The block measures 2,676.48 by 1,682.10 um. Signal pins are on Metal2 (south edge) and Metal3
(west and east edges). The block obstructs Metal1 to Metal5 and TopMetal1 over its whole area.
TopVia2 and TopMetal2 are left free for the chip, which feeds the block's supply pins from
TopMetal2.

Each rail has five TopMetal1 pads of 10 by 10 um, three on the north edge and two on the south
edge. Each pad sits on the strap of its own net that is nearest to its nominal point, so it may
lie up to 50 um from that point. The pad centres are given in Table 11.

.. table:: Table 11. Supply pad centres along the edge (um)

   ======  ===================  ======================  ===================  ==================
   Rail    North 1/6 (446.1)    North 1/2 (1,338.2)     North 5/6 (2,230.4)  South 1/4, 3/4
   ======  ===================  ======================  ===================  ==================
   VDD     480.08               1,380.08                2,280.08             680.08, 1,980.08
   VSS     430.08               1,330.08                2,230.08             630.08, 2,030.08
   ======  ===================  ======================  ===================  ==================

The hand-off target reads the written LEF back and fails unless both rails have these five
TopMetal1 pads, every obstruction listed above covers the block, no signal pin is on TopMetal1,
and every signal pin is on its edge (192 on the west, 64 on the east and 62 on the south, with
``clk_video`` in the east tenth of the south edge). In run 19 it passed on the LEF of release 1.1,
whose pins, ports and outline the frozen check found unchanged from release 1.0.

9.3 Timing models
-----------------

Each Liberty view holds one cell, ``topi_ovl``, in a library named ``topi_ovl_CORNER``. It was
written from the functional mode constraints only, with clocks propagated, in a session that
loaded only that corner's standard cells and SRAMs. The fast view uses the SRAMs' -55 C models,
because the kit has none at -40 C. Scan shift and memory BIST are not modelled.

Setup and hold arcs of the inputs, and clock-to-output arcs of the outputs, count from the clock
edge at the block's clock pin, so they contain the block's clock insertion delay. The
``clk_video`` pin also carries ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs with the
earliest and latest arrival at the tree's sinks, SRAM clock pins included.

The integrator should note three limits of the models.

#. They contain no on-chip variation. The 5% derates of the block's constraints are left out
   when the model is written, so the arcs read up to 0.19 ns more optimistic than the block's
   own sign-off timing at the slow corner (Table 12, column 5% OCV). The chip must apply its own
   margin to these arcs.
#. Each output has one clock-to-output value, the latest. A hold check at the chip on a signal
   from the block is therefore optimistic by the spread between the earliest and the latest
   path, up to 0.09 ns at the slow corner on ``m_out_tdata[0]`` (Table 13).
#. The clock must be propagated at the chip. With an ideal clock, OpenSTA takes the
   ``max_clock_tree_path`` off every clock-to-output arc. In run 18 ``m_out_tdata[0]`` then read
   0.972 ns instead of 3.207 ns at the slow corner. This was not measured again on release 1.1.

The clock-to-output tables run over the whole load on the output's port buffer. The block's own
part of that load, the wire from the buffer to the pin and the pins on it, is given as the
capacitance of the model's output pin, and a timer adds it to the load outside the block.

9.4 Parasitics
--------------

All three SPEF files are extracted with the kit's OpenRCX rules, which are nominal. The slow
and fast files scale every capacitance by 1.12 and 0.88, as the block's sign-off does, and keep
the nominal resistance. Via resistance is the technology LEF's (20 ohm for Via1 to Via4, 4 ohm
for TopVia1). The typical file is the same extraction that the flow writes as its final SPEF.
The SPEF names the pins of the antenna diodes (4,360 in the netlist of release 2.0, 4,152 of them
at the SRAM pins and loads, and 271 in release 1.1), which is why the netlist keeps them.

9.5 Constraints
---------------

The constraint files are those used by the block's sign-off. They source the sign-off
command's SDC procedures (``/opt/signoff/sdc.tcl``) and set port delays against the mean clock arrival
at the block's registers (``at_mean_arrival``). They cannot be read where those procedures are not
installed.

9.6 Models against timing
-------------------------

The hand-off target compares each Liberty view with timing of the netlist, that corner's SPEF
and the functional constraints in OpenSTA. Setup and hold are counted as the model counts them,
from the clock edge at the clock port, and the target fails if any arc differs by more than
20 ps. The figures in Table 12 come from the final database of release 1.1 in run 19, where the
views were written and compared. Its manifest names release 1.1 and commit edcf42d with a clean
tree. Every arc is within 20 ps at the three corners. The timer column is without derates, as the
model is written, and the column 5% OCV is with the 5% derates of the constraints. The model's
clock-to-output rows are read at 20 fF, the load of the constraints, plus the output pin's
capacitance.

.. table:: Table 12. Liberty views against timing, release 1.1 (run 19) (ns)

   ==================================  =======  ========  ========  ======  ========  ========
   Arc                                 Corner   Liberty   Timer     Diff.   5% OCV    Result
   ==================================  =======  ========  ========  ======  ========  ========
   ``s_prev_tdata[0]`` setup           slow     -0.874    -0.874     0.000  -0.721    pass
   ``s_prev_tdata[0]`` hold            slow      1.165     1.165     0.000   1.308    pass
   ``s_bg_tdata[0]`` setup             slow     -0.878    -0.878     0.000  -0.723    pass
   ``s_bg_tdata[0]`` hold              slow      1.204     1.204     0.000   1.348    pass
   ``m_out_tready`` setup              slow      0.605     0.605     0.000   0.794    pass
   ``m_out_tready`` hold               slow      0.944     0.944     0.000   1.094    pass
   ``m_out_tdata[0]`` clock-to-output  slow      3.225     3.225     0.000   3.387    pass
   ``s_bg_tready`` clock-to-output     slow      2.818     2.818     0.000   2.959    pass
   ``clk_video`` insertion, earliest   slow      1.907     1.907     0.000   1.811    pass
   ``clk_video`` insertion, latest     slow      2.257     2.257     0.000   2.370    pass
   ``s_prev_tdata[0]`` setup           typ      -0.599    -0.599     0.000  -0.501    pass
   ``s_prev_tdata[0]`` hold            typ       0.780     0.780     0.000   0.872    pass
   ``s_bg_tdata[0]`` setup             typ      -0.604    -0.604     0.000  -0.505    pass
   ``s_bg_tdata[0]`` hold              typ       0.806     0.806     0.000   0.899    pass
   ``m_out_tready`` setup              typ       0.269     0.269     0.000   0.387    pass
   ``m_out_tready`` hold               typ       0.647     0.647     0.000   0.742    pass
   ``m_out_tdata[0]`` clock-to-output  typ       2.021     2.022     0.000   2.123    pass
   ``s_bg_tready`` clock-to-output     typ       1.797     1.798     0.000   1.888    pass
   ``clk_video`` insertion, earliest   typ       1.234     1.234     0.000   1.173    pass
   ``clk_video`` insertion, latest     typ       1.471     1.471     0.000   1.545    pass
   ``s_prev_tdata[0]`` setup           fast     -0.452    -0.452     0.000  -0.385    pass
   ``s_prev_tdata[0]`` hold            fast      0.560     0.560     0.000   0.624    pass
   ``s_bg_tdata[0]`` setup             fast     -0.458    -0.458     0.000  -0.390    pass
   ``s_bg_tdata[0]`` hold              fast      0.579     0.579     0.000   0.643    pass
   ``m_out_tready`` setup              fast      0.065     0.065     0.000   0.141    pass
   ``m_out_tready`` hold               fast      0.494     0.494     0.000   0.558    pass
   ``m_out_tdata[0]`` clock-to-output  fast      1.348     1.348     0.000   1.415    pass
   ``s_bg_tready`` clock-to-output     fast      1.228     1.228     0.000   1.290    pass
   ``clk_video`` insertion, earliest   fast      0.857     0.857     0.000   0.814    pass
   ``clk_video`` insertion, latest     fast      1.032     1.032     0.000   1.083    pass
   ==================================  =======  ========  ========  ======  ========  ========

The earliest clock-to-output path, which the models do not hold, is given in Table 13.

.. table:: Table 13. Earliest clock-to-output in the timer, release 1.1 (run 19) (ns)

   ====================  =======  ============  ============  ========
   Output                Corner   Earliest      Latest        5% OCV
   ====================  =======  ============  ============  ========
   ``m_out_tdata[0]``    slow      3.133         3.225         2.976
   ``s_bg_tready``       slow      2.780         2.818         2.641
   ``m_out_tdata[0]``    typ       1.957         2.022         1.859
   ``s_bg_tready``       typ       1.771         1.798         1.683
   ``m_out_tdata[0]``    fast      1.317         1.348         1.251
   ``s_bg_tready``       fast      1.214         1.228         1.154
   ====================  =======  ============  ============  ========

In run 19, the fast view read in place of the typical one failed every arc, by 0.146 to 0.674 ns,
so the comparison refuses a wrong view. The latest insertion delay at the slow corner (2.26 ns
without derates in run 19) is within the specification's 3.0 ns limit.

9.7 Repeatability and Pin References
------------------------------------

Two hand-offs of one final database give the same bytes in every view. The GDS and SPEF writers
stamp the time of writing into their files, so the hand-off sets the modification and access
dates of the GDS library and of each structure (``scripts/gds_fixed_dates.py``) and the
``*DATE`` line of each SPEF to 1970-01-01 00:00:00. No tool reads these dates for geometry or
parasitics. In run 19h two hand-offs of release 1.1 gave equal files, and a GDS written a second
time from the same database gave the same hand-off GDS. The flow's own GDS and SPEF keep their
dates, and so does the manifest.

Release 2.0 is placed and routed again within the pins and outline of release 1.1. Two
references of release 1.1 are committed for it, both written by ``make pin-references`` from run
19h's database and hand-off LEF:

* ``signoff/topi_ovl_1_1_pins.def`` holds the die, the rows, the 11 SRAM macros, every pin with
  its shapes and layers, and the VDD and VSS nets, without standard cells, signal wiring or grid
  straps (``scripts/pin_view.tcl``). It is the start of a frozen check that keeps ports, pins,
  pin_order and outline. On release 1.1's own database that check passed, and with one pin moved
  by a track in the start it failed on that pin.
* ``signoff/topi_ovl_1_1_lef_pins.txt`` lists the name, direction, use and every shape of each of
  the 320 pins of the hand-off LEF, and its size. ``make lef-compare`` holds the hand-off LEF
  against it and passed on release 1.1. ``make lef-compare-fault`` must fail on that LEF with one
  pin moved, and it did.

``scripts/liberty_arcs.py`` lists the setup, hold, clock-to-output and clock-tree arcs of two
Liberty views port by port, with the worst value of each table and the difference. Note that a
clock-to-output table runs up to 0.3 pF, so its worst value lies above the figure at 20 fF of
Table 12 (4.433 ns against 3.225 ns on ``m_out_tdata[0]`` at the slow corner). Run on release
1.1 against itself it gave 520 arcs at each corner and no difference.

9.8 Not checked
---------------

The slow model of run 15 has been read by OpenSTA in a one-cell netlist
(``runs/handoff-views.rst``). The models of release 1.1 (run 19) have been compared with the timer
only, as in Table 12, and no chip-level tool has read them. The GDS was not compared with the
layout that sign-off checks, and the LEF was not tried with a router at the chip. The scan shift
and BIST constraints are handed over without a timing model. The GDS and SPEF with fixed dates
have been read by KLayout and OpenSTA only, and the pin references have not yet been used on a
database of release 2.0. Sign-off's DRC does not run the kit's density rules, and the GDS holds no
metal or active fill, so density is left to the chip. The kit's antenna rules with the SRAMs' metal
and gates run in the project's strict antenna check, which finds one cell input at a ratio of
200.9 against 200 (Table 15).

10 Sign-off Status
==================

Sign-off covers three modes (func, shift and bist) at the slow corner (slow_1p08V_125C) for setup
and hold, the fast corner (fast_1p32V_m40C) for hold and the typical corner (typ_1p20V_25C) for
power and IR drop, with extracted parasitics and 5% derates. Release 2.0 has its own sign-off
configuration, which adds the frozen check against release 1.1's pin view. Each release signs
off under a name of its own (``topi_ovl``, ``topi_ovl_1_1`` and ``topi_ovl_1_0``), so that each
has its own figures in the record. Release 1.1 stays signed off by run 19, and again at commit
3e51e73 (run 22b).

Release 2.0 is checked by run 27s, ``make signoff SIGNOFF_FLAGS=--record`` at commit e1998f5 on
the database that run 27 built there. The command ends with SIGNOFF OPEN: 28 checks pass, and ``parasitics`` is open on one item, the routed tie net
``spare_51_low`` of spare group 51, which the extraction's wire ordering leaves in two pieces,
although the wire is joined, the same command's routing check finds no open on it and LVS passes.
The item stands in ``signoff/pending`` as a fault of the command, with the spare check's ties
standing in. So the release is not signed off, and the release bars allow nothing open. Levels,
faults and rebuilt views have nothing to judge in this configuration, the lock check found nothing
to compare in the run's clone, and a run with ``--record`` writes the record instead of comparing
it. The layout before the SRAM antenna diodes had the same verdict (run 24r), and a fresh clone
built it again byte for byte (run 25). The checks of run 27s are given in Table 14.

.. table:: Table 14. Sign-off state, release 2.0 (run 27s)

   ===================================  ========  ==========================================================
   Check                                State     Figure
   ===================================  ========  ==========================================================
   Bench, gate-level runs, equivalence  pass      16 bench items, 22 of 22 gate-level runs, latency 15 cycles
   RTL next-state check                 pass
   Coverage, mutants                    pass      30 of 30 and 18 of 20 mutants (27 and 17 by the design's
                                                  bench alone, as counted at a release)
   Clock-domain crossings               pass
   Setup and hold                       pass      +0.401 ns setup, +0.078 ns hold, every mode and corner
   Static IR drop (sign-off)            pass      7.42 mV (0.62%) on VDD
   Antennas                             pass      no net over a rule in the router's view of the macros
   DRC                                  pass      no marker of the kit's 862 rules, extra rules included;
                                                  density rules not run
   Routing, LVS                         pass      no open, short or rule marker, and the layout matches the
                                                  netlist
   Parasitics                           open      every loaded net extracted but ``spare_51_low``, which the
                                                  extraction splits (tool row in ``signoff/pending``)
   Slew, capacitance, fanout            pass      no pin over its limit, every output behind a port buffer
   Frozen against release 1.1           pass      ports, pins, pin order and outline unchanged
   Goals                                pass      first background beat 15 cycles (at most 16), 1080p frame
                                                  1,037,306 cycles, die area and aspect 1.591
   Figures against the record           written   19 figures of this run written to ``runs/signoff.csv``,
                                                  not compared
   Clock insertion and skew             pass      2.249 / 0.332 ns in func, 2.257 / 0.340 ns in shift, slow
                                                  corner
   Virus to workload power ratio        pass      1.331 on the final netlist, at least 1.3
   Hand-off views (``make handoff``)    pass      every arc within 1 ps of the timer at the three corners,
                                                  LEF pins, shapes and size equal to release 1.1's
   ===================================  ========  ==========================================================

The last three rows come from the project's own checks and the hand-off target. Against release
1.1, setup rose from +0.265 ns to +0.401 ns and hold from +0.068 ns to +0.078 ns.

The project's own checks on the final netlist and database of release 2.0 in run 27s are given in
Table 15. Every one passed but the strict antenna check, which stands in ``signoff/pending``.

.. table:: Table 15. Own checks, release 2.0 (run 27s)

   ==========================  ========  ========================================================================
   Check                       State     Figure
   ==========================  ========  ========================================================================
   Scan shift and capture      pass      8 chains of 812 to 813 flops, no wrong bit in shift, capture or unload
   BIST from the TAP           pass      a stuck bit and a bridge in each of the 11 memories, each reported alone
   IR maps                     pass      18.88 mV at most at 1.25 times the power (virus, VDD)
   Power ratio                 pass      1.331 on standard cells, virus run of 46,663 cycles
   Clock tree                  pass      2.249 / 0.332 ns slow, 1.499 / 0.222 ns typical, 1.085 / 0.163 ns fast
   Clock tree in shift         pass      2.257 / 0.340 ns slow, 1.499 / 0.222 ns typical, 1.085 / 0.163 ns fast
   Port buffers                pass      one buffer within 15.5 um of each pin, at the floorplan's cell and place
   Port buffers, two faults    pass      fails as required with one buffer moved 100 um and with one resized
   Spare cells                 pass      368 in 69 groups, every cell within 196.9 um, ties and supplies whole
   Spare cells, two faults     pass      fails as required with one input open and with one group removed
   Clock estimate              pass      +0.047 ns latest and +0.065 ns earliest register against the routed tree
   Clock estimate, old values  pass      fails as required with release 1.x's clock wire values
   Reset to known outputs      pass      no control output unknown after reset
   Random memory state         pass      4 runs from random SRAM contents
   Floorplan and scan          pass      13 of 13 items
   SRAM antenna diodes         pass      3,824 of 3,824 SRAM pins and loads with a diode within 70 um
   SRAM diodes, one fault      pass      fails as required with one pin's diodes removed
   Strict antennas, fault      pass      fails as required on an SRAM input with a long wire, and passes once a
                                         diode joins it
   Strict antennas             fail      no SRAM pin or load over 200; A of ``hold14728`` at 200.9 from Metal2 up
   ==========================  ========  ========================================================================

The clock-tree figures are the latest arrival and the skew. The checks with a fault pass only when
the check inside them fails.

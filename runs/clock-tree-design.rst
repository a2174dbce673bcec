Clock tree design, own trunk
============================

The tree builder's tree on the run 12 placement left three faults. Clock
buffers at the roots of the gated trees drove 16 loads against the cells'
fanout limit of 8. The directly clocked registers hung on leaf nets spread
over 1.3 mm, with 364 ps of clock slew at ``u_frame_control.video_idle``.
And each gate clone of 64 registers had a tree of its own below it, so the
gate's clock led its registers by over 1 ns, and the enables missed setup by
about that much. Paths ran through 9 to 19 clock cells, because the builder
balanced the shallow branches with chains of delay buffers.

.. code-block:: text

   clkbuf_0__34880_/X                        8     16     -8 (VIOLATED)
   max clock pin slew 0.364 ns at u_frame_control.video_idle$_DFF_PN0_/CLK

Cause and fix
-------------

Every branch now has the same cells. The gates are cloned down to eight
registers, and each clone drives its registers through one ``sg13g2_buf_8``
beside it, because an ``sg13g2_slgcp_1`` alone gives about 200 ps of slew on
eight flops. The direct registers get the same leaf buffers. An SRAM clock
pin gets a clone of its own at the pin, without a buffer.

The flow builds the upper tree itself (``flow/clock_trunk.tcl``). Seven
``sg13g2_buf_16`` run 380 um apart from the port north along the east edge
and west along the band to the sinks' centre. From there five levels of
halving by count give 32 taps of 33 sinks each. The tree builder runs with
``-clk_nets`` on the taps, and on ``tck`` and the ring clock mux, which
otherwise got no tree at all (a first attempt left the ring registers
unbuffered and read -2.06 ns of hold before repair).

.. code-block:: text

   Clock gates: 0 removed, 57 split into 1075 of at most 8 sinks
   Clock gates: 1051 leaf buffers
   Clock trunk: 55 direct registers behind 8 leaf buffers
   Clock trunk: 7 chain buffers, 32 taps of 1058 sinks
   Clock trunk: tree below 32 taps and clk_ring_muxed tck

Two further steps were built and taken back. Gate groups limited to 80 um
removed every clock pin over 150 ps at the tree stage. A buffer from each
tap to its SRAM gates, which bypassed the tap tree, made the SRAMs lead by
0.26 to 0.35 ns. After global routing, though, the channel gates of the
smaller groups hung on tap-tree nets that ran around the inner macro row,
with up to 0.33 pF and 0.75 ns of slew at the gate, and the SRAM lead
buffer, placed at the SRAM, stretched its tap net the same way:

.. code-block:: text

   2    0.231    0.057    0.134    1.687 ^ clock_trunk_0010/X (sg13g2_buf_16)
   3    0.159    0.078    0.415    2.102 ^ clock_trunk_00100/X (sg13g2_buf_16)
   5    0.331    0.057    0.173   10.770 ^ clkbuf_3_0__f_clock_trunk_10000_clock/X (sg13g2_buf_16)
   1    0.012    0.104    0.720   11.490 ^ _70135__clone1/GCLK (sg13g2_slgcp_1)

Figures
-------

Clock figures are arrivals at each clock pin's active edge, without
derates. At the tree stage they use the flow's placement estimate (Metal4
and Metal5 resistance on clock nets), and after global routing
``estimate_parasitics -global_routing`` on the saved database. Table 1 lists
the variants built from the run 12 placement, at the slow corner.

.. table:: Table 1. Tree variants, slow corner

   ================================  =========  ======  ==========  ==========  ======  ======
   Variant                           Insertion  Skew    SRAM less   Clock slew  Widest  Levels
                                     (ns)       (ns)    regs (ns)   (ps)        net
   ================================  =========  ======  ==========  ==========  ======  ======
   Builder, gates of 64 (run 12)     2.577      0.604   -0.191      364         16      9-19
   Builder, gates of 8               3.067      0.521   -0.207      364         8       14-24
   Trunk, SRAMs in gate groups       2.612      0.462   +0.102      332         8       16-17
   Trunk, SRAM gates at the pins     2.518      0.361   -0.129      203         8       16-17
   Same, global route                2.675      0.434   -0.104      441         8       16-17
   80 um groups, lead from the tap   2.491      0.506   -0.318      90          8       15-17
   Same, global route                3.025      0.950   -0.291      113         8       15-17
   ================================  =========  ======  ==========  ==========  ======  ======

The flow keeps the variant with SRAM gates at the pins. Table 2 gives it at
both corners. Setup and hold are the flow's own worst slack after its repair
at each stage, with both corners loaded.

.. table:: Table 2. The flow's tree

   ================================  ============  ============  ============  ============
   Figure                            Tree, slow    Tree, fast    Routed, slow  Routed, fast
   ================================  ============  ============  ============  ============
   Insertion (ns)                    2.518         1.204         2.675         1.369
   Skew (ns)                         0.361         0.181         0.434         0.276
   SRAM less regs, range (ns)        -0.18/-0.07   -0.09/-0.01   -0.19/+0.06   -0.10/+0.10
   Clock-pin slew, worst (ps)        203           130           441           387
   Clock pins over 150 ps            23            0             49            11
   Gate lead, mean (ns)              0.31          0.13          0.33          0.14
   Setup WNS, flow (ns)              +0.009                      +0.013
   Hold WNS, flow (ns)               +0.051                      +0.050
   ================================  ============  ============  ============  ============

``report_check_types -max_slew -max_fanout -max_capacitance -violators``
lists no clock net at the tree stage, at either corner, while on run 12's
tree it lists the 13 roots with a fanout of 16. No clock net drives more
than 8 loads at any stage.

Before the repair at the tree stage the worst setup endpoints were the
clones' ``GATE`` and ``SCE`` pins, whose enable and scan enable nets now fan
out to 1,075 gates (-3.555 ns at ``_70157__clone504/GATE``). The repair
buffered them, and its worst endpoint left is a data path
(``u_search.u_rank.quad[0]``).

At global routing the flow's repair ended at +0.013 ns setup and +0.050 ns
hold, from -1.290 ns at ``u_block_state.current_word[27]`` before it, with
no overflow left. Read again from the saved database with both corners, the
flow constraints and ``estimate_parasitics -global_routing``, the same
database gives -0.280 ns setup (TNS -3.04 ns, on ``u_alpha.alpha1`` and
``u_blend.scaled``) and -0.016 ns hold. The difference was not traced.

Open points
-----------

After global routing the tree meets the insertion and skew limits at both
corners, but not the clock-pin slew limit: 49 pins at the slow corner and 11
at the fast one are over 150 ps, the worst at the BIST compare register of
block bank 5 (441 ps). These are leaf nets of eight registers spread across
a channel, which the 80 um groups cured only at the tree stage. The SRAMs
lead by only 0.10 ns on average at the slow corner, and at the fast corner
by 0.03 ns, with block banks 1, 2 and 6 late by up to 0.10 ns, so the SRAM
lead of the specification is not met. Both faults come from clock nets that run around
the inner macro rows. A tree that gives the channels their own taps, with
the branch into each channel as the only net through the gap, is the next
step.

No clock net is listed by ``report_check_types`` after global routing
either, but data nets are: a slew of 3.15 ns at
``u_frame_control.frame_done`` and fanout buffers with 9 to 13 loads.

Not checked here: the routed and extracted database and
``scripts/clock_tree.sh`` on it, sign-off timing in the shift and bist
modes, the typical corner, and run 12's tree at the fast corner.

Second attempt
--------------

On run 15's routed and extracted database the tree missed both limits at
the slow corner (3.112 ns insertion, 0.912 ns skew), although it had read
2.675 ns and 0.434 ns at global route. The taps were split by count, so
several tap trees held sinks on both sides of an inner macro row, and their
nets ran round the row. The worst delayed the gate clone of
``u_config_sync.active_config`` by 0.84 ns:

.. code-block:: text

   5    0.50    0.07    0.20    2.22 ^ clkbuf_3_0__f_clock_trunk_10000_clock/X (sg13g2_buf_16)

The tree is now built by location down to the gates, and the tree builder
runs only on ``tck`` and the ring clock mux. The macro rows are found from
the SRAM outlines, and the open strips between them (the band, the north
channel and the south channel) are the regions. Every sink belongs to the
nearest strip. Branches, taps and regions are formed inside one strip, each
halved along its longer side until it holds few enough loads within its
reach, and a buffer is placed at the centre of its loads, off the macros.
Every sink crosses the same cells, listed in Table 3 for run 15's placement.

.. table:: Table 3. Levels of the second tree (``sg13g2_buf_16`` unless named)

   ============  ==========================================  =====  =====
   Level         Loads                                       Reach  Count
                                                             (um)
   ============  ==========================================  =====  =====
   Chain         one, every 500 um from the port             500    5
   Upper         at most 4, reach doubled at each level      1,000  11
                                                             to
                                                             4,000
   Region        at most 4 taps of one strip                 500    24
   Tap           at most 8 branches of one strip             250    83
   Branch        at most 8 gates of one strip                120    320
   Gate          at most 8 registers, or one SRAM clock pin  80     1,505
   Leaf          ``sg13g2_buf_8`` behind each register gate         1,481
   ============  ==========================================  =====  =====

The 46 directly clocked registers form 29 groups of the same reach. Each
group has a ``sg13g2_buf_2`` ahead of its leaf buffer, in place of the
gate, because without it these were the earliest sinks by about 0.17 ns.
The chain, upper, region and tap nets (123) use the non-default rule
``clock_double``, with 0.40 um width and 0.42 um spacing on Metal4 and
Metal5.

The flow's own antenna repair at global route ran three passes on this
tree and left no global routes, so the parasitic estimate after it stopped
with ``[ERROR EST-0005] Run global_route before estimating parasitics``.
The flow now skips that repair, and ``flow/route_antennas.tcl`` repairs the
antennas after the estimate, as before.

Clock wire estimates
~~~~~~~~~~~~~~~~~~~~

Run 15's routed database was extracted with the kit's rules, capacitance at
1.12 times nominal, and compared with the placement estimate on the
1,037 clock nets of 100 um Steiner length and more. Table 4 gives the
values per um of Steiner length and the ratio of estimate to extraction.
Most of the resistance is in the cuts, because every clock pin reaches
Metal4 through three of 20 ohm. The placement values were set to the fit
over all these nets. The global-route estimate uses the data nets' layer
values and reads the clock nets' capacitance 12% high.

.. table:: Table 4. Clock nets of run 15, estimate against extraction

   ==================  =====  =========  =========  ============  ============  ============
   Nets                Count  Extracted  Extracted  Placement,    Placement,    Global
                              (fF/um)    (ohm/um)   old C / R     fitted C / R  route, C
   ==================  =====  =========  =========  ============  ============  ============
   Tree (buffers)      330    0.218      2.41       0.75 / 0.28   0.78 / 0.89   1.18
   Leaf (registers)    707    0.144      1.99       1.14 / 0.34   1.18 / 1.08   1.08
   All                 1,037  0.170      2.14       0.96 / 0.32   1.00 / 1.00   1.12
   ==================  =====  =========  =========  ============  ============  ============

Figures
~~~~~~~

Variants A to C were built from run 15's placement, and the first
attempt's rows repeat Table 2 (run 12's placement). Tree figures come from
``scripts/clock_tree.sh --estimate``. Global-route figures come from the
same script on SPEF written by ``estimate_parasitics -global_routing`` with
the flow's layer values at each corner (typical at nominal capacitance).
Variant B's saved database held no global routes, for the reason above, so
it was routed again with ``global_route`` before the estimate. Clock-pin
slew counts the clk_video register and SRAM clock pins over 150 ps. Table 5
lists the slow corner and the flow's own worst slack after its repair.

.. table:: Table 5. Second attempt, slow corner

   ===============================  ======  =========  =========  =========  ==========  ============  ============
   Variant                          Stage   Insertion  Skew       SRAM less  Clock pins  Setup, flow   Hold, flow
                                            (ns)       (ns)       regs (ns)  over 150    (ns)          (ns)
   ===============================  ======  =========  =========  =========  ==========  ============  ============
   First attempt                    Tree    2.518      0.361      -0.129     23          +0.009        +0.051
   First attempt                    Route   2.675      0.434      -0.104     49          +0.013        +0.050
   First attempt, run 15 extracted  Routed  3.112      0.912
   A: regions of 8 taps, 380 um     Tree    2.859      0.621      -0.152
   B: regions of 4, 500 um chain    Tree    2.702      0.403      -0.182                  -0.075        +0.050
   B                                Route   2.799      0.671      -0.183     122         +0.013        +0.051
   C: B with gates within 80 um     Tree    2.683      0.388      -0.180                  -0.144        +0.050
   C                                Route   2.516      0.417      -0.177     0           -0.129        +0.051
   ===============================  ======  =========  =========  =========  ==========  ============  ============

Table 6 gives variant C at every corner at global route.

.. table:: Table 6. Variant C at global route

   ============================  =======  =======  =======
   Figure                        Slow     Typical  Fast
   ============================  =======  =======  =======
   Insertion (ns)                2.516    1.613    1.112
   Skew (ns)                     0.417    0.287    0.216
   SRAM less registers (ns)      -0.177   -0.109   -0.068
   Worst clock-pin slew (ps)     108      66       41
   ============================  =======  =======  =======

In variant B the latest sinks were ``u_frame_control.frame_config``
registers on a leaf net of seven registers and 0.45 pF, with 668 ps of
slew at the pin. Gates limited to 80 um removed every such net in C. The
flow reported no global-route overflow for B or C. No clk_video net drives
more than 8 clock loads. The chain uses 500 um steps because the stage
delay of an ``sg13g2_buf_16`` barely grows with the load (0.153 to
0.167 ns at 0.11 to 0.12 pF), so fewer and longer stages shorten the trunk.

Open points
~~~~~~~~~~~

Variant C is kept. At global route its setup repair ended at -0.129 ns
(4 endpoints, TNS -0.5 ns) on clock gate enables such as
``_73443__clone48/GATE``, against +0.013 ns for B. It has 379 more gate
clones, which spread the enable nets further. Its setup and hold at the
tree stage used the fitted clock wire values, and B's the old ones.

Of the clock nets below the trunk at global route, 16 tap nets are heavier
than 0.15 pF (the heaviest 262 fF on ``clock_tap_27_clock``, of which eight
``sg13g2_buf_16`` inputs are most), and one branch net reaches 590 um from
its buffer to a single gate (``clock_branch_274_clock``). The upper nets
reach up to 739 um and 0.44 pF, on the wide rule.

Not run: detailed routing, extraction and sign-off of the new tree, the
shift and bist modes, and the clock-net table on the new tree's extraction.
The fitted placement values rest on run 15's tree, whose nets had no wide
rule.

Cells of the branches and leaves
--------------------------------

Variant C raised the clock power that the workload and the virus share. The
own power-ratio script on C's global-route netlist, with its global-route
parasitics, read 1.292 against 1.3 (workload 59.32 mW, virus 76.62 mW of
standard-cell power), where run 15's final netlist had read 1.312. Summed by
cell, C's ``sg13g2_buf_16`` drew 13.16 mW in the workload (11.22 in run 15),
its gates 6.13 mW (4.77) and its ``sg13g2_buf_8`` 11.65 mW (10.89). The 320
branches and the leaf buffers toggle whenever their gate is open, in both
runs alike, and each drives a short net of at most eight loads.

The branch and leaf cells were swapped on C's tree-stage database and
judged with the same activity and parasitics, so that only the cells
differ. Table 7 gives the slow corner, with the clock-pin slew of the video
leaves from the placement estimate.

.. table:: Table 7. Branch and leaf cells, slow corner

   ===================================  =========  ======  ==========  ==========  ==========  =====
   Branches, taps, leaves               Insertion  Skew    Leaf slew   Workload    Virus       Ratio
                                        (ns)       (ns)    (ps)        (mW)        (mW)
   ===================================  =========  ======  ==========  ==========  ==========  =====
   buf_16, buf_16, buf_8 (C)            2.683      0.388   --          59.32 (a)   76.62 (a)   1.292
   buf_8, buf_16, buf_8                 2.676      0.378   --          56.16       73.41       1.307
   buf_4, buf_16, buf_8                 2.744      0.373   over 150    --          --          --
   buf_8, buf_8, buf_8                  2.734      0.417   --          55.35       72.59       1.312
   buf_8, buf_16, buf_4 (kept)          2.679      0.381   128         51.68       68.95       1.334
   ===================================  =========  ======  ==========  ==========  ==========  =====

(a) On C's global-route netlist, which holds the repair buffers of that
stage. The other rows are tree-stage netlists with the same parasitics.

Branches of ``sg13g2_buf_4`` put ten clock pins over 150 ps, and taps of
``sg13g2_buf_8`` added 0.04 ns of skew for 0.8 mW, so both were left. The
flow keeps ``sg13g2_buf_8`` branches and ``sg13g2_buf_4`` leaves
(``flow/stages/cts.mk``). The ring leaves keep ``sg13g2_buf_8``, because
their groups are split only at gaps of 100 um.

Routed tree of run 18
---------------------

Run 17 routed this tree, but its ECO left 40 of the wide-rule nets open, so
its extraction could not be judged (``fourth-signoff.rst``). Run 18 routed
the same tree with the ECO fixed. Table 8 gives the own clock-tree script on
run 18's final database, extracted with the kit's rules, against run 15's
tree and against the same tree at global route in run 17.

.. table:: Table 8. Routed and extracted trees, insertion / skew (ns)

   ==============================  ===============  ===============  ===============
   Tree and stage                  Slow             Typical          Fast
   ==============================  ===============  ===============  ===============
   Run 15, extracted               3.112 / 0.912    2.205 / 0.750    1.682 / 0.639
   Run 17, global route            2.532 / 0.341    1.617 / 0.236    1.114 / 0.187
   Run 18, extracted               2.189 / 0.338    1.466 / 0.228    1.066 / 0.176
   ==============================  ===============  ===============  ===============

On run 18 the SRAM clock pins lead the registers' mean by 0.134 to 0.231 ns
at the slow corner, inside the planned 0.1 to 0.3 ns, by 0.054 to 0.144 ns at
the typical corner and by 0.010 to 0.097 ns at the fast one. The latest
sinks are window and vector select registers in the west of the band, at
2.189 ns, and the earliest the SRAM clock pins of block banks 0 and 2 and
tile bank 1. No clock net drives more than eight loads. The routed tree reads
0.34 ns faster than its global-route estimate at the slow corner. The cause
was not traced, so the fitted clock wire values are pessimistic for this
tree by about that much. Release 2.0 takes clock wire values refitted on
release 1.1's routed tree, with which the tree stage's estimate reads its
latest and earliest register within 0.021 ns at the slow corner (Clock wire
estimates for release 2.0, section 3).

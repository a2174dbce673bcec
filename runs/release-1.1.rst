Release 1.1
===========

Release 1.1 of Topi-OVL is release 1.0 changed in its metal and via layers
only. In shift the ring registers take ``clk_video`` through a chain of
``sg13g2_buf_16`` from the port, which was set on the slower tree of run 15.
In release 1.0 they arrived up to 2.636 ns at the slow corner against a video
register mean of 2.082 ns, and the ``clk_video`` skew over every scanned
register was 0.784 ns against the 0.6 ns of the specification (section
12.5). Release 1.1 leaves four buffers out of that chain by rewiring around
them, and adds, removes, moves and resizes no cell. It is change C11 of the
design review.

1 Start and end
---------------

The start is release 1.0's final database, rebuilt by ``make finish`` from
a fresh clone of commit a0996b9 on 8 threads in 88 minutes. Its final
netlist equals run 18's byte for byte. That clone then checked out commit
9522e2a, whose tree was clean, and ran ``make signoff`` (run 19a). The stage
runner kept synthesis to finishing, since their inputs' content had not
changed, and ran only the two new stages:

.. code-block:: text

   stage synth: inputs unchanged, kept
   ...
   stage finish: inputs unchanged, kept
   stage metal_eco: running FLOW_VARIANT=release_1_1 run RUN_SCRIPT=.../flow/metal_eco.tcl RUN_LOG_NAME_STEM=5_5_metal_eco
   stage metal_eco: done
   stage metal_finish: running FLOW_VARIANT=release_1_1 do-finish do-gds

Run 19a passed every own check but one. The scan shift check found no chain
order beside release 1.1's netlist, because scan stitching writes it beside
release 1.0's. The ECO changes no scan connection, so the check now reads
the flow's order for either release (commit edcf42d, which changes only the
Makefile), and by hand with that order it passed on run 19a's netlist. Run
19a was stopped during its sign-off command.

The end is run 19, ``make signoff`` in the same clone after it had checked
out commit edcf42d, again with a clean tree. Since no stage's inputs differ
between 9522e2a and edcf42d, every stage was kept, the two new ones among
them, and run 19 signed off the database that run 19a had built. The
release run and ``make handoff`` followed at edcf42d with no checkout in
between (section 9).

Run 19f repeated the whole level from nothing: ``make signoff`` in a fresh
clone of commit edcf42d with an empty build folder, in one invocation of 148
minutes on 8 threads, ended with status 0, ``SIGNOFF PASS topi_ovl: 30
passed`` and every own check passing, and its manifest names edcf42d with a
clean tree. Its final netlists of both releases equal run 19's byte for
byte, and so do its netlist and Liberty views. Its GDS differs from run 19's
in its bytes, as release 1.0's rebuilds did, and was not compared by
geometry.

``make finish`` still builds release 1.0, and ``make signoff RELEASE=1.0``
signs it off with ``signoff/topi_ovl.toml``. ``make signoff`` builds release
1.1 in the flow variant ``release_1_1`` and signs it off with
``signoff/topi_ovl_1_1.toml``.

2 The change
------------

The change was first tried on run 18's final database (run 19t), with the
ECO's scripts as they stood while they were written. Its database passed a
whole sign-off run with ``signoff/topi_ovl_1_1.toml`` (30 checks, frozen
included) and the own shift clock-tree check (0.396 ns at the slow corner).
That database was reviewed as change C11 (design review, Table 6). Run 19
gave the same figures from the committed scripts.

``flow/metal_eco.tcl`` reads release 1.0's final database and changes the
nets of Table 1. Buffers ``clock_ring_chain3`` to ``clock_ring_chain6``
leave the feed, and ``clock_ring_chain2`` drives ``clock_ring_chain7``
through a new net. Four buffers save about 0.42 ns at the slow corner, which
puts the ring registers' arrivals inside the video registers'. The count
was set by timing release 1.0's routed and extracted database with the
chain rewired in the timer alone, where three buffers left 0.47 ns of skew
at the slow corner, four 0.36 ns and five 0.40 ns.

.. table:: Table 1. Nets changed by the ECO, run 19

   ============================  ========  ==========================================================
   Net                           Change    Pins
   ============================  ========  ==========================================================
   clock_ring_chain2_clock       removed   clock_ring_chain2/X, clock_ring_chain3/A
   clock_ring_chain3_clock       removed   clock_ring_chain3/X, clock_ring_chain4/A
   clock_ring_chain4_clock       removed   clock_ring_chain4/X, clock_ring_chain5/A
   clock_ring_chain5_clock       removed   clock_ring_chain5/X, clock_ring_chain6/A
   clock_ring_chain6_clock       removed   clock_ring_chain6/X, clock_ring_chain7/A
   clock_ring_chain2_bypass      new       clock_ring_chain2/X at (2581.44, 249.48) um to
                                           clock_ring_chain7/A at (1831.68, 249.48) um
   net263, net2641, net2752,     one more  the input of one buffer left out each (Table 2)
   net2626                       load
   117 wide-rule clock nets      rerouted  unchanged (section 3)
   ============================  ========  ==========================================================

Each buffer left out takes its input from the nearest tie cell and has its
output open, so it neither floats nor toggles. They are the only spare cells
of the masks.

.. table:: Table 2. Buffers left out and their ties, run 19

   ==================  ==============  ==============================================================  =========
   Buffer              Place (um)      Tie cell, net and its other load                                Distance
   ==================  ==============  ==============================================================  =========
   clock_ring_chain3   2431.68 249.48  sg13g2_tielo ``gen_bank[7].u_sram.u_macro_264``, net263, an     88.20 um
                                       input of block bank 7's SRAM
   clock_ring_chain4   2281.44 249.48  sg13g2_tiehi ``gen_bank[7].u_sram.read_data[57]..._2642``,      31.32 um
                                       net2641, the reset of that read capture flop
   clock_ring_chain5   2131.68 249.48  sg13g2_tiehi ``gen_bank[7].u_sram.u_macro_2753``, net2752, an   37.44 um
                                       input of block bank 7's SRAM
   clock_ring_chain6   1981.44 249.48  sg13g2_tiehi ``gen_bank[7].u_sram.read_data[43]..._2627``,      21.36 um
                                       net2626, the reset of that read capture flop
   ==================  ==============  ==============================================================  =========

3 Wide-rule clock nets
----------------------

Release 1.0's ECO took the wide rule (``clock_double``, 0.4 um on Metal4 and
Metal5) off every net for its reroutes and put it back afterwards. The router
then wrote every net again, and all 117 wide-rule nets of release 1.0 are
drawn at the default width of 0.2 um, though they still name the rule. Their
wires carry no rule in the database, and the DEF marks every segment
``TAPER``. Compared by hand with run 18's route-stage database, 116 of them
kept their paths and one (``clock_tap_21_clock``) took a new one. The ECO of release 1.1
removes their wires and routes them again on the rule. The first pass left
no net open and the router no marker, so none stays at the default width:

.. code-block:: text

   Metal ECO: 117 of 117 wide-rule clock nets are drawn at the default width
   Metal ECO: 0 nets open after the first pass:
   Metal ECO: 117 wide-rule nets routed on the rule again, 0 left at the default width:

The wider wires moved the ``clk_video`` tree in func by little (Table 3).
The ECO's last reroute is its last change to the database. The finishing
stage extracts its result into the SPEF that the power-ratio check reads,
and sign-off, the clock-tree checks and the IR maps extract the final
database themselves, so every figure below comes from the routed wires of
release 1.1.

4 Arrivals and skew
-------------------

The own clock-tree check (``scripts/clock_tree.sh``) gives the figures of
Table 3 on both releases, in func and in shift, with the platform's
extraction rules. In ``make checks`` it now runs in shift on the release and
on release 1.0, where it must fail.

.. table:: Table 3. clk_video arrivals and skew (ns), release 1.0 and release 1.1 (run 19)

   =====  ======  =============  =============  ==================  ==================  ==============
   Mode   Corner  Insertion 1.0  Insertion 1.1  Ring registers 1.0  Ring registers 1.1  Skew 1.0 / 1.1
   =====  ======  =============  =============  ==================  ==================  ==============
   func   slow    2.189          2.212          --                  --                  0.338 / 0.344
   func   typ     1.466          1.491          --                  --                  0.228 / 0.241
   func   fast    1.066          1.089          --                  --                  0.176 / 0.189
   shift  slow    2.636          2.264          2.326 to 2.636      1.954 to 2.264      0.784 / 0.396
   shift  typ     1.718          1.491          1.507 to 1.718      1.270 to 1.482      0.480 / 0.241
   shift  fast    1.218          1.089          1.067 to 1.218      0.900 to 1.052      0.328 / 0.189
   =====  ======  =============  =============  ==================  ==================  ==============

The new net spans 750 um between its pins and carries 0.072 pF of wire. In
the kit's extraction at the slow corner its slew at ``clock_ring_chain7/A``
is 68 ps, within the 150 ps of the specification, and its delay 24 ps
(measured by hand on run 19's final database with the ECO's extraction
script and ``report_net``).

5 Shift hold
------------

The ring registers' paths into video registers lose the lateness that held
them in release 1.0. Before routing, the ECO times them in shift at the
fast corner (``flow/metal_eco_timing.tcl``), on release 1.0's extraction
with the new net as an ideal wire, and stops below the ECO's hold margin of
0.08 ns, because no cell may be added to repair a miss. Table 4 gives the
worst of those paths and the worst hold of the whole mode.

.. table:: Table 4. Hold in shift at the fast corner (ns)

   =========================================  ===========  ===========  ==============================================
   Path                                       Release 1.0  Release 1.1  Source
   =========================================  ===========  ===========  ==============================================
   Ring into video registers, before routing  +0.362       +0.173       ECO guard, run 19 (1.0: the guard's script on
                                                                        release 1.0)
   Ring into video registers, routed          +0.362       +0.179       the guard's script on each final database with
                                                                        its own extraction, by hand
   Whole mode, sign-off                       +0.056       +0.068       sign-off slack, runs 18 and 19
   =========================================  ===========  ===========  ==============================================

The worst path into a video register in both releases runs from
``u_registers.staging_config[15]`` to ``u_config_sync.active_config[15]``.
The same guard, given a database with 13 buffers left out, stopped at
-0.264 ns.

6 Metal only
------------

The sign-off configuration of release 1.1 names release 1.0's final database
under ``[frozen]`` and keeps its base layers, ports, pins and outline. Its
``layers`` list holds the layers that must stay as they were, which are the
four above Metal5, so that Metal1 to Metal5 and their vias may change. A
first form that listed Metal1 to Metal5 and Via1 to Via4, the layers the ECO
may touch, failed on the trial database with "layer/Metal1: 76 changes" and
the like on each of them, which showed how the check reads the list. The
frozen check passed with these figures:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
         base_layers, ports, pins, outline, layer/TopVia1, layer/TopMetal1, layer/TopVia2, layer/TopMetal2: 0 changes
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=122

``scripts/gds_compare.py`` compares the two GDS files layer by layer. Cells
placed alike in both cancel, and the rest, with the top cell's own shapes,
go into each layer's XOR. It fails on any change to a layer that the kit's
stream map gives no routing layer, and on routing layers outside the ECO's
list. On release 1.0 with one flip-flop moved by 0.48 um it failed on five
base layers (``make gds-compare-fault``). On the two releases of run 19 it
gave Table 5.

.. table:: Table 5. GDS layers that differ between release 1.0 and release 1.1, run 19

   ======================  ==========  ==============
   Layer                   XOR shapes    XOR area um2
   ======================  ==========  ==============
   Metal1 8/0                     194          11.225
   Metal2 10/0                    239          91.651
   Via1 19/0                      194           6.677
   Via2 29/0                      243           8.772
   Metal3 30/0                    261         123.863
   Via3 49/0                      288          10.397
   Metal4 50/0                    925        5119.975
   Via4 66/0                      546          19.711
   Metal5 67/0                    632        6321.430
   ======================  ==========  ==============

Every other layer of either file has an empty XOR: the base layers (GDS
layers 1/0, 5/0, 6/0, 14/0, 16/0, 25/0, 31/0, 63/0, 99/31 and 189/4), the
pin and text layers of the metals, and TopVia1 and TopMetal1. The top cell holds 626,655 instances in release
1.0 and 626,712 in release 1.1. The unmatched ones are all via cells (607 of
release 1.0, 664 of release 1.1), which the rerouted nets replaced. The
script ended:

.. code-block:: text

   GDS COMPARE PASS: every base layer equal; changed routing layers: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4

7 Sign-off
----------

Run 19's sign-off command printed the lines below. Every check of release
1.0 passed again, and the frozen check with them. The record check compared
the figures with ``runs/signoff.csv`` of run 18 and found all 20 within 2%.

.. code-block:: text

   PASS  design, size, structure, bench, placement, antenna, grid, crossings, parasitics,
         macros, electrical, corners, slack (60 of 60), coverage, frozen, constrained, clocks,
         exceptions, sdc, power, routing, ir, gatesim (22 of 22), equiv, lvs, mutants, rtl,
         drc, goals, record (20 of 20)
   figures: setup_slack_ns=0.26517 hold_slack_ns=0.068297 power_mw=71.249 cell_area_um2=8.9719e+05
            wire_length_um=4.1737e+06 frame_cycles_1080p=1.0373e+06 timed_endpoints=56214
   SIGNOFF PASS topi_ovl: 30 passed; not applicable: lock, rebuilt, levels, faults

Against release 1.0, setup rose from +0.254 to +0.265 ns and hold from +0.056
to +0.068 ns, both on paths of the video domain that the reroute of the wide
nets moved. The port skew in shift fell from 0.514 to 0.181 ns at the slow
corner, and the clock-pin slew stayed at 75.5 ps. The lock check reads N/A
in a clone outside the project's folder.

The own checks all passed in ``make checks``:

.. code-block:: text

   PASS state-fill
   PASS check-floorplan
   PASS clock-tree
   PASS clock-tree-shift
   PASS power-ratio-final
   PASS ir-maps
   PASS scan-shift
   PASS reset-x
   PASS bist-netlist
   PASS clock-tree-shift-start
   PASS gds-compare
   PASS gds-compare-fault

The power ratio is 1.338 (virus 68.40 mW, workload 51.12 mW of standard
cells), and the IR maps give 13.67 mV on VDD and 10.79 mV on VSS at 1.25
times the virus power.

8 Wall times
------------

Table 6 gives the wall times on 8 threads.

.. table:: Table 6. Wall times

   ========================================  =========  =====================================================
   Step                                      Wall time  Note
   ========================================  =========  =====================================================
   make finish, release 1.0, commit a0996b9  88 min     fresh clone, empty build folder
   metal_eco stage                           5.4 min    global route, rewiring, guard, reroute and open check
   metal_finish stage                        3.4 min    final database, netlist, SPEF and GDS
   make signoff, run 19, commit edcf42d      58 min     stages kept, sign-off 54 min (DRC deck 54 min),
                                                        own checks beside it, hand-off views
   make release, commit edcf42d              21 min     signoff run --release 17.7 min, make handoff 3.8 min
   make signoff, run 19f, commit edcf42d     148 min    fresh clone, empty build folder, both releases
   ========================================  =========  =====================================================

9 Release run and manifest
--------------------------

The release was made in run 19's checkout at commit edcf42d, right after
``make signoff``, by ``make release``. It ran ``signoff run
signoff/topi_ovl_1_1.toml --release --out build/signoff/release -j 8``,
which ended ``SIGNOFF PASS topi_ovl: 30 passed; not applicable: lock,
rebuilt, levels, faults`` with the record check's 20 items within 2%, and
then ``make handoff``, which passed the abstract check and the comparison of
each Liberty view with the timer at every corner, and refused the fast view
read as the typical one. Neither step changed the checkout, and the manifest
names the commit with a clean tree:

.. code-block:: text

   Topi-OVL hand-off views, release 1.1
   Built from commit edcf42d1ef987e218455aaa73aef48c367e4aeda, tree clean
   Written 2026-12-21 09:03 UTC

   view                          bytes  sha256
   topi_ovl.gds               67100726  9f4fcdafe09aaa46dfd350741fd52b15b1e6e4e18dad258f768999ef3ada2c8e
   topi_ovl.lef                  51233  5051536480f67084ffe7a63dd8aac0da0d27e1e8d86032dd5e910d5d39654c51
   topi_ovl.v                  6793061  ce0e090fb8d5c5e499deecd0c1e1d73a159fb873f7ec7f2f285bed1b82418232
   topi_ovl_typ.lib             222575  5e0d1077aa42426c2997ed338165272b8c63895ed3ff457996e294897a0f51bf
   topi_ovl_typ.spef          55237339  6c75ecbc8ae7d038298edff9afd4756f18f9975dea10664997c2f5aacb37b070
   topi_ovl_slow.lib            222579  21e3ca1fc5e24be18645d786e215da0ef28f1abc677a142476959ae76fff7088
   topi_ovl_slow.spef         55222871  8c1ba03b3ea719099cd9291343a6953161637a075e78ca6c65096e15d2139b17
   topi_ovl_fast.lib            222576  696a443d7413d864b96c3d7cb33c93bc90a99df6d9665c416b3e9d30e9234953
   topi_ovl_fast.spef         55259088  3e73afe43dbface4e7403ebe76f67b74bbcbc4e82f1c29a780c6a6271a06ec8d
   func.sdc                       6454  f339edf06e074180b0feaa5c89b250f2037adbae2b1e059b781daa46b164c24a
   shift.sdc                      4677  9357e8b70d5b387a9e934e81357e8cc895fb44745fea9cf97c4ac63bd13f4021
   bist.sdc                       6581  e8cf773461fe25b3353ce79b1c1d36ef9149d1f214b21676e155835a59971eb9

The LEF is release 1.0's byte for byte, as a metal-only change leaves the
abstract alone. The GDS, netlist and Liberty views equal those that run 19's
own ``make handoff`` wrote half an hour earlier. The three SPEF files differ
from those in their bytes, though both come from the same database, and
they were not compared further.

10 Open
-------

The following were not checked or stay weak:

* The guard before routing cannot see the reroute of the wide-rule nets,
  which made video sinks up to 0.02 ns later in the trial. It stops below
  the ECO's hold margin of 0.08 ns instead.
* Run on a final database, the guard reads the bypass from the extraction
  but still labels it ideal in its output line.
* ``runs/signoff.csv`` holds run 18's figures. Run 19's lie within 2% of them
  and the record check passed, so the file was not renewed.
* One clock branch buffer of the video tree (``clock_branch_275``) drives no
  load in either release. It showed as an unannotated driver when the ECO's
  open-net script was first tried on release 1.0, which is why that script
  now leaves unloaded drivers out.
* Two builds of the same commit (runs 19 and 19f) wrote GDS files that
  differ in their bytes, and two hand-offs of one database wrote SPEF files
  that differ in theirs. Neither was traced here. Run 19h traced both to
  the dates that the writers stamp (record "Hand-off repeat, release 1.1").
* The lock check reads N/A in the clones used here, which lie outside the
  project's folder. ``signoff lock`` was run in the project's own checkout.

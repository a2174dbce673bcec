Release 2.0
===========

Release 2.0 of Topi-OVL places and routes the netlist of release 1.0 again,
from the same synthesis, with the changes that a metal-only revision could
not make. It carries 69 groups of spare cells for later functional changes
in metal, one fixed buffer beside every signal pin, clock trees built from
the clock port buffers with a ring shift feed sized on the tree just built,
clock-net estimates fitted again on release 1.1's extraction, and no repair
with ``sg13g2_buf_1``. Its pins, pin order and outline are release 1.1's. It
is change C12 of the design review.

1 Builds
--------

Release 2.0 is the flow variant ``release_2_0`` (``flow/config_2_0.mk``).
It includes release 1.0's settings and overrides them stage by stage from
``flow/release_2_0/``, and its stages (``floorplan-2.0`` to ``finish-2.0``)
form a chain of their own in ``flow/stage.sh``, after release 1.0's
synthesis. No input of a release 1.x stage changed, so ``make signoff
RELEASE=1.1`` at commit abf4c85, in a clone whose build folder held release
1.1 built at 4af6f3f, kept every stage (run 21b below).

The commits of the revision are listed in Table 1, which gives the main
ones in order.

.. table:: Table 1. Commits of release 2.0

   =========  ====================================================================
   Commit     Change
   =========  ====================================================================
   c94861c    Flow variant: port buffers and spare groups at the floorplan, its
              own stage chain, ``sg13g2_buf_1`` out of repair, sign-off
              configuration with release 1.1's pins frozen
   0268216    Spare flip-flop without scan, its clock tied; site-aligned spares,
              groups stacked in narrow gaps; port buffer check; ECO margins
              0.30 and 0.10 ns
   a7a0346    Spare supply pins joined before the spares are held (J2)
   774a4a1    Feed sized on every shift sink, SRAM clock pins included (J4);
              every buffer must drive a load (J8); derates kept (J9); spare
              check on supplies and reach by type
   ddb4382    Clock wire values fitted again on release 1.1 (run 19c)
   5a91f0b    Fault bench for the mutant survivors (section 7)
   abf4c85    Release 1.1's pin view and LEF reference, byte-stable hand-off
              views (run 19h); the commit of run 21
   126d2c9    Sign-off record of run 21; the commit of run 21r
   977d8a8    The parasitics item of run 21r in ``signoff/pending``
   =========  ====================================================================

2 Spare cells
-------------

The floorplan stage makes the spares after the power grid
(``flow/release_2_0/floorplan_cells.tcl``), in the three kinds of
``flow/release_2_0/spare_kinds.tcl``, and fixes them (specification,
section 12.7). The inventory in Table 2 is the same in every build, because
the floorplan stage is deterministic. An ECO finds each cell by its name,
``spare_<group>_<position>_<cell>``, and the group's tie nets as
``spare_<group>_low`` and ``spare_<group>_high``.

.. table:: Table 2. Spare inventory, release 2.0

   ===============  =====  ===============================================
   Cell             Count  Groups
   ===============  =====  ===============================================
   sg13g2_tielo        69  every group
   sg13g2_nand2_1      23  logic kind
   sg13g2_nor2_1       23  logic kind
   sg13g2_a21oi_1      23  logic kind
   sg13g2_o21ai_1      23  logic kind
   sg13g2_inv_1        23  drive kind
   sg13g2_inv_4        23  drive kind
   sg13g2_buf_2        23  drive kind
   sg13g2_buf_8        23  drive kind
   sg13g2_tiehi        23  state kind
   sg13g2_mux2_1       23  state kind
   sg13g2_xor2_1       23  state kind
   sg13g2_xnor2_1      23  state kind
   sg13g2_dfrbpq_1     23  state kind
   total              368  69 groups, 4,757 um2
   ===============  =====  ===============================================

Of the 69 groups, 51 stand on the staggered grid of 300 by 260 um and 18
were added where a sampled row lay more than 185 um from every group, most
of them along the die edges and in the channels and pockets beside the
macro strips. Four faults were found and fixed on the way, each on a
database of the first build (run 20):

* The spare flip-flop was first the design's scan flip-flop with its scan
  enable tied low. Scan stitching takes every ``sg13g2_sdf*`` cell that it
  finds and stopped on the first spare (``spare_65_05_sdfrbpq_1 is already
  in a chain``). The spare is now the plain ``sg13g2_dfrbpq_1``.
* Its clock pin was left open, because the hook tied only pins of type
  SIGNAL and the kit marks the clock pin as CLOCK. Sign-off's structure
  check found it (``23 undriven nets and pins``).
* 47 spares sat off the site grid, because their places were rounded from
  the start of a free stretch, not from the core's origin, and detailed
  placement stopped (``DPL-0006 Site aligned check failed (47)``).
* ``global_connect`` passes over dont_touch cells (``ODB-0383``), so all 736
  supply pins of the spares were open (review finding J2). The supplies are
  now joined before the spares are held, and the spare check fails on the
  first build's databases.

The tie nets of the spare flip-flops reach clock pins, so
``flow/clock_trunk.tcl`` handed them to the tree builder, which then stopped
at the first dont_touch spare (``ODB-0370``). The release 2.0 clock tree
hook takes them off its list.

On run 21's final database the spare check (``scripts/spare_check.sh``)
passed every item: 368 cells in 69 groups of their kinds, 552 of 552 inputs
on their own group's tie cells, 276 outputs open, every spare FIRM,
dont_touch and on both supplies (736 pins). The farthest of 53,372 standard
cells is ``u_block_state.u_accum_sram.u_macro_320``, a tie cell at (2402.9,
534.9) um, 196.5 um from group 24. The nearest spare of each type lies
within 435 um for the drive kind's cells, 525 to 530 um for the logic kind's
and 548 to 555 um for the state kind's (every tenth cell measured). Its two
faults failed as they must: one spare input left open (``FAIL spare ties``)
and the group whose removal leaves cells farthest out of reach (``FAIL spare
reach``). The standard-cell utilization at the floorplan check is 54.3% with
the spares and 54.2% without them (run 21, ``make check-floorplan``).

3 Port buffers
--------------

Each of the 318 signal ports meets one buffer named
``port_buffer_<port>``, placed on the free row nearest to its pin and fixed
at the floorplan. The net between pin and buffer is dont_touch. The buffers
themselves are not, because scan stitching must reconnect the ``scan_out``
buffers' inputs (``ODB-0370`` on ``port_buffer_scan_out_0`` while they
were). The ECO found every output buffered and added no buffer.

On run 21's final database the farthest input pin is 15.5 um from its
buffer (``s_next_tdata[59]``) and the farthest output pin 12.7 um
(``ring_out_data[0]``), within the 50 um of the port buffer check. Every
port budget of every mode is met at every corner (sign-off sdc and slack,
run 21r). The check still fails, on three output buffers
(``port_buffer_m_out_tdata_12``, ``port_buffer_m_out_tdata_18`` and
``port_buffer_ring_out_data_6``) that the final database holds as PLACED
rather than FIRM. They are the floorplan's ``sg13g2_buf_4`` at the
floorplan's places, so only their status changed. They were FIRM up to the
clock tree stage's database and PLACED in the global route stage's, whose
timing repair (``repair_timing`` after global routing) tries sizes on
cells that are not held. The buffers are not held against that, and a later
step could move them. The check stays as it is,
and the fix for the next run is to hold the port buffers as dont_touch once
scan stitching has joined the ``scan_out`` buffers.

4 Clock trees
-------------

The trees are those of release 1.1, built by ``flow/clock_trunk.tcl`` and
``flow/ring_clock.tcl`` unchanged, from the outputs of the clock port
buffers. The hook ``flow/release_2_0/clock_tree.tcl`` takes the ring mux's
``clk_video`` input off the net before the trees are built, so no branch is
made for it (release 1.1's ``clock_branch_275`` drove nothing for that
reason), and then sizes the feed on the built tree. It fails if any buffer,
inverter or clock gate but the spares drives no load.

The feed sizing tried 7 to 17 buffers on the clock tree stage's estimates
and kept 12, for an estimated shift skew of 0.368 ns at the slow corner over
every sink, the SRAM clock pins included (run 21, ``4_1_cts.log``). The
routed trees of run 21 are given in Table 3, from ``scripts/clock_tree.sh``
with the kit's extraction rules. In shift the ring registers arrive inside
the video registers' range at every corner, so the shift figures equal the
functional ones.

.. table:: Table 3. clk_video insertion and skew, run 21 against release 1.1 (ns)

   =======  ======  ==========  ======  ======  ===================  ====================
   Mode     Corner  Mean        Latest  Skew    Ring registers       Release 1.1 (run 19)
   =======  ======  ==========  ======  ======  ===================  ====================
   func     slow    2.167       2.427   0.513   --                   2.212 / 0.344
   func     typ     1.441       1.656   0.387   --                   1.491 / 0.241
   func     fast    1.034       1.220   0.308   --                   1.089 / 0.189
   shift    slow    2.171       2.427   0.513   2.133 to 2.387       2.264 / 0.396
   shift    typ     1.442       1.656   0.387   1.389 to 1.559       1.491 / 0.241
   shift    fast    1.035       1.220   0.308   0.988 to 1.106       1.089 / 0.189
   =======  ======  ==========  ======  ======  ===================  ====================

Both modes meet the specification's 3.0 ns and 0.6 ns at every corner, but
the slow-corner skew of 0.513 ns misses the aim of 0.5 ns, and it is wider
than release 1.1's. The shift feed does not set it. The latest sinks in both
modes are the ``u_config_sync.active_config`` registers (2.427 ns), one
leaf group that arrives 0.26 ns after the register mean of 2.168 ns, and the
earliest is the clock pin of tile bank 1 (1.914 ns). The tree was not
trimmed for it in this run. The ``clk_video`` port buffer adds 0.118 ns at
the slow corner ahead of the trunk, which the Liberty views carry
(integration notes, Table 1).

The clock-net values were fitted again on release 1.1's routed tree (run
19c, ``clock-wire-refit.rst``): 0.940 ohm/um and 0.1372 fF/um at the slow
corner, against 2.135 ohm/um and 0.1699 fF/um before. On release 1.1 the
clock tree stage's estimate then read the routed tree 0.020 ns late in its
latest register arrival, against 0.535 ns late with the old values. On
release 2.0's own tree the clock estimate check (``scripts/clock_estimate.sh``
on run 21's ``4_cts.odb`` against its ``6_final.odb`` and SPEF) gives:

.. table:: Table 5. Clock tree stage estimate against the routed tree, run 21, slow corner (ns)

   ==========================  ========  ======  ==========
   Figure                      Estimate  Routed  Difference
   ==========================  ========  ======  ==========
   Latest register arrival     2.361     2.490   -0.129
   Earliest register arrival   2.123     2.056   +0.067
   Register skew               0.238     0.434   -0.196
   Each sink, mean             --        --      +0.036
   ==========================  ========  ======  ==========

The mean is close, but the spread is not: the estimate reads the latest
sinks 0.13 ns early and the earliest 0.07 ns late, so it fails the 0.1 ns
of the check on the latest arrival, and the feed sizing saw 0.368 ns of
skew where the routed tree has 0.513 ns. Release 1.x's values read the same
tree 0.394 ns late (latest) and 0.480 ns late (earliest), which the check's
fault case requires to fail. The fit holds for the mean of a tree like release 1.1's,
not for the leaf groups whose routes run longer than their Steiner trees.
The check stays in ``make checks`` as a failing item, with its fault on the
old values passing.

5 Timing
--------

Release 1.1's worst setup paths (+0.265 ns in func and bist at the slow
corner) ran through chains of ``sg13g2_buf_1`` fanout buffers made by
repair, each driving 100 to 200 fF at 0.6 to 1.0 ns a stage. Release 2.0
leaves ``sg13g2_buf_1`` out of repair and gives the ECO margins of 0.30 ns
setup and 0.10 ns hold. The ECO's own view after its last repair read
+0.293 ns setup and +0.100 ns hold at the slow corner (run 21,
``5_4_eco.log``), but sign-off reads less, as Table 4 shows.

.. table:: Table 4. Worst slack by mode and corner, run 21 (sign-off, ns)

   ======  ==============  ==============  ==============  ==============
   Mode    Setup slow      Setup fast      Hold slow       Hold fast
   ======  ==============  ==============  ==============  ==============
   func    +0.135          +2.665          +0.227          +0.097
   bist    +0.135          +2.665          +0.328          +0.097
   shift   +16.376         +21.064         +0.227          +0.085
   ======  ==============  ==============  ==============  ==============

Hold is no worse than release 1.1's +0.068 ns in any mode or corner, and
setup is met everywhere, but the setup margin of +0.265 ns is not reached:
one path in func and bist at the slow corner has +0.135 ns. It runs from
``u_block_state.read_select[1]`` to ``u_block_state.current_word[6]``
through three ``sg13g2_buf_2`` fanout buffers, each driving 237 to 353 fF at
0.79 to 1.08 ns a stage, and then an ``sg13g2_o21ai_1`` driving 95 fF at
1.18 ns:

.. code-block:: text

     4  309.3016    0.9856    0.7858    4.3799 ^ fanout8828/X (sg13g2_buf_2)
     8  352.6043    1.1169    1.0630    5.4429 ^ fanout14323/X (sg13g2_buf_2)
     8  237.2803    0.7561    1.0791    6.5220 ^ fanout8827/X (sg13g2_buf_2)
     1   95.3496    0.9649    1.1753    7.6973 v _46775_/Y (sg13g2_o21ai_1)
                                        0.1352   slack (MET)

So the class of release 1.1's worst paths moved up one drive and was not
removed: fanout repair still builds chains of the smallest buffer it may use
up to the capacitance limit, and the ECO's own view read this path 0.16 ns
better than sign-off, so it was not repaired to its margin. Leaving out
``sg13g2_buf_2`` as well, or sizing fanout buffers by load, and an ECO
that times with the sign-off constraints (``constraints/func.sdc`` with its
derates) are the fixes for the next run. Neither was run here.

6 Sign-off
----------

Run 21 made ``make signoff SIGNOFF_FLAGS="--record --release"`` in a fresh
clone of commit abf4c85 with an empty build folder. Its flow built every
stage from synthesis to finishing in one invocation, but its sign-off step
ended at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Its own checks were then stopped by hand, after the first five had passed.
The record was written by ``signoff run signoff/topi_ovl_2_0.toml --only
placement,routing,power,slack,constrained,exceptions,sdc,size,bench
--record`` on run 21's database (9 checks passed), and committed as
126d2c9. The release run, run 21r, was ``make signoff
SIGNOFF_FLAGS=--release`` in the same clone at 126d2c9, where every stage
was kept, since no stage input differs between the two commits.

Run 21's flow took 84 minutes on 8 threads, from synthesis at 13:30 to the
final GDS at 14:54. Run 21r's sign-off command took 21 minutes and ended:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 321 s
           fail slow_1p08V_125C: 1 of 54039 loaded nets have no or partial parasitics (unrouted or open?): spare_51_low
   SIGNOFF FAIL topi_ovl (not signed off): 29 passed; failed: parasitics; not applicable: lock, rebuilt, levels, faults

Every other check passed, ``frozen`` among them (ports, pins, pin_order
and outline: 0 changes against release 1.1's pin view), and so did
``record`` against the figures of the record run on the same database.
``spare_51_low`` is the tie net of the spare group at the die's north-west
corner. Its routed wire in the final database and DEF is one piece of
Metal2 and Via1, and the command's own routing check finds no open on any
net and LVS passes. The command's extraction, run again by hand with the
same rules, gives the net two pieces in its SPEF: the three inputs of
``spare_51_03_a21oi_1`` in the top row, with three wire nodes, are not
joined to the tie cell's output. In the DEF that cell's pins are reached by
a Metal2 run along y = 1,665.30 um that meets the rest of the net at
x = 12.48 um, next to one of the router's small Metal2 patches; where
exactly the extraction breaks it was not traced. The item is listed in ``signoff/pending`` as a
fault of the command, and the spare check's tie item, which finds every
spare input on its own group's tie net, stands in. The net's wire was taken
out of a copy of the final database and routed again (incremental global
and detailed routing, no violation): the router drew it again, and the
extraction split it in the same place. A route that the extraction reads
whole was not found in this session.

With the row in ``signoff/pending``, the command run again on the same
database at commit bd1333c (run 21o, 59 minutes, most of them in DRC)
ended with:

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed, 251 s
   SIGNOFF OPEN topi_ovl (not signed off): 29 passed; open: parasitics; not applicable: lock, rebuilt, levels, faults

Run 21r's own checks are listed in the integration notes (Table 15). Two
fail: the port buffer check (section 3) and the clock estimate check
(section 4).

Releases 1.1 and 1.0 were built again at commit abf4c85 in a clone whose
build folder held both, built at 4af6f3f (run 21b and run 21c). The stage
runner kept every stage of both. Run 21b, ``make signoff RELEASE=1.1``,
ended with ``SIGNOFF PASS topi_ovl: 30 passed``, every own check passing
and a manifest that names abf4c85 with a clean tree, in 65 minutes, and its
Liberty views equal those of run 19h byte for byte. Run 21c, ``make signoff
RELEASE=1.0``, ended with ``SIGNOFF PASS topi_ovl: 29 passed`` (frozen
not applicable) in 63 minutes, with status 1, because release 1.0's own
shift clock-tree check fails (0.784 ns of skew), which is the miss that
release 1.1 was made for. Every other own check passed, and its manifest
names abf4c85 with a clean tree.

Two hand-offs of run 21's database were compared: the views written in run
21r and a second set written by ``flow/handoff.tcl`` from the same
database. The netlist, LEF, and the Liberty and SPEF views of all three
corners were equal byte for byte (``cmp``), and every Liberty arc lay
within 1 ps of the timer. The manifest of run 21r names commit 126d2c9
with a clean tree, and the hand-off LEF passed the comparison with release
1.1's pins (``LEF COMPARE PASS: 320 pins, 328 shapes and the size of
topi_ovl``), while the LEF with one pin moved failed it as required.
``runs/signoff.csv`` now holds run 21's figures, and the scan chain order
(``topi_ovl_scan_chains.txt``) stands among the views beside the netlist.

7 Mutant survivors
------------------

The mutant check's default draw left six survivors of the design's bench
at commit 4af6f3f: 27 of 30 and 17 of 20 in control. A second bench,
``topi_bist_fault_tb`` with SRAM fault models, runs as the command's extra
bench and kills four of them (3 and 15, byte-mismatch registers of the BIST
compare, 107, a group mask bit of the BIST engine, and 22, the apply request
synchronizer's reset, seen only through a reset pulse in test mode). With it
the same draw gives 30 of 30 and 18 of 20 (commit 4854cdf). The other two,
99 and 106, have written reasons in the specification (Table 14) why no
input at the ports can tell them from the design. The command does not
count an extra bench at a release, so run 21r reports the design's bench
alone, 27 and 17, above the bars of 26 and 14.

8 Open and unchecked
--------------------

* Setup margin: +0.135 ns in func and bist at the slow corner, against the
  aim of release 1.1's +0.265 ns (section 5).
* The ``clk_video`` skew at the slow corner is 0.513 ns in both modes,
  against the aim of 0.5 ns and release 1.1's 0.344 ns (section 4).
* The nearest spare of one type can be about 550 um away (specification,
  section 12.7).
* Release 2.0 is not signed off. The parasitics check fails on
  ``spare_51_low`` (section 6), now a ``tool:`` row in ``signoff/pending``,
  so a sign-off run ends with SIGNOFF OPEN (run 21o) and the release bars
  fail. No single run made the whole level from an empty build folder and
  ran the command: run 21 built it, and run 21r ran the command with its
  stages kept.
* The port buffer check fails on three buffers that lost their fixed
  status (section 3), and the clock estimate check fails on the spread of
  the routed tree (section 4).
* The SRAM clock pins of block banks 4 and 6 lead the register mean by
  0.024 and -0.037 ns at the slow corner, outside the planned 0.1 to 0.3 ns.
* The Liberty views change in timing at every port (integration notes,
  Table 1), and the chip's timing against release 2.0 was not run.

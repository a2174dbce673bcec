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
   2217d25    Second build: port buffers fixed again after repair (section 8.3)
   83f5bdc    ECO under the cell list, with rounds on the final routes (8.2)
   37ede15    Repair margin of 0.30 ns after the tree and at global route (8.2)
   8ec2be1    One sink latency walk for both clock checks (8.5)
   c63a57a    Port buffers held to the floorplan's cell and place (K1)
   e0d39f4    The best ECO round kept (K2)
   c9b345b    Region buffers beyond an SRAM row moved into its gaps (8.4)
   ecd7003    Fillers removed before the round's extraction (K6); run 22
   840af38    Record of run 22, ``signoff/pending`` down to the tool row; the
              commit of run 22s
   b646af4    Releases 1.0 and 1.1 under names of their own, with their own
              record rows; the commit of runs 22b, 22c and 22h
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

.. table:: Table 4. Clock tree stage estimate against the routed tree, run 21, slow corner (ns)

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
``5_4_eco.log``), but sign-off reads less, as Table 5 shows.

.. table:: Table 5. Worst slack by mode and corner, run 21 (sign-off, ns)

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
exactly the extraction breaks it was not traced in this run (section 8.1 traces it). The item is listed in ``signoff/pending`` as a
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

8 Second build
--------------

The second build places and routes the same netlist again with the same pins
and spare plan. It was built twice: run 22 (clone of commit 6327353 with the
synthesis, floorplan and placement of the development build kept, every
later stage run) and run 22s, a fresh clone of the record commit with an
empty build folder. The figures below are run 22's unless a row says
otherwise.

8.1 Tie-net split
~~~~~~~~~~~~~~~~~

The routed wire of ``spare_51_low`` is whole and correct. The split is
made inside the extraction, by OpenROAD's wire ordering (``order_wires``),
which ``extract_parasitics`` runs on every net before it builds RC
segments. The flow's spare groups play no part beyond drawing a small,
dense tie net, and no change was made to the flow.

Group 51 is a logic group stacked over the three top rows at the core's
west edge. The tie cell and ``spare_51_01_nand2_1`` are placed in the row at
y = 1,659.42 um, ``spare_51_03_a21oi_1`` in the top row above them, and the
nor2 and o21ai in the row below. The router joins the three rows with
Metal2, and five shape ends meet at one point, (12.48, 1,661.10) um, over
the B pin of the nand2. They are the foot of the vertical run up to the
a21oi, the end of the run from the tie cell, the start of the run on to
the nand2's A pin, the top of the vertical run down to the o21ai, and the
Via1 to the B pin. The DEF of run 21 (``6_final.def``) holds them as
separate router paths:

.. code-block:: text

   - spare_51_low ( spare_51_04_o21ai_1 A2 ) ... ( spare_51_00_tielo L_LO ) + USE SIGNAL
     + ROUTED Metal2 ( 10560 1665300 ) ( 11520 * )
     NEW Metal2 ( 11520 1665300 ) ( 12000 * )
     NEW Metal2 ( 12480 1661100 ) ( * 1665300 )
     NEW Metal2 ( 12000 1665300 ) ( 12480 * )
     NEW Metal2 ( 11520 1660260 ) ( * 1661100 )
     NEW Metal2 ( 11520 1661100 ) ( 12480 * )
     NEW Metal2 ( 12480 1661100 ) ( 13440 * )
     NEW Metal2 ( 12480 1657740 ) ( * 1661100 )
     ...
     NEW Metal1 ( 12480 1661100 ) Via1_YY
     ...
     NEW Metal2 ( 12000 1665300 ) RECT ( -100 0 100 240 )

The database's dbWire holds the same 26 paths in the same order (12 Metal2
segments, 11 Via1 and 3 Metal2 patches), each one a path of its own with no
junction, as the detailed router writes them. The wire ordering reads the
paths in turn and continues a path when it starts on the last point of the
one before. The two runs along y = 1,661.10 um are consecutive paths, so
they become one path that passes through the five-way point, and the other
three ends are joined to it by shorts. After ordering, the wire of the
extraction holds two trees. The second begins as a new path at the a21oi's
B1 pin and ends on a bare point, id 77, at (12.48, 1,661.10) um. Id 22 of
the first tree lies at the same point:

.. code-block:: text

   JUNCTION jid=22 Metal2  POINT 12480 1661100 id=44  Via1_YY  ITERM spare_51_01_nand2_1/B
   JUNCTION jid=22 Metal2  POINT 12480 1661100 id=49  POINT 13440 1661100  Via1_XY  ITERM spare_51_01_nand2_1/A
   PATH Metal1             POINT 10560 1665300 id=57  ITERM spare_51_03_a21oi_1/B1  Via1_YY ...
   JUNCTION jid=68 Metal2  POINT 12000 1665300 id=74  POINT 12480 1665300 id=75  POINT 12480 1661100 id=77

The SPEF nodes carry these ids. In the check's SPEF of run 21r
(``parasitics/slow_1p08V_125C.spef``, split alike at the other two
corners), node 22 holds the tie cell's side and node 77 ends the a21oi's
piece, 2.2352 ohm (4.68 um of Metal2) from the via of A2:

.. code-block:: text

   *D_NET *32721 0.00141636
   ...
   5 *32721:4 *32721:22 0.968
   6 *32721:22 *32721:24 1.5664
   11 *32721:22 *86057:B 20
   12 *32721:22 *86057:A 20.5104
   13 *86050:B1 *32721:61 20.5104
   14 *32721:61 *86050:A1 20
   15 *32721:61 *32721:68 0.2992
   16 *32721:68 *86050:A2 20
   17 *32721:68 *32721:77 2.2352

The three patches, the core edge, the route guide and the pin access play
no part. The split stays when the patches are taken out of the wire, and
the point in question lies 2.4 um inside the core with an ordinary Via1
pin access. In OpenROAD's public source the shorts at such a point pass two
steps (odb's ``tmg_conn``). The loop removal keeps three of them, from the foot
of the a21oi branch to the via, from the via to the o21ai run, and from
that run to the path passing through. The rearrangement around a point
with two wire edges (``relocateShorts``) then skips the first of these and
restores the short from the passing path to the via, which leaves the foot
of the branch with no short at all. This step was read in the source and
traced by hand for this net. The installed build was not instrumented, so
the step is an inference. The outcome was reproduced with the installed
``openroad``.

The same shapes in a different path order extract whole. Table 6 gives the
extractions made for this trace (run 21t). Each used the check's own
script settings (rules ``IHP_rcx_patterns.rules``, model index 0, the
check's cut resistances, one corner) on run 21's ``6_final.odb``. The
first row is the check's own extraction. The rows marked "none" were
extracted with every other net's wire taken out, and the last row on the
full design.

.. table:: Table 6. Pieces of spare_51_low by path order, run 21t

   ===================================================  ==============  ======
   Wire of spare_51_low                                 Other wires     Pieces
   ===================================================  ==============  ======
   As routed (the check's own SPEF)                     all              2
   As routed, rebuilt path by path                      none             2
   As routed, without the three patches                 none             2
   Run to nand2 A moved after the o21ai paths           none             1
   Run from the tie cell drawn from its other end       none             1
   Run down to the o21ai moved ahead of the run up      none             1
   Run to nand2 A moved after the o21ai paths           all              1
   ===================================================  ==============  ======

In the last row the 26 paths are the same set as in the database, only in
another order. Of 54,039 nets none is split, and the net's total
capacitance (0.00141636 in the SPEF's unit) and its branch to the a21oi
(2.2352 ohm) are the check's. The extraction as routed, made again on the
full design with the check's script, gives a ``*D_NET`` equal to the
check's line for line.

The pattern was counted on run 21's DEF, where a point is counted once for
each net and layer. Table 7 gives the points where two consecutive router
paths pass through, by the number of shape ends on them, against the
points that no path passes through.

.. table:: Table 7. Wire nodes of run 21 by shape ends, and the nets split in the check's SPEF

   ==========  ======================  =====================  ===========
   Shape ends  Passed through (nets)   Not passed (nets)      Nets split
   ==========  ======================  =====================  ===========
   3           2,765 (2,540)           42,584 (20,539)        0
   4           21 (21)                 158 (150)              0
   5           1 (1)                   1 (1)                  1
   ==========  ======================  =====================  ===========

The only point passed through with five ends is that of ``spare_51_low``,
and it is the only net split at any corner (1 of 54,039). Ten other spare
tie nets (groups 00, 05, 06, 14, 18, 21, 24, 44, 47 and 50) and eleven
signal and clock nets have a point passed through with four ends and are
extracted whole. ``spare_54_low`` has a five-way point that no path passes
through and is extracted whole. 38 of the 69 groups are stacked over three
or more rows, as group 51 is. The five-way point is therefore the
distinguishing feature. It does not always split a net, because the
outcome depends on the order of the other paths at that point (Table 6).

The wire is joined and correct, the flow did not make the fault, and a
reroute draws the same wire, so the flow is unchanged here and the item
stays a ``tool:`` row in ``signoff/pending`` whose reason now names the
cause. The spare check's tie item stands in.

8.2 Setup margin
~~~~~~~~~~~~~~~~

Sizing the fanout trees at placement was tried first, each way as a script
on a copy of run 21's placement, and none was kept. Table 8 gives the
figures. The ratio setting does not reach repair_design's fanout repair.
Gain-based buffering gives larger buffers, but the usual repair that must
follow it for slew and capacitance leaves far worse timing. Leaving
``sg13g2_buf_2`` out makes the repair take delay cells as buffers. Sizing
every repair buffer to its load makes the stage ahead of it slower, because
that driver now sees the larger inputs.

.. table:: Table 8. Fanout sizing tried on run 21's placement (slow corner, ideal clocks)

   ================================================  ================================  ==========  ==========
   Change                                            Measured after                    Before      After
   ================================================  ================================  ==========  ==========
   ``set_opt_config`` buffer sizing ratio 25         repair_design on 3_3_place_gp     -1.812 ns   -1.812 ns
   ``repair_design -buffer_gain 4``, then the usual  repair_design on 3_3_place_gp     -1.812 ns   -6.618 ns
   ``sg13g2_buf_2`` left out of repair as well       repair_design on 3_3_place_gp     -1.812 ns   -9.769 ns
   Each repair buffer sized to load <= 30 x input    3_4_place_resized (after repair)  +0.924 ns   +0.286 ns
   ================================================  ================================  ==========  ==========

The timing repair is the means that weighs a stage against the one ahead of
it, so the fix works through it instead. The repairs after the clock tree
and at global route now work to a setup margin of 0.30 ns (specification,
section 13.5), which reaches fanout trees while their paths are still short
of it. The class is reduced, not removed: ``sg13g2_buf_2`` stages remain on
paths with more slack, and the worst path of run 22 still ends at
``u_block_state.current_word[6]``, now with two of its fanout stages sized
to ``sg13g2_buf_4`` and no fanout stage above 0.68 ns:

.. code-block:: text

     4  333.4834    0.5304    0.4780    4.0780 ^ fanout8828/X (sg13g2_buf_4)
     6  180.1327    0.5771    0.6780    5.5896 ^ fanout14613/X (sg13g2_buf_2)
     8  235.3218    0.3839    0.4763    6.5233 ^ fanout8827/X (sg13g2_buf_4)
     1   73.3239    0.7279    0.8439    7.3672 v _46775_/Y (sg13g2_o21ai_1)
                                        0.3707   slack (MET)

The ECO's view already held the sign-off constraints' derates, and the
parasitics that it reads equal sign-off's, net for net, on the same wires.
The 0.16 ns of run 21 came from the nets that the ECO's last repair changed,
which it timed on placement estimates and routed after its last extraction.
Timed on one corner with the flow's constraints, run 21's final database
gave +0.276 ns with the ECO's last SPEF and +0.135 ns with sign-off's. The
ECO of release 2.0 therefore extracts its result again and repeats the
repair while the final routes miss 0.28 ns of setup or 0.083 ns of hold
(specification, section 13.5). On the development build (run 22d, the tree
of run 21) the ECO's view read +0.338 ns before its last reroute and
+0.150 ns after it. The first round, which also had to remove the ECO's own
fillers before reading the extraction (EST-0104 otherwise), repaired the one
endpoint and read +0.394 ns on its routes. Table 9 gives the steps of run
22.

.. table:: Table 9. Worst slack through the stages of run 22 (slow setup, fast hold, ns)

   ==============================================================  ========  ========
   Step                                                            Setup     Hold
   ==============================================================  ========  ========
   Global route stage, global routes after its repair (5_1_grt)    +0.374    +0.034
   ECO, extraction of the detailed routes                          +0.229    +0.020
   ECO, round 1, extraction of the final routes                    +0.371    +0.083
   Sign-off, func and bist (run 22r and run 22s)                   +0.371    +0.083
   ==============================================================  ========  ========

The ECO's last view and sign-off agree within 1 ps, against 0.158 ns in run
21. Table 10 gives sign-off's worst slack of run 22 by mode and corner.

.. table:: Table 10. Worst slack by mode and corner, run 22 (sign-off, ns)

   ======  ==============  ==============  ==============  ==============
   Mode    Setup slow      Setup fast      Hold slow       Hold fast
   ======  ==============  ==============  ==============  ==============
   func    +0.371          +2.668          +0.228          +0.083
   bist    +0.371          +2.668          +0.323          +0.103
   shift   +15.810         +20.816         +0.228          +0.083
   ======  ==============  ==============  ==============  ==============

Setup is +0.371 ns against the aim of +0.265 ns and hold +0.083 ns against
+0.068 ns. The ECO's repairs now run under the flow's cell list, and the
final netlist of run 22 holds no ``sg13g2_buf_1``.

8.3 Port buffers
~~~~~~~~~~~~~~~~

The port buffers stay free of dont_touch, because with it repair_design
stopped at placement (RSZ-3006, a buffer in front of ``port_buffer_scan_out_0``).
The global route stage and the ECO instead fix every port buffer again after
their repairs, and stop if a buffer's cell, place or orientation differs from
the floorplan's database. In run 22 the global route stage found none to fix
and the ECO three (``m_out_tdata[12]``, ``m_out_tdata[18]`` and
``scan_out[0]``), each at the floorplan's cell and place. The port buffer
check now also compares every buffer with the floorplan's database, and its
fault cases (one buffer moved 100 um, one given ``sg13g2_buf_8`` in place)
both fail. On run 22:

.. code-block:: text

   Port buffers: input  farthest 15.5 um (s_next_tdata[59])
   Port buffers: output farthest 12.7 um (ring_out_data[0])
   PORT BUFFERS PASS: 318 ports, each with one fixed buffer within 50.0 um of its pin, at the floorplan's cell and place

8.4 Clock trees
~~~~~~~~~~~~~~~

The estimate's missing spread was traced on run 21 with a table of every
clock net's Steiner and routed length (``scripts/clock_net_lengths.tcl``).
Leaf, gate and branch nets were routed at 1.04, 1.01 and 1.06 times their
Steiner length. Six wide-rule nets from upper buffers to region buffers
beyond an SRAM row were routed round the row's end, although the row has
gaps between its macros, as Table 11 shows for run 21 and, with the region
buffers in the gaps, for run 22 (``make clock-net-lengths``). Release 1.1's
routed tree has the same detours.

.. table:: Table 11. Upper-level clock nets across an SRAM row, Steiner and routed length (um)

   ========================  ==========  ==========  ==========  ==========
   Net                       Run 21      Run 21      Run 22      Run 22
                             Steiner     routed      Steiner     routed
   ========================  ==========  ==========  ==========  ==========
   clock_upper1_2_clock      783         2302        689         699
   clock_upper1_6_clock      812         1811        748         761
   clock_upper1_5_clock      798         1465        916         923
   clock_upper1_8_clock      902         1554        917         939
   clock_upper1_1_clock      869         1285        775         723
   clock_upper1_4_clock      990         1205        735         756
   ========================  ==========  ==========  ==========  ==========

The latest register of run 21 (``u_config_sync.active_config``) and the
SRAM clock pins of block banks 4 and 6 lie below ``clock_upper1_2_clock``,
whose wire to ``clock_region_18`` took 0.169 ns routed against 0.013 ns
estimated, and the slower slew added 0.10 ns in the region buffer. A
geometric detour model for the estimate was tried and dropped, because the
router used a gap in a north row and none in the south rows, so congestion
decides. The tree hook now moves each of these six region buffers into the
row's nearest gap instead (specification, section 12.5). The rule was tried
on the clock tree stage alone (run 22g, 4 threads, on run 22d's placement).
Judged on the merged y range of a row it missed ``clock_upper1_2``, whose
buffer sits beside the accumulator's taller top, so it is judged against
each macro. A trunk buffer added in the gap for each crossing put one
stage more on the sinks below, and the feed sizing then estimated 0.506 ns
of shift skew. Moving the region buffer itself keeps the stage count equal
and estimated 0.401 ns, so that form was kept. Table 12 gives the
figures before and after.

.. table:: Table 12. Clock trees, run 21 against run 22 (slow corner unless named, ns)

   ============================================  ==================  ==================
   Figure                                        Run 21              Run 22
   ============================================  ==================  ==================
   Estimate against routed, latest register      -0.129 (fails)      +0.047
   Estimate against routed, earliest register    +0.067              +0.055
   Estimate against routed, each sink            -0.244 to +0.101    -0.021 to +0.119
   func insertion / skew, slow                   2.427 / 0.513       2.300 / 0.382
   func insertion / skew, typical                1.656 / 0.387       1.555 / 0.281
   func insertion / skew, fast                   1.220 / 0.308       1.131 / 0.215
   shift insertion / skew, slow                  2.427 / 0.513       2.385 / 0.468
   shift insertion / skew, typical               1.656 / 0.387       1.559 / 0.286
   shift insertion / skew, fast                  1.220 / 0.308       1.131 / 0.215
   SRAM lead over the register mean              -0.037 to 0.253     0.100 to 0.243
   Block bank 4 / bank 6 lead                    0.024 / -0.037      0.100 / 0.147
   Ring feed kept (estimated shift skew)         12 (0.368)          12 (0.401)
   ============================================  ==================  ==================

The estimate of the feed sizing now reads the routed tree, so the feed is
decided on figures within 0.06 ns of it. ``u_config_sync.active_config`` is
no longer among the latest registers, which are now the read registers of
tile bank 0 (2.300 ns). Block bank 4 leads by 0.100 ns, at the lower edge of
the plan's window. No buffer is without a load (clock tree stage log).

8.5 One sink walk
~~~~~~~~~~~~~~~~~

``scripts/clock_estimate.tcl`` and ``scripts/clock_tree.tcl`` now source one
file, ``scripts/sink_latency.tcl``, for the active edge and the sink latency
walk. Both checks were run on run 21's databases before and after the change:
the estimate check's arrival tables are equal byte for byte, and the clock
tree check's figures are the same at every corner (slow skew 0.513 ns,
estimate latest -0.129 ns, old wire values still failing at +0.394 ns).

8.6 Sign-off
~~~~~~~~~~~~

Run 22 built the stages from the clock tree on at commit ecd7003, from
18:29 to 19:58 on 8 threads with the development build's ECO beside it, and
its record was written by ``signoff run
signoff/topi_ovl_2_0.toml --record --only
placement,routing,power,slack,constrained,exceptions,sdc,size,bench`` and
committed with the pending file as 840af38. Run 22s then ran ``make
signoff`` in a fresh clone of 840af38 with an empty build folder. Its flow
took 76 minutes from synthesis to the final GDS (20:16 to 21:32, 31 of them
in detailed routing), its
databases equal run 22's byte for byte through detailed routing, and its
ECO read the same +0.371 and +0.083 ns. The whole target took 119 minutes,
with the sign-off command and the own checks side by side, and ended with
status 0:

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed, 166 s
           fail slow_1p08V_125C: 1 of 54042 loaded nets have no or partial parasitics (unrouted or open?): spare_51_low [open: tool: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN topi_ovl (not signed off): 29 passed; open: parasitics; not applicable: lock, rebuilt, levels, faults

Every other check passed, ``frozen`` against release 1.1's pins among them,
DRC with no marker of the kit's 862 rules (40 minutes), routing with no open
or short, LVS, antennas and the electrical limits. All 15 own checks of
``make checks`` passed, the fault cases among them (Table 15 of the
integration notes), and the hand-off views were written with a manifest that
names 840af38 with a clean tree, every Liberty arc within 1 ps of the timer
and the LEF equal to release 1.1's pins. ``runs/signoff.csv`` holds run 22's
figures, which run 22s met within 2%.

With the ``tool:`` row open the release bars fail, since they allow nothing
open. A release run (``signoff run signoff/topi_ovl_2_0.toml --release``) was
started twice on run 22s's database and stopped both times: first when the
machine ran out of memory with four sign-off runs side by side, which also
killed the sign-off of release 1.1 that was then run again, and then by
hand at 8 GB of free memory, after ten checks had passed (design, size,
structure, crossings, placement, bench, frozen, coverage, antenna and grid).
No release run was completed.

Releases 1.0 and 1.1 were signed off again with every stage kept (runs 22b
and 22c). At b646af4 every check but ``record`` passed for both, with every
own check passing but release 1.0's known shift clock-tree miss. Their
record runs had not written the die aspect and the 1080p frame time, which
only a run with the placement and goals checks measures, so those rows were
added by such a run and committed as 3e51e73. At 3e51e73 ``make signoff
RELEASE=1.1`` ended with ``SIGNOFF PASS topi_ovl_1_1: 30 passed`` and every
own check passing, and ``make signoff RELEASE=1.0`` with ``SIGNOFF PASS
topi_ovl_1_0: 29 passed`` and every own check passing but its shift
clock-tree check, as before. Both manifests name 3e51e73 with a clean tree.

9 Open and unchecked
--------------------

* Release 2.0 is not signed off. The sign-off command ends with SIGNOFF
  OPEN on its own fault, the extraction's split of ``spare_51_low``
  (section 8.1), which stays a ``tool:`` row in ``signoff/pending``, so the
  release bars fail on that item. No release run on run 22s's database was
  completed (section 8.6).
* Fanout repair still builds its trees from ``sg13g2_buf_2``. The repair
  margin sizes them only on paths within 0.30 ns, so the worst path of run
  22 still holds five such stages, the largest driving 180 fF at 0.68 ns
  (section 8.2).
* Block bank 4's SRAM clock leads the register mean by 0.100 ns at the slow
  corner, at the lower edge of the planned 0.1 to 0.3 ns.
* The ECO's rounds time new nets on placement estimates like the repair
  before them. In run 22 one round sufficed and the floors were met. A
  design whose last round misses them keeps the best round's database and
  ends short of the floors.
* The estimate's wire values are those fitted on release 1.1. The region
  buffers in the row gaps take away the detours that the fit could not
  read, and no new fit was made.
* The nearest spare of one type can be about 550 um away (specification,
  section 12.7).
* The Liberty views change in timing at every port (integration notes,
  Table 1), and the chip's timing against release 2.0 was not run.

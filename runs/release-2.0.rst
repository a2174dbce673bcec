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
   abf4c85    Release 1.1's pin view and LEF reference, byte-stable hand-off
              views (run 19h); the commit of run 21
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

@@SPARECHECK@@

3 Port buffers
--------------

Each of the 318 signal ports meets one buffer named
``port_buffer_<port>``, placed on the free row nearest to its pin and fixed
at the floorplan. The net between pin and buffer is dont_touch. The buffers
themselves are not, because scan stitching must reconnect the ``scan_out``
buffers' inputs (``ODB-0370`` on ``port_buffer_scan_out_0`` while they
were). The ECO found every output buffered and added no buffer.

@@PORTBUFFERS@@

4 Clock trees
-------------

The trees are those of release 1.1, built by ``flow/clock_trunk.tcl`` and
``flow/ring_clock.tcl`` unchanged, from the outputs of the clock port
buffers. The hook ``flow/release_2_0/clock_tree.tcl`` takes the ring mux's
``clk_video`` input off the net before the trees are built, so no branch is
made for it (release 1.1's ``clock_branch_275`` drove nothing for that
reason), and then sizes the feed on the built tree. It fails if any buffer,
inverter or clock gate but the spares drives no load.

@@CLOCKTREES@@

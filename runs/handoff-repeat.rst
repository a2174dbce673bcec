Hand-off repeat, release 1.1
============================

The release 1.1 record left two differences untraced: two builds of one
commit wrote GDS files that differ in their bytes, and two hand-offs of one
database wrote SPEF files that differ in theirs. Run 19h traced both on a
fresh build of release 1.1. The flow stages of both releases were built at
commit 4af6f3f in a clone with an empty build folder, on 8 threads in 6,388
s, and the build folder was then copied with its stage stamps into the
hand-off clone, where ``make metal-finish`` kept every stage. Every hand-off
below ran ``make handoff-views RELEASE=1.1 FLOW_CORES=4`` on that database.

The build's LEF, netlist and three Liberty views have the SHA-256 of run
19's manifest. Its GDS and SPEF files have the sizes of run 19's and other
checksums.

1 Cause
-------

Two hand-offs at commit 4af6f3f (the new scripts untracked beside it and
not used), 4 minutes apart, wrote equal GDS, LEF, netlist, Liberty and
constraint files. Each SPEF differed in its third line alone:

.. code-block:: text

   $ diff before_1/topi_ovl_typ.spef before_2/topi_ovl_typ.spef
   3c3
   < *DATE "13:08:16 Monday December 21, 2026"
   ---
   > *DATE "13:12:14 Monday December 21, 2026"

``write_spef`` stamps the time of writing there. The slow and fast files
differ in the same line and nowhere else.

The hand-off copies the flow's GDS, so two hand-offs of one build give the
same file, and the difference comes from the build. To see it without
building again, the flow's own merge step (``do-gds-merged``) wrote the GDS
of release 1.1 a second time from the same final DEF, into a scratch file.
The two files have the same size and differ in 1,552 bytes, all of them in
the date fields of the library header (BGNLIB) and of the 387 structure
headers (BGNSTR). KLayout writes the time of writing into each of them:

.. code-block:: text

   BGNLIB, flow's GDS:   2026 12 21 13 02 53  2026 12 21 13 02 53
   BGNLIB, second write: 2026 12 21 13 16 03  2026 12 21 13 16 03

Neither date is read by a layout, extraction or timing tool. The geometry,
the cell hierarchy and the parasitics are the same in both files of each
pair.

2 Fix
-----

The hand-off writes its GDS with ``scripts/gds_fixed_dates.py``, which
copies the flow's GDS record by record and sets the modification and access
dates of the library and of every structure to 1970-01-01 00:00:00. Every
other byte is copied unchanged. The script fails on a file that does not
start with a GDS header, on a cut record and on a missing ENDLIB.
``flow/handoff.tcl`` writes each SPEF and then sets its ``*DATE`` line to
the same instant (``00:00:00 Thursday January 1, 1970``), and fails if the
file has no such line. The flow's own GDS and SPEF in the results folder
keep their dates.

KLayout's layout comparison found the fixed hand-off GDS equal to the
flow's. The Liberty comparison, which reads each fixed SPEF into the timer,
passed at every corner after the fix, and the fast model read as the
typical one failed as before.

3 Results
---------

Table 1 compares the views of two hand-offs before the fix (commit
4af6f3f) and two after it (commit 7fef721, clean tree). The scan chain
order became a view at the same commit.

.. table:: Table 1. Two hand-offs of one database, cmp, run 19h

   ==============================  ==================================  ========
   View                            Before                              After
   ==============================  ==================================  ========
   ``topi_ovl.gds``                equal (one file copied twice)       equal
   ``topi_ovl_typ.spef``           differ at byte 53, line 3           equal
   ``topi_ovl_slow.spef``          differ at byte 53, line 3           equal
   ``topi_ovl_fast.spef``          differ at byte 53, line 3           equal
   ``topi_ovl.lef``                equal                               equal
   ``topi_ovl.v``                  equal                               equal
   Liberty, three corners          equal                               equal
   Constraints, three modes        equal                               equal
   ``topi_ovl_scan_chains.txt``    not a view yet                      equal
   ==============================  ==================================  ========

The GDS written a second time from the same DEF differs from the flow's in
1,552 bytes before the fix. After it, both give the same hand-off GDS, with
the checksum of the manifest below, which is that of the second hand-off
after the fix as well:

.. code-block:: text

   Topi-OVL hand-off views, release 1.1
   Built from commit 7fef72160726b0775efa161f60bde988dea694a8, tree clean

   view                          bytes  sha256
   topi_ovl.gds               67100726  f3bdbeb872f8f4444adbd68754a233ccc99d7a3311aa94386d6e03ac930469bf
   topi_ovl.lef                  51233  5051536480f67084ffe7a63dd8aac0da0d27e1e8d86032dd5e910d5d39654c51
   topi_ovl.v                  6793061  ce0e090fb8d5c5e499deecd0c1e1d73a159fb873f7ec7f2f285bed1b82418232
   topi_ovl_scan_chains.txt     309305  18c74565f1cd3dd001d5b995768b207f2887d1ef197addeda5d23a0be77f2a5f
   topi_ovl_typ.spef          55237339  c250c664b3e81bcc99c7c735b35e792971210b5a1762e07063a07f7ec0e7b89f
   topi_ovl_slow.spef         55222871  9a86be02a464f49fa0dd2bd96aca64d2d04ff5aac67a1f45ded806209c4a27d1
   topi_ovl_fast.spef         55259088  c1de46f240434317f98a70d28eb3b14f3e94865171e998a59a4e02fbf2dc0574

The Liberty and constraint rows are those of run 19's manifest. Each
hand-off took 222 to 246 s on 4 threads. ``make handoff-views RELEASE=1.0``
on the same build also passed, with the same LEF and scan chain order.

The scan chain order lists 812 flops for each of the 8 chains. Every one
of the 6,496 names is an instance of the hand-off netlist, as a one-off
script that was not committed found.

4 Pin references
----------------

The same database gave the pin references of release 1.1 (``make
pin-references``). The pin view holds the die, 1,024 rows, the 11 SRAMs,
320 pins and the VDD and VSS nets, and 200,830 cells were removed. Two runs
wrote the same file. A scratch sign-off configuration with the block
settings, release 1.1's files and the pin view as the frozen start, keeping
ports, pins, pin_order and outline, gave:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 43 s
   figures: cells_added=53133 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=54027

With ``s_prev_tdata[0]`` moved by one Metal3 track in the start
(``tests/cases/def_moved_pin.sed``) the same run failed:

.. code-block:: text

   FAIL  frozen       3 of 4 items passed, 41 s
         fail pins: 1 changes: s_prev_tdata[0] (was Metal3 0.0 1154.9 1.0 1155.1, is Metal3 0.0 1154.48 1.0 1154.68)

Both were ``signoff run CONFIG --only frozen -j 4`` with an out folder of
their own, and needed no other check. The cell and net figures count every
standard cell and routed net as new, because the start has none. ``make
lef-compare`` passed on the hand-off LEF (320 pins, 328 shapes), and ``make
lef-compare-fault`` refused it with the same pin moved.

5 Not checked
-------------

The GDS and SPEF of run 19 itself were not kept, so the fresh build's were
compared with them by size only. The second GDS came from the flow's merge
step on the existing DEF, not from a second build of the flow. The manifest
still carries the time it was written. The fixed dates were not tried in a
chip-level tool other than KLayout and OpenSTA.

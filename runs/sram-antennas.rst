SRAM antenna diodes, release 2.0
================================

The kit's antenna rule counts a driver or a diode only from the metal layer
that joins it to the net, and it reads the metal and gates inside the SRAM
macros. The router's antenna check and the sign-off command's antenna check
passed release 2.0 as built by run 24 (run 24r). ``make antenna-strict`` runs the kit's antenna deck on the
GDS with that counting (``scripts/antenna_strict.sh``, which edits a copy of
the deck at run time), and it found SRAM inputs over the ratio of 200.

Both runs below start from one build of synthesis, floorplan, placement and
clock tree at commit 6c26db9, made on 8 threads in an empty build folder.
The clock tree databases of the two clones are equal byte for byte.

1 Fault
-------

Run 26 continued that build at 6c26db9 to the final GDS. Its ECO rounds read
-0.404 ns and then +0.336 ns setup and +0.095 ns hold on the final routes,
as those of run 24. The strict deck ran in 772 s and marked 18 gates,
which belong to 9 SRAM inputs of block banks 1, 3, 6 and 7. Each gate is
marked on every layer from the first one over the limit:

.. code-block:: text

   antenna-strict: 31 rules, 78 markers
     Ant.b_Metal3              6 markers, largest ratio 238.5
       ratio    238.5 at gate (1968.075,171.63) um
     Ant.b_Metal4             18 markers, largest ratio 238.5
       ratio    232.9 at gate (408.915,1230.625) um
   FAIL antenna-strict

Table 1 lists the inputs by the gate pairs that the deck marked, all of them
inside the macros.

.. table:: Table 1. SRAM inputs over the limit, run 26

   ==========  ========================  ===========  ==============
   Macro       Gates at (um)             First layer  Ratio
   ==========  ========================  ===========  ==============
   Bank 7      1968.1, 169.6 to 171.6    Metal3       238.5
   Bank 3      408.9, 1230.6 to 1232.7   Metal4       232.9
   Bank 3      424.2, 1201.2 to 1202.8   Metal4       217.8
   Bank 3      408.9, 1226.4 to 1228.0   Metal4       214.0
   Bank 7      2305.7, 2328.2, 2350.7,   Metal4       205.4 to 205.9
               194.8 to 196.8
   Bank 1      1279.0, 1484.7 to 1486.3  Metal3       203.6
   Bank 6      940.6, 194.8 to 196.8     Metal3       203.1
   ==========  ========================  ===========  ==============

2 Cause
-------

An SRAM input's gates lie inside the macro behind the macro's own wire,
which the LEF gives a ratio of up to 82 on Metal2 (``ANTENNAMAXAREACAR`` of
``A_ADDR[7]`` and ``B_ADDR[7]`` of the two-port macro). A net that reaches
the pin over Metal3 or Metal4 from a driver that only a higher metal joins
has no protection on those layers, and the router's check, which sees the
macro's abstract, does not count that part. The same holds for a cell input
that an SRAM output drives, whose driver lies inside the macro.

3 Fix
-----

Every SRAM input and every cell input that an SRAM output drives gets an
``sg13g2_antennanp`` of its own before global routing
(``flow/block_diodes.tcl``, from ``flow/release_2_0/grt_diodes.tcl``). An
SRAM pin's diode is placed outside the macro's 10 um keep-out at the pin,
a load's at the load, and both are legalized. A diode counts as a pin's on
the pin's net within 70 um of it, one diode to a pin, matched as a
bipartite graph. On the clock tree database of run 26 the legalized diodes
lay up to 64 um from their pins, the address pins' farthest, because the
rows beside each macro's pin edge are full. The global route stage, the
ECO and the slew stage add the diodes that a repair buffer leaves missing
before they legalize. ``make block-diodes`` holds the final database to
the rule, and fails as required with one pin's diodes removed.

The first run of the global route stage of run 27 stopped on the stage's
own check, with ``A_BIST_DIN[24]`` of block bank 5 reported without a
diode after the repair had buffered its net. The nearest-first pairing
then in use had given its diode to another pin of the net, and the
bipartite match found one for both.

4 Result
--------

Run 27 built the fix at commit e1998f5 from the shared clock tree database
to the final GDS. The strict deck ran in 853 s and marked two gates of one
input:

.. code-block:: text

   antenna-strict: 31 rules, 12 markers
     Ant.b_Metal2              2 markers, largest ratio 200.9
       ratio    200.9 at gate (362.06,117.77) um
   FAIL antenna-strict

The gates are those of input A of the hold buffer ``hold14728``
(``sg13g2_dlygate4sd3_1``) on ``port_buffer_ring_in_data_1_net`` in the
south-west pocket, neither an SRAM pin nor an SRAM load. Its driver, the
port buffer, joins the net only above Metal2, and the router's check
passes the net. The miss stands in ``signoff/pending`` with its figure.
Table 2 compares the two runs.

.. table:: Table 2. Runs 26 and 27

   ==============================================  ===============  ===============
   Figure                                          Run 26           Run 27
   ==============================================  ===============  ===============
   Strict antenna markers, gates, inputs           78, 18, 9        12, 2, 1
   Largest ratio, at an SRAM input                 238.5            none over 200
   Largest ratio, anywhere                         238.5            200.9
   SRAM pins and loads with a diode                0 of 3,824       3,824 of 3,824
   Diodes of the SRAM pins and loads               0                4,152
   Diodes of the router's antenna repair           388              208
   Global route repair, buffers / hold buffers     135 / 48         279 / 77
   Global route, wire length (um)                  5,079,643        5,152,147
   Global route, worst setup / hold (ns)           +0.262 / +0.050  +0.181 / +0.051
   Detailed route, violations / time               0 / 29.9 min     0 / 30.7 min
   ECO's first view, setup / hold (ns)             +0.196 / +0.019  +0.198 / +0.026
   ECO rounds on the final routes, setup (ns)      -0.404, +0.336   +0.111, +0.401
   Slew stage, nets over the limit before / after  2 / 0            0 / 0
   ==============================================  ===============  ===============

The global route stage's repair buffered about twice the nets of run 26.
Each diode adds a pin and a wire to its net, but the repaired nets were not
traced.

5 Sign-off, run 27s
-------------------

Run 27s is ``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=8`` at commit
e1998f5 on run 27's database, with every stage kept. It took 62 minutes
and ended with status 1, because the strict antenna check failed. The
command gave the verdict of run 24r:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 193 s
   PASS  drc          3 of 3 items passed, 2740 s
   SIGNOFF OPEN topi_ovl (not signed off): 28 passed; open: parasitics; not applicable: lock, rebuilt, levels, faults, record

The open item is still ``spare_51_low``, as ``signoff/pending`` lists it.
DRC found no marker of the kit's 862 rules. Of the own checks, 18 of 19
passed, and ``make handoff`` passed with every Liberty arc within 1 ps of
the timer at each corner and the LEF's pins equal to release 1.1's. Its
manifest names commit e1998f5 with uncommitted changes, which are the
record that the same run had just written. Table 3 compares the sign-offs
of the layouts without and with the diodes.

.. table:: Table 3. Sign-off, runs 24r and 27s

   =================================  ===============  ===============
   Figure                             Run 24r          Run 27s
   =================================  ===============  ===============
   Worst setup, func and bist (ns)    +0.338           +0.401
   Worst hold, fast corner (ns)       +0.075           +0.078
   Standard-cell area (um2)           928,428          952,702
   Wire length (um)                   4,102,600        4,144,940
   Power, typical corner (mW)         72.14            72.18
   Static IR drop, VDD (mV)           7.42             7.42
   Clock insertion / skew, slow (ns)  2.276 / 0.394    2.249 / 0.332
   SRAM clock lead, slow (ns)         0.129 to 0.258   0.070 to 0.224
   Strict antenna check               not run          1 input at 200.9
   =================================  ===============  ===============

Block bank 5's clock now leads its registers by 0.070 ns, under the plan's
0.1 ns, and hold at its pins is met.

6 Margin repair, run 28
-----------------------

On run 27's final database the router's check reads the input of
``hold14728`` at 197.06 on Metal2, against the deck's 200.9. Run 28 ran
the slew stage again on run 27's ECO result with ``repair_antennas
-ratio_margin 10`` after its last detailed route. The repair found no
violation and inserted no diode, and the final database was equal to run
27's byte for byte, so the change was not kept.

7 Not met and not run
---------------------

The strict check fails on the one input above, which stands in
``signoff/pending``. A diode beside it by ECO on the routed database has
not been tried. The kit's density rules were not run, as before.

Clock wire estimates for release 2.0
====================================

At the clock tree stage the flow times the built tree with placement
estimates, in which every clock net carries one resistance and one
capacitance per um of its Steiner tree (``set_wire_rc -clock``). The values
in ``flow/parasitics.tcl`` were fitted on run 15's extraction. On release
1.1 that estimate read the latest ``clk_video`` register 0.535 ns later than
the routed and extracted tree at the slow corner, so the repair at the tree
stage worked on a tree half a nanosecond slower than the one that is
signed off. Release 2.0 places and routes the same netlist with the same
tree builder. Its settings file ``flow/release_2_0/parasitics.tcl`` sources
``flow/parasitics.tcl`` and then sets only new clock wire values, fitted on
release 1.1's routed tree. The stages of release 1.x keep the old values.

The earlier figure of 0.34 ns (Clock tree design, own trunk, section
"Routed tree of run 18") compared the routed tree with run 17's global-route
estimate, which uses the layer values. The tree stage's own estimate was
further off.

Every figure below comes from run 19c, a build of commit 4af6f3f from an
empty build folder to release 1.1's final database. Its tree is run 19's:
``scripts/clock_tree.sh`` on its final database and SPEF gave 2.212 ns
insertion and 0.344 ns skew at the slow corner and 1.089 / 0.189 ns at the
fast one, as in run 19. The tree stage's database is ``base/4_cts.odb``,
which release 1.1 shares with release 1.0, and the routed one is
``release_1_1/6_final.odb`` with its ``6_final.spef``. Capacitance is scaled
as sign-off scales it, 1.12 times the extraction at the slow corner and 0.88
times at the fast one.

1 Cause
-------

The old values came from run 15's tree, whose 1,037 fitted nets had no wide
rule and were two thirds leaf nets, and their resistance is the sum of each
net's extracted resistors, which puts the via stack of every pin in series. On release
1.1's tree 97% of each clock path's Steiner length lies on the 117 wide-rule
trunk nets (chain, upper, region and tap), whose extracted capacitance is
0.12 to 0.17 fF/um and whose wire delay is that of 0.94 ohm/um, so the old
0.170 fF/um and 2.135 ohm/um made every trunk stage slow.

The latest sink is ``u_vector_select.prev_tap_index[1]`` on every side. Two
stages of its clock path show the difference, first with the old values,
then with the new ones, then routed:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        1    0.100    0.051    0.206    0.389 ^ clock_trunk_chain1/X (sg13g2_buf_16)
        1    0.084    0.050    0.153    0.335 ^ clock_trunk_chain1/X (sg13g2_buf_16)
        1    0.067    0.045    0.136    0.315 ^ clock_trunk_chain1/X (sg13g2_buf_16)
        3    0.219    0.100    0.358    1.789 ^ clock_upper1_4/X (sg13g2_buf_16)
        3    0.186    0.096    0.251    1.406 ^ clock_upper1_4/X (sg13g2_buf_16)
        3    0.230    0.112    0.266    1.347 ^ clock_upper1_4/X (sg13g2_buf_16)

Each of the five chain stages read about 0.07 ns slow with the old values.

2 Fit
-----

The fit takes the 3,428 nets of the ``clk_video`` tree in func, from the
port to the 6,326 sinks (6,314 registers and 12 SRAM clock pins), found from
the clock path of each sink. The insertion delay is a sum of stage delays
along a path, so each net counts once for every sink that it feeds. A fit
per net would be ruled by the 2,988 short gate and leaf nets, whose per-um
figures are set by pin access and via stacks and say little about the trunk
that carries most of the delay. Table 1 gives the extracted figures per
level, per um of the estimator's Steiner length, on release 1.1.

.. table:: Table 1. Extracted clock nets of release 1.1 by level, slow corner (run 19c)

   ======  =====  =========  ==========  =========  ==========
   Level   Nets   Rule       Steiner     Extracted  Resistors
                             length a    C          summed
                             path (um)   (fF/um)    (ohm/um)
   ======  =====  =========  ==========  =========  ==========
   Port    1      default    22          0.098      4.12
   Chain   5      wide       2,119       0.116      0.84
   Upper   11     wide       3,904       0.166      1.05
   Region  24     wide       466         0.134      1.38
   Tap     77     wide       341         0.139      2.17
   Branch  322    default    136         0.184      4.03
   Gate    1,500  default    8           0.185      9.80
   Leaf    1,488  default    18          0.805      17.21
   ======  =====  =========  ==========  =========  ==========

The Steiner length is the estimator's own, read as the wire capacitance of
an estimate with 1 fF/um on clock nets. A path crosses 7,014 um of it on
average. The capacitance is the extracted capacitance of the nets along all
paths over their Steiner length, coupling included as the timer grounds it.

The sum of a net's resistors is no measure of its delay, since the via
stacks at the loads hang off the path to each load. The resistance is
therefore fitted on wire delay. With the fitted capacitance and 1 ohm/um the
estimate gives 0.2656 ns of wire delay a path, summed over the nets from the
port to each sink, against 0.2498 ns routed. The estimated wire delay is
linear in resistance at a fixed capacitance, which gives 0.940 ohm/um. Table
2 gives the values.

.. table:: Table 2. Clock wire values per um of Steiner length

   =====================================  ==========  ============  ============
   Values                                 Resistance  Capacitance,  Capacitance,
                                          (ohm/um)    slow (fF/um)  fast (fF/um)
   =====================================  ==========  ============  ============
   Release 1.x, run 15's fit              2.135       0.1699        0.1335
   Release 2.0, fitted on release 1.1     0.940       0.1372        0.1078
   Fitted on release 1.0, for reference   0.906       0.1333        0.1047
   =====================================  ==========  ============  ============

The fast capacitance is the slow one times 0.88 / 1.12, as in
``flow/parasitics.tcl``. Resistance is the same at both corners. The fit is
made by ``scripts/clock_wire_fit.tcl`` on the routed database and the flow's
SPEF, which also writes the net table behind Table 1.

3 Results
---------

Table 3 compares the tree stage's estimate with the routed tree, both read
by ``scripts/clock_estimate.sh``, without derates.

.. table:: Table 3. clk_video arrivals (ns), tree stage estimate against routed tree (run 19c)

   ===============================  =======  =======  =======  =======  =======  =======
   Figure                           Slow,    Slow,    Slow,    Fast,    Fast,    Fast,
                                    old      refit    routed   old      refit    routed
   ===============================  =======  =======  =======  =======  =======  =======
   Latest register                  2.792    2.278    2.257    1.415    1.025    1.032
   Earliest register                2.414    2.000    1.979    1.212    0.896    0.883
   Register skew                    0.377    0.278    0.278    0.202    0.129    0.148
   Latest SRAM clock pin            2.528    2.062    2.010    1.275    0.923    0.935
   Earliest SRAM clock pin          2.354    1.931    1.907    1.188    0.870    0.857
   Each sink less routed, mean      +0.496   +0.037   --       +0.368   +0.020   --
   Each sink less routed, range     +0.333   -0.099            +0.250   -0.070
                                    +0.567   +0.099            +0.434   +0.058
   ===============================  =======  =======  =======  =======  =======  =======

At the slow corner the refit reads the latest register 0.020 ns and the
earliest 0.021 ns late, against 0.535 and 0.435 ns with the old values.

The refit also holds on release 1.0's routed tree, where the same placement
has its wide-rule nets drawn at the default width (Release 1.1, section 3).
There it reads the latest register 0.043 ns and the earliest 0.036 ns late
at the slow corner (2.278 against 2.235 ns and 2.000 against 1.964 ns).

4 Check
-------

``make clock-estimate`` runs ``scripts/clock_estimate.sh`` on the tree
stage's database with ``flow/release_2_0/parasitics.tcl`` and on the
release's final database with its SPEF, in func. It reads both databases as
they stand and does not run the flow. It fails when the latest or the
earliest register arrival at the slow corner differs by more than 0.1 ns,
when a sink is found on one side only, and when a file, an arrival or a
verdict is missing. The other rows of Table 3 are reported without a limit.

``make clock-estimate-old`` runs the same check with release 1.x's values,
the bad input, and passes only if the check fails on the latest arrival. On
run 19c it ended:

.. code-block:: text

   CLOCK ESTIMATE FAIL: slow latest arrival +0.535 ns, slow earliest arrival +0.435 ns (at most 0.1)

and ``make clock-estimate`` ended:

.. code-block:: text

   CLOCK ESTIMATE PASS: slow latest register arrival 2.278 ns estimated, 2.257 ns routed

The routed side rescales the ``*C_UNIT`` line of the flow's nominal SPEF
for each corner. An extraction of the same database with the kit's rules and
``adjust_rc`` at 1.12 and 0.88, as ``scripts/estimate_compare.tcl`` makes
it, gave every sink the same arrival within 0.1 ps.

5 Not checked
-------------

The following were not run or stay weak:

* The flow has not been run with the new values. The tree stage's repair of
  release 2.0 will see a tree about 0.5 ns earlier than release 1.1's did,
  and the port delays that count from the mean clock arrival move with it.
* The values were fitted and judged on one placement, routed twice
  (releases 1.0 and 1.1). Release 2.0's own tree has not been compared.
* The refit matches the sum along a path, not each level. On the latest
  sink's path the estimate is 0.074 ns late after the upper levels (1.155
  against 1.081 ns at ``clock_upper2_1``) and makes up 0.052 ns in the
  branch and gate stages, whose routed nets are heavier than their Steiner
  length gives. A tree with another share of trunk length would not cancel
  in the same way.
* Single sinks reach 0.099 ns from the routed tree at the slow corner,
  close to the limit, which the check holds only for the latest and
  earliest register.
* The kit's extraction rules hold one width per layer. Release 1.1's
  wide-rule nets extract with nearly the summed resistance of release 1.0's
  default-width ones (chain 0.839 against 0.840 ohm/um). Whether the
  extraction sees the 0.4 um width in resistance was not traced. Sign-off
  uses the same rules, so the estimate follows sign-off either way.
* The typical corner, the shift and bist modes and the ring and test clock
  trees were not compared. The global-route estimate, which uses the layer
  values, is unchanged and was not compared either.
* The bad input of the check is ``flow/parasitics.tcl`` itself, used as it
  stands, so no fault case was added to ``tests/cases``.

Runs
====

Every run that decided something has a row here and a record beside this
file. Slacks are at the slow corner (slow_1p08V_125C) in func mode, with 5%
derates and 0.26 ns setup uncertainty. The Clocks column says whether the
clocks were ideal or propagated through the built tree, and Parasitics
whether wires were estimated by the flow or extracted. Area is the
standard-cell area, macros aside.

.. table:: Table 1. Runs

   ====  ===========  ==========  ==========================  =============  =========  =========  ======  ========  =====  ==========  =====================================
   Run   Clocks       Parasitics  Design                      Stage reached  WNS (ns)   TNS (ns)   Hold    Overflow  DRC    Area (um2)  Record
   ====  ===========  ==========  ==========================  =============  =========  =========  ======  ========  =====  ==========  =====================================
   1     --           --          73ee5b9, 25/27/33 shifts    synthesis      not run    not run    --      --        --     592,023     synthesis-search-shifts.rst
                                                                                                                            623,904
                                                                                                                            664,432
   2     ideal        estimated   73ee5b9, 33 shifts          placement      -0.001     -0.001     --      not run   --     749,418     placement-first.rst
   3     ideal        estimated   feee463, 27 shifts          placement      -0.315     -0.727     --      not run   --     703,922     placement-first.rst
   4     --           --          3feffa5 to 7502586          mutants        --         --         --      --        --     --          mutants-yosys-reading.rst
   5     --           --          73ee5b9 and 3feffa5         bench          --         --         --      --        --     --          bench-first-integration.rst
   6     propagated   estimated   cbdf917                     clock tree     -1.349     --         -0.552  not run   --     --          clock-tree-and-global-route.rst
   7     propagated   estimated   12726d7                     global route   +0.003     --         -0.037  9,407     --     --          clock-tree-and-global-route.rst
   8     propagated   estimated   af53439                     global route   +0.002     --         +0.051  9,853     --     --          clock-tree-and-global-route.rst
   9     propagated   estimated   317d154                     global route   +0.027     --         +0.049  12,080    --     --          clock-tree-and-global-route.rst
   10    propagated   estimated   4d13ceb                     global route   +0.003     --         --      0         --     704,893     clock-tree-and-global-route.rst
   11    propagated   extracted   93b9e56                     sign-off       -2.472     -22        -0.120  0         5,795  846,460     first-signoff.rst
   12    propagated   extracted   4586294                     sign-off       -1.868     -24        -0.078  0         486    --          second-signoff.rst
   13    propagated   extracted   b57a5d7, run 12's routing   ECO, timing    -2.262     -25.7      -0.085  0         --     --          second-signoff.rst
   14    propagated   estimated   a1e399b, old tree           global route   +0.003     --         +0.008  39        --     --          third-signoff.rst
   15    propagated   extracted   1e87c82 to 68dc1fb          sign-off       +0.059     0          +0.004  0         0      897,397     third-signoff.rst
   16    propagated   estimated   f5b047a                     global route   +0.002     --         +0.050  6         --     --          fourth-signoff.rst
   16a   propagated   estimated   715cf71, run 15's netlist   global route   --         --         --      25        --     --          global-route-overflow.rst
   16b   propagated   estimated   5b4d782, run 15's netlist   global route   +0.055     --         +0.050  0         --     --          global-route-overflow.rst
   16c   propagated   estimated   3fd49b3, run 15's place     global route   -0.129     -0.5       +0.051  0         --     --          clock-tree-design.rst
   16d   propagated   estimated   4f622f8, run 15's place     global route   +0.001     --         +0.050  0         --     --          ring-clock-tree.rst
   16e   propagated   extracted   06aabf9, run 15's routing   ECO, part      +0.034     --         +0.010  --        --     --          electrical-eco.rst
   16f   propagated   estimated   ab3f095                     global route   +0.048     0.0        +0.051  0         --     --          fourth-signoff.rst
   17    propagated   extracted   b021925                     sign-off       -0.001     -0.001     -0.020  0         68     897,041     fourth-signoff.rst
   17e   propagated   extracted   bc76072, run 17's routing   ECO            --         --         --      --        --     --          fourth-signoff.rst
   18    propagated   extracted   85d94ab to bc76072          sign-off       +0.254     0          +0.056  0         0      897,188     fourth-signoff.rst
   18r   propagated   extracted   run 18's database           release        +0.254     0          +0.056  0         0      897,188     release-1.0.rst
   19t   propagated   extracted   run 18's database, ECO      sign-off       +0.265     0          +0.068  --        0      897,188     release-1.1.rst
   19a   propagated   extracted   9522e2a, a0996b9's 1.0      own checks     --         --         --      --        --     --          release-1.1.rst
   19    propagated   extracted   edcf42d, a0996b9's 1.0      sign-off       +0.265     0          +0.068  --        0      897,188     release-1.1.rst
   19r   propagated   extracted   run 19's database           release        +0.265     0          +0.068  --        0      897,188     release-1.1.rst
   19f   propagated   extracted   edcf42d, fresh clone        sign-off       +0.265     0          +0.068  --        0      897,188     release-1.1.rst
   19c   propagated   both        4af6f3f, fresh build        metal finish   not run    not run    --      --        --     --          clock-wire-refit.rst
   19h   propagated   extracted   4af6f3f, fresh 1.1 build    hand-off       --         --         --      --        --     --          handoff-repeat.rst
   20    propagated   estimated   c94861c to 2956c97          route, part    --         --         --      0         --     --          release-2.0.rst
   21    propagated   extracted   abf4c85, fresh clone        record         +0.135     0          +0.085  0         --     929,127     release-2.0.rst
   21r   propagated   extracted   126d2c9, run 21's database  release        +0.135     0          +0.085  0         0      929,127     release-2.0.rst
   21o   propagated   extracted   bd1333c, run 21's database  sign-off       +0.135     0          +0.085  0         0      929,127     release-2.0.rst
   21b   propagated   extracted   abf4c85, 4af6f3f's 1.1      sign-off       +0.265     0          +0.068  --        0      897,188     release-2.0.rst
   21c   propagated   extracted   abf4c85, 4af6f3f's 1.0      sign-off       +0.254     0          +0.056  0         0      897,188     release-2.0.rst
   21t   --           extracted   run 21's final database     extraction     --         --         --      --        --     --          release-2.0.rst
   21f   ideal        estimated   run 21's placement          placement      -9.769 to  --         --      --        --     --          release-2.0.rst
                                                                             +0.924
   22g   propagated   estimated   22d's placement, c9b345b    clock tree     --         --         --      --        --     --          release-2.0.rst
   22h   propagated   extracted   840af38, 22s's database     release, part  --         --         --      --        --     --          release-2.0.rst
   22d   propagated   extracted   2217d25 to ecd7003          ECO            +0.394     0          +0.101  0         --     --          release-2.0.rst
   22    propagated   extracted   ecd7003, 22d's placement    record         +0.371     0          +0.083  0         --     929,670     release-2.0.rst
   22s   propagated   extracted   840af38, fresh clone        sign-off       +0.371     0          +0.083  0         0      929,670     release-2.0.rst
   22b   propagated   extracted   b646af4, 3e51e73, 1.1       sign-off       +0.265     0          +0.068  --        0      897,188     release-2.0.rst
   22c   propagated   extracted   b646af4, 3e51e73, 1.0       sign-off       +0.254     0          +0.056  0         0      897,188     release-2.0.rst
   23a   propagated   estimated   d7062a7                     clock tree     --         --         --      --        --     --          input-rules.rst
   23b   propagated   estimated   1804d5a                     global route   +0.121     --         +0.051  --        --     --          input-rules.rst
   23    propagated   extracted   611434e                     ECO, round 1   -0.404     -0.4       +0.039  --        0      --          input-rules.rst
   23f   --           --          611434e                     mutants        --         --         --      --        --     --          input-rules.rst
   24p   --           --          611434e                     bench probe    --         --         --      --        --     --          input-rules.rst
   24    propagated   extracted   91b761a                     ECO            +0.336     0          +0.095  0         --     --          input-rules.rst
   24s   propagated   extracted   669d1b1, run 24's ECO       sign-off       +0.338     0          +0.075  0         --     --          input-rules.rst
   24r   propagated   extracted   126c953, run 24s's layout   sign-off       +0.338     0          +0.075  0         0      928,428     input-rules.rst
   25    propagated   extracted   c4b01f2, fresh clone        sign-off       +0.338     0          +0.075  0         0      928,428     input-rules.rst
   26    propagated   extracted   6c26db9, rebuilt            ECO, GDS       +0.336     0          +0.095  0         --     --          sram-antennas.rst
   27    propagated   extracted   e1998f5, run 26's tree      ECO, GDS       +0.401     0          +0.101  0         --     --          sram-antennas.rst
   27s   propagated   extracted   e1998f5, run 27's layout    sign-off       +0.401     0          +0.078  0         0      952,702     sram-antennas.rst
   28    propagated   extracted   run 27's ECO, margin        slew stage     +0.401     0          +0.101  0         --     --          sram-antennas.rst
   ====  ===========  ==========  ==========================  =============  =========  =========  ======  ========  =====  ==========  =====================================

Slacks of runs 6 to 10 and 16 to 16d and 16f are the flow's own after
repair, after the tree was built. Runs 16a to 16e were built from earlier
runs' databases as named, each for one change; 16e's hold is at the fast
corner, from the ECO's own view. Run 11's are sign-off's, at the slow corner with extracted
parasitics, and its DRC count is the markers of the kit's back-end rules
(detailed routing itself ended with none).

Runs 19t to 19 are release 1.1, the metal-only ECO on release 1.0's final
database, which has no global route of its own, so they have no overflow
figure. Run 19t tried it on run 18's database, run 19a stopped after its
own checks, run 19 is the signed-off run, and run 19f built the same commit
from an empty build folder. Hold is the worst of every mode
and corner. Run 19h wrote the hand-off views of a fresh build of release
1.1 twice before and twice after they were made to repeat, and ran no
sign-off.

Run 19c built commit 4af6f3f from an empty build folder to release 1.1's
final database, whose clock tree gave run 19's figures, and compared the
tree stage's clock estimate with that routed tree. Its Parasitics column
names both, and sign-off was not run on it.

Runs 20 to 21r are release 2.0. Run 20 built its first floorplans,
placements and clock trees in the main build folder, and was stopped during
routing once the faults it had shown were fixed. Run 21 built commit
abf4c85 from an empty build folder through finishing. Its sign-off step was
refused, because the command takes ``--record`` only in a run of its own,
so the record was written by a run of the timing, power, routing,
placement, size and bench checks on its database, which gives its figures
here. Run 21r then ran ``make signoff SIGNOFF_FLAGS=--release`` in the same
clone at commit 126d2c9, which adds the record and keeps every stage, and
run 21o ran the command again at bd1333c with the parasitics item pending. Runs
21b and 21c signed off releases 1.1 and 1.0 again at commit abf4c85, every
stage kept from a build at 4af6f3f.

Run 21f tried four ways of sizing the fanout trees on run 21's placement
(the range of placed worst slack is given), none kept. Run 22g tried the
row-gap rule of the clock tree hook on the clock tree stage alone. Run 22h
is the two release runs on run 22s's database, both stopped before their
end. Run 21t extracted ``spare_51_low`` of run 21's final database again with
the sign-off check's settings, in the router's path order and in others, to
trace the split of the parasitics check. Release 2.0's second build was
developed on run 22d, whose synthesis,
floorplan and placement run 22 kept and whose ECO is the figure given
(its last round, on the tree of run 21). Run 22 built the clock tree stage
onwards at ecd7003, and its record was written by a run of the timing,
power, routing, placement, size and bench checks and committed as 840af38.
Run 22s ran ``make signoff`` in a fresh clone of 840af38 with an empty build
folder, and its databases equal run 22's byte for byte through detailed
routing. Runs 22b and 22c signed off releases 1.1 and 1.0 with every stage
kept, first at b646af4 and again at 3e51e73, after their record rows were
completed.

The hand-off views of run 15 were traced on its final database, without a
new run of the flow (``handoff-views.rst``).

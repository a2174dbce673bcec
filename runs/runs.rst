Runs
====

Every run that decided something has a row here and a record beside this
file. Slacks are at the slow corner (slow_1p08V_125C) in func mode, with
ideal clocks, estimated parasitics, 5% derates and 0.26 ns setup
uncertainty. Area is the standard-cell area, macros aside.

.. table:: Table 1. Runs

   ====  ==========================  =============  =========  =========  ======  ========  =====  ==========  =====================================
   Run   Design                      Stage reached  WNS (ns)   TNS (ns)   Hold    Overflow  DRC    Area (um2)  Record
   ====  ==========================  =============  =========  =========  ======  ========  =====  ==========  =====================================
   1     73ee5b9, 25/27/33 shifts    synthesis      not run    not run    --      --        --     592,023     synthesis-search-shifts.rst
                                                                                                   623,904
                                                                                                   664,432
   2     73ee5b9, 33 shifts          placement      -0.001     -0.001     --      not run   --     749,418     placement-first.rst
   3     feee463, 27 shifts          placement      -0.315     -0.727     --      not run   --     703,922     placement-first.rst
   4     3feffa5 to 7502586          mutants        --         --         --      --        --     --          mutants-yosys-reading.rst
   5     73ee5b9 and 3feffa5         bench          --         --         --      --        --     --          bench-first-integration.rst
   ====  ==========================  =============  =========  =========  ======  ========  =====  ==========  =====================================

Hold, global-route overflow and DRC counts start with the first clock tree
and routing run, which has not been made yet.

First bench run on the integrated RTL
======================================

The first ``signoff run --only lock,design,bench`` on the integrated top
(commit 73ee5b9, 33 shifts) passed nine of the eleven runs:

.. code-block:: text

   fail run/test=bist: BENCH FAIL streams moved during BIST: 800 output cycles, 812 812 807 input beats
   fail run/test=review_cases: BENCH FAIL static label beside a ticker: model tile (0, 6) holds
        vector 0 layer 1, expected -6 and 2

Both were faults of the bench, not of the RTL or the model.

- bist: the bench judged the streams until its TAP poll saw the run done. The
  poll over the 10 MHz TAP came about 800 cycles after the engine had finished
  and the next frame had started. The streams are now judged over the run's
  known minimum length (four groups of 5,120 cycles), and the gap between the
  frames around the run must be at least that long (20,528 cycles measured).
- review_cases (R1): with a label over the whole tile row on a textured
  background, the lines of the ticker band without glyphs voted 0, so the tile
  never took the ticker's vector and the review situation did not arise. The
  label now covers one block row and the ticker the whole tile row.

The bench also had the shift count fixed at 33; it now reads SEARCH_SHIFTS
from the IDENTITY register at power-up. The following table gives the runs.

.. table:: Table 1. Bench runs

   =======  ============  =============  =================================
   Commit   Shifts        Runs passing   Frame cycles (1920x64)
   =======  ============  =============  =================================
   73ee5b9  33            9 of 11        61,472
   3feffa5  27            11 of 11       61,469
   =======  ============  =============  =================================

Not run here: gate-level simulation and coverage.

Mutants and the RTL as Yosys reads it
======================================

The first mutant run (``signoff run --only design,bench,mutants``, commit
3feffa5) drew no mutant. Its baseline simulates the RTL as Yosys reads it, and
every bench run failed there, although all eleven passed on the RTL itself:

.. code-block:: text

   error run: with no mutant on, run test=workload of topi_ovl_tb does not pass
   on the RTL as Yosys reads it: BENCH FAIL output mismatch, 8 beats wrong in frame 2
   mismatch frame 2 line 8 beat 848 at cycle 70513: expected 80200eb21379afd, got 80200eb219776c4

Cause. Three registers were written through a part select with a computed base
(``new_word[12*accum_tile[0] +: 12]`` in the tile state, and two alike in the
block state). Yosys turns such a write into a shift and writes it out as a part
select whose base is negative. By the standard a select of a 12-bit value at
base -12 reads as the value above twelve unknown bits. Verilator 5.046 reads it
as zero, which Icarus 13 does not:

.. code-block:: text

   value 12'habc, base -12      Verilator 0000ab      Icarus abcxxx

So on the Yosys reading the upper tile of every tile word was written as zero.
Tile 53 starts at beat 848 and tile 57 ends at beat 927, and the alpha
recursion carried the error three beats further. The flow maps the shift inside
Yosys and never goes through this form, so the synthesized netlist is not
thought to be affected, but it was not simulated to show that.

Fix. Each such write now runs over constant slices under an index compare
(commit 022752f). Each module was also read by Yosys and compared with the
RTL in Verilator over 200,000 cycles of random inputs, with no difference in
the blend, alpha, pixel test, vector select, window, tile state and block state.

The following table gives the mutant check before and after.

.. table:: Table 1. Mutant check

   ==============  ============================  ======================
   Commit          Baseline on Yosys's reading   Mutants caught
   ==============  ============================  ======================
   3feffa5         11 of 11 runs fail            none drawn
   022752f         11 of 11 runs pass            25 of 30 (85% needed),
                                                 control 17 of 20 (70%)
   7502586         11 of 11 runs pass            27 of 30, control 17 of 20
   ==============  ============================  ======================

At 022752f two survivors were in SAD units (a next-frame luma bit of the +6
unit and a carry of the +12 unit). The review_cases run gained tickers at +6
and +12 over flat areas with faint dots, with VOTE_MIN at 20 so that every
dot line's vote is needed, and both are caught at 7502586.

Three survivors of the draw over all modules remain, and no test at the ports
reaches them: bit 40 of the BIST compare of the block memories (it shows only
with a faulty memory, which the netlist BIST script is to cover), bit 13 of
the accumulator read capture in its hold state (the word is consumed in the
cycle after the capture, so the held value is never read), and the output
stage of the apply request synchronizer without its reset (the clock clears it
while any reset is held). The control draw's survivors are the guard of the
tile word register (``phase == VOTE_JUDGE`` stuck at 1), one group-mask bit of
the BIST enables and the BIST request synchronizer's polarity.

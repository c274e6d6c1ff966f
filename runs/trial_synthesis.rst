Trial synthesis and the choice of N_HYP
=======================================

We synthesized the complete RTL (commit e30b1c4) on both levels with the
flow's synthesis stage at N_HYP = 4, 8 and 12, and counted cells by unit with
buffers and ties left out. The loop units were not yet timing-closed at this
point, so their counts will move, but the N_HYP dependence sits almost wholly
in the correlator and the history, which did not change afterwards.

Results
-------

=====  ============  ============  =============  =============
N_HYP  ASAP7 cells   ASAP7 error   IHP cells      IHP error
=====  ============  ============  =============  =============
4      40,713        -11.5%        42,577         +41.9%
8      44,030        -4.3%         46,467         +54.9%
12     47,642        +3.6%         49,691         +65.6%
=====  ============  ============  =============  =============

Errors are against the planned 46,000 cells on ASAP7 and 30,000 on IHP. The
correlator takes 5,811 / 8,573 / 11,496 cells on ASAP7 and 5,909 / 8,971 /
11,850 on IHP at the three sizes, and the history 966 / 1,514 / 2,240 and
610 / 1,299 / 1,726.

Decision
--------

The larger of the two errors is smallest at N_HYP = 4 (41.9%, set by IHP), so
N_HYP is 4 on both products. IHP stays far above its plan at every size. The
cause is the decision loop and its tails: at N_HYP = 8 the combiner, demapper
and LMS alone take 26,900 IHP cells, because IHP has no full-adder,
half-adder or majority cell, so every carry-save and prefix adder of the
multipliers is built from AND, OR and XOR cells. The specification restates
the planned size from these figures.

What was not run
----------------

These are synthesis counts only. Timing, scan and placement of the three
sizes were not compared.

Placed timing of the trial netlist
==================================

Placed timing is read after detailed placement at the slow corner, with the
placement parasitics estimate, ideal clocks, scan flops, clock gates, 5%
derates and the specification's uncertainty. The target for the trial netlist
was a worst setup slack no worse than 5% of the period: -56 ps on ASAP7 and
-273 ps on IHP.

First placement (commit 8235e30)
--------------------------------

===============================  =========  ===========
Group, start unit to end unit    Endpoints  Worst (IHP)
===============================  =========  ===========
u_combiner to u_config           20         -1.709 ns
u_config to u_derotator0         20         -1.596
u_correlator to u_correlator     60         -1.148
u_config to u_derotator1         18         -0.635
u_combiner to u_demapper         6          -0.607
u_demapper to u_lms              20         -0.358
u_lms to u_combiner              59         -0.333
===============================  =========  ===========

At synthesis alone the same netlist read -0.367 ns (correlator) and +0.008 to
+0.107 ns (the configuration paths), so most of the loss was wire and
fanout. The IHP die is about 1.3 mm wide, and the layout picture showed the
configuration unit spread in a thin band across it. The worst path started at
a combiner register whose saturation flag of g drove 0.089 pF into a counter
compare in mrc_config:

::

    u_combiner.g9766/Q (sg13g2_sdfrbpq_1)          0.314
    u_combiner.g43/Y (sg13g2_nand2_1)       0.089  1.570
    ...
    u_config.g1474/Y (sg13g2_a21oi_1)              6.646
    slack (VIOLATED)                              -1.709

On ASAP7 the flow mode read -837 ps, all of it on paths from ``scan_en``,
which the flow mode then timed at the functional period. The functional mode
read -78 ps, in the correlator.

Fixes
-----

* The placement stages time in the functional mode. The flow mode, which
  leaves ``scan_en`` free for hold repair of the shift paths, is kept for the
  stages after the clock tree.
* mrc_config: a down-counter with a registered start flag replaces two 13-bit
  counters, each derotator registers its own phase select, and the energy sums
  carry into their upper bits a cycle later.
* mrc_combiner registers the saturation flag of g.
* mrc_correlator registers its accumulator operands and compares the metrics
  in a stage of its own. The decision takes one more cycle, while the input is
  stalled anyway.
* The loop keeps per-consumer copies of the decision register and of h, held
  apart in synthesis by ``mrc_register``.

Result
------

=========  ==================  ======================  ======================
Level      WNS before          WNS after the fixes     with setup repair
                               (commit e7e192e)        (commit 1e5b2e0)
=========  ==================  ======================  ======================
mrc_ihp    -1.709 ns           -0.140 ns               -0.049 ns
mrc_asap7  -135 ps (func)      +32.2 ps                +25.6 ps
=========  ==================  ======================  ======================

A later rewrite of one always_comb block in mrc_lms for Icarus (commit
6946687) changed no logic, but the IHP placement then read -0.323 ns, over
the target. The IHP margin had already moved by up to 0.5 ns between
placement runs of nearly equal netlists. Commit 1e5b2e0 therefore runs one
pass of ``repair_timing -setup`` in the func mode at the end of the resize
stage. On IHP it inserted 4 buffers and resized 5 cells, and on ASAP7 it
resized one cell. All ASAP7 cells are still RVT.

The worst IHP path after repair runs inside the LMS, from a register with a
fanout of 5 through four placement buffers into the error difference and its
saturation. Hold was not timed, because the clock tree is not built.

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

Result (commit 46f1129)
-----------------------

=========  ==================  ==================
Level      WNS before          WNS after
=========  ==================  ==================
mrc_ihp    -1.709 ns           -0.140 ns
mrc_asap7  -135 ps (func)      +33 ps
=========  ==================  ==================

These are the engineering runs of the change. The table of runs gives the
figures of the flow's own run on the committed tree. The IHP margin moved by
up to 0.5 ns between placement runs of nearly equal netlists, so it may not
hold from run to run. No timing repair was run at placement; the figures
are before any resizing for setup.

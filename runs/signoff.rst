Full sign-off on the routed layouts
===================================

``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit c031528 with an empty HOME and no build folder. It built both levels
side by side from synthesis to GDS (1 h 40 min), judged each with the
``signoff`` command and the project's own checks, built ASAP7's leakage ECO,
judged it, and wrote both levels' hand-off views. The figures below are from
that run (``runs/signoff.csv``, ``build/signoff/summary.txt``). The same
clone, pulled to commit 7bbd05e (the leakage ECO's row in
``signoff/pending``), then ran ``make -j2 signoff THREADS=8`` again, which
redid only the sign-off runs, the leakage ECO and the hand-off views.

Verdicts of the clean run:

=================  ====================================================  =========================
Configuration      signoff                                               Own checks
=================  ====================================================  =========================
mrc_asap7          SIGNOFF PASS, 26 passed                               scan shift, four-state,
                                                                         targets, hand-off: pass
mrc_ihp            SIGNOFF PASS, 27 passed                               scan shift, four-state,
                                                                         targets, hand-off: pass
mrc_asap7_leakage  SIGNOFF FAIL, 26 passed, frozen stopped (see below)   Vt mix: pass
=================  ====================================================  =========================

The lock check was not applicable in the clone, which has no locked limits
beside it.

Release
-------

``signoff run --release`` then ran on the clean run's build, from the working
checkout next to the locked limits, so that the lock check compared them.
mrc_asap7 gave SIGNOFF PASS (28 passed, lock among them) and mrc_ihp SIGNOFF
PASS (29 passed). mrc_asap7_leakage gave SIGNOFF FAIL: 28 checks passed,
lock among them, and the frozen check stopped as in the sign-off run, which a
release does not accept as open.

Timing
------

Slack in ns, extracted afresh by sign-off, with the slow corner at maximum
and the fast one at minimum RC (IHP: the nominal rules' capacitance times
1.12 and 0.88).

==========================  ==========================  ==========================
Mode and check              mrc_asap7 (SS / TT / FF)    mrc_ihp (slow / typ / fast)
==========================  ==========================  ==========================
func setup                  +0.007 / +0.284 / +0.356    +0.154 / +1.372 / +1.914
func hold                   +0.015 / +0.013 / +0.005    +0.208 / +0.126 / +0.061
shift setup                 +4.685 / +4.960 / +5.117    +17.07 / +19.89 / +21.14
shift hold                  +0.015 / +0.013 / +0.005    +0.208 / +0.126 / +0.061
Clock latency, skew         0.344, 0.045                1.644, 0.304
==========================  ==========================  ==========================

The ASAP7 worst setup path runs through the decision loop, from the LMS
weight register into the combiner's product, both behind the loop's clock
gate (14 cells between the flops)::

    u_lms.d[43]/CLK (SDFHx1_ASAP7_75t_R)                        0.3717 ^
    u_lms.d[43]/QN (SDFHx1_ASAP7_75t_R)               0.1236    0.4953 v
    place2817/Y (BUFx6f_ASAP7_75t_R)                  0.0614    0.5566 v
    ...
    u_combiner.g5542/Y (XOR2x2_ASAP7_75t_R)           0.0513    1.3861 ^
    u_combiner.yi_cut[139]/D (SDFHx1_ASAP7_75t_R)               1.3861 ^
    clkbuf_leaf_160_loop_clk/Y (BUFx8_ASAP7_75t_R)              1.4311 ^
    clock uncertainty                                -0.0330    1.3982
    clock reconvergence pessimism                     0.0298    1.4281
    library setup time                               -0.0350    1.3931
    slack (MET)                                                 0.0070

The IHP worst setup path runs inside the combiner, from a cut register of the
combined energy through its sum into the overflow flag (20 cells between the
flops). Launch and capture are leaves of the same branch of the loop's gate::

    u_combiner.g_cut[47]/CLK (sg13g2_sdfrbpq_2)                 1.7751 ^
    u_combiner.g_cut[47]/Q (sg13g2_sdfrbpq_2)         0.3761    2.1512 ^
    rebuffer16660/X (sg13g2_buf_2)                    0.2188    2.3700 ^
    ...
    u_combiner.g_sum_reg.u_g_sum.g5/X (sg13g2_xor2_1) 0.1490    6.0509 v
    u_combiner.g9204/Y (sg13g2_nor4_2)                0.3184    6.3693 ^
    u_combiner.g9205/Y (sg13g2_nand2_2)               0.1218    6.4911 v
    u_combiner.g_over/D (sg13g2_sdfrbpq_1)                      6.4915 v
    clkbuf_leaf_321_loop_clk/X (sg13g2_buf_8)                   7.0488 ^
    clock uncertainty                                -0.1650    6.8848
    clock reconvergence pessimism                     0.1176    7.0024
    library setup time                               -0.3568    6.6456
    slack (MET)                                                 0.1542

The path of the earlier IHP miss, from the configuration unit into the
correlator, is gone since the compares were registered (design review R9),
and the LMS update path behind ``u_config.reg_mu`` was cleared by the ECO,
which read -17.4 ps on the slow corner's scaled extraction (3 endpoints) and
upsized one cell (runs/outline_closure.rst).

Congestion
----------

Global route overflowed on no layer at the end. IHP needed the router's extra
iterations to remove the overflow of the first pass. The last report of each
level (``build/LEVEL/reports/5_1_grt_congestion.txt``):

=============  =====  ========  =============  =====  ========
ASAP7 layer    Usage  Overflow  IHP layer      Usage  Overflow
=============  =====  ========  =============  =====  ========
M2             43.4%  0         Metal2         63.7%  0
M3             28.2%  0         Metal3         59.6%  0
M4             11.2%  0         Metal4         20.7%  0
M5             0.5%   0         Metal5         15.7%  0
M6, M7         0.0%   0
=============  =====  ========  =============  =====  ========

Detailed routing ended with no violation on either level: ASAP7 in 25
minutes, IHP in 32 minutes, side by side at 8 threads each. IHP's antenna
repair left 60 diodes in the final layout.

Drop and power
--------------

=====================  ==================  ==================
Figure                 mrc_asap7           mrc_ihp
=====================  ==================  ==================
Power, workload        10.02 mW            54.95 mW
Clock power            3.79 mW             19.84 mW
Leakage                0.0063 mW           0.0112 mW
Drop, VDD / VSS        1.780% / 1.789%     0.438% / 0.430%
Worst drop             12.5 mV             5.25 mV
=====================  ==================  ==================

The activity of every power figure comes from sign-off's workload run on the
final netlist, at the signed-off period and without cell delays, so glitch
power is left out. The feed points are one at each end of every top strap,
as the specification states. From the IR report of ASAP7's VSS rail and
IHP's VDD rail::

    Worstcase IR drop: 1.25e-02 V            Worstcase IR drop: 5.25e-03 V
    Percentage drop  : 1.79 %                Percentage drop  : 0.44 %

Leakage ECO
-----------

The closed ASAP7 layout holds RVT cells only, so the leakage ECO swapped no
cell (``0 swaps to a slower Vt kept in 0 batches``) and wrote a database
equal byte for byte to the closed one. Its sign-off passed every check but
one: the frozen check stopped with ``frozen.start is the final layout
itself``, because it compares a layout with its start and refuses the same
layout twice. That row stands in ``signoff/pending`` as a fault of the
command, and the comparison of the two databases in ``make
signoff-leakage`` stands in for it. Its leakage goal passed at the closed
layout's figure (0.0063189 mW against at most 0.006319 mW).

Not run or not judged
---------------------

* ASAP7 DRC ran on 36 of the die's 120 windows, as sign-off draws them, and
  12,507 markers in 19 rules that stock blocks break too are not judged.
  IHP's extra rules were left out, as a release does on a design of over
  10,000 cells, and density was not checked.
* ASAP7 has no antenna rules in the kit, and its LVS traced metal and vias to
  the cells' pins without extracting devices.
* Current density is not judged; the current files are in the run folder only.
* Glitch power is left out, since the workload runs without cell delays.
* In the rtl check, 4 compare points on each level (of 14,069 on ASAP7 and
  13,579 on IHP) rest on 20,000 random cycles rather than a proof:
  ``u_config.hypothesis[2]``, ``u_config.hypothesis[3]``,
  ``u_demapper.held_g[17]`` and one more.

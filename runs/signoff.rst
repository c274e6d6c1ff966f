Full sign-off on the routed layouts
===================================

The release run of release 1.1 was ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a fresh clone of commit 0d02041 with an empty
HOME and no build folder. It built both levels side by side from synthesis to
GDS, judged each with the ``signoff`` command and the project's own checks,
built ASAP7's leakage ECO, judged it, and wrote both levels' hand-off views.
While it ran, the clone was pulled to later commits: to eb89e24 before its
leakage ECO started again, and to e626929 before its hand-off views. The
commits between change only the leakage ECO's scripts, the hand-off source,
the documents and a CI target, so no stage before the ECO had other inputs.
The ECO's first start in that run, with the scripts of commit c105b94, was
stopped by hand in round 1 (attempt 2 in ``leakage_recovery.rst``), and the
next step of ``make signoff`` built it again with those of eb89e24. The
figures below are from that run (``runs/signoff.csv``,
``build/signoff/summary.txt``).

Verdicts of the release run:

=================  ====================================================  =========================
Configuration      signoff                                               Own checks
=================  ====================================================  =========================
mrc_asap7          SIGNOFF PASS, 26 passed                               scan shift, four-state,
                                                                         targets, hand-off: pass
mrc_ihp            SIGNOFF PASS, 27 passed                               scan shift, four-state,
                                                                         targets, hand-off: pass
mrc_asap7_leakage  not run: the leakage ECO stopped in round 2 and       leakage ECO: fail
                   wrote no database                                     (leakage_recovery.rst)
=================  ====================================================  =========================

The lock check was not applicable in the clone, which has no locked limits
beside it.

Release
-------

``signoff run --release`` then ran on the release run's build, from a
checkout next to the locked limits, so that the lock check compared them.
mrc_asap7 gave SIGNOFF PASS (28 passed, lock among them) and
mrc_ihp SIGNOFF PASS (29 passed). mrc_asap7_leakage gave SIGNOFF FAIL: 6 checks
passed, lock among them, and 25 failed, since there is no ECO database for
the netlist, layout and timing checks to read (``there is no file
build/mrc_asap7/7_leakage.odb``).

Compared with the clean run of release 1.0 (commit c031528), no stage's
input changed, yet the layouts differ from the clock tree on. Setup at SS
moved from +7.0 to +18.8 ps on ASAP7 and from +0.154 to +0.159 ns on IHP, and
the record check passed within its 2%.

Timing
------

Slack in ns, extracted afresh by sign-off, with the slow corner at maximum
and the fast one at minimum RC (IHP: the nominal rules' capacitance times
1.12 and 0.88).

==========================  ==========================  ==========================
Mode and check              mrc_asap7 (SS / TT / FF)    mrc_ihp (slow / typ / fast)
==========================  ==========================  ==========================
func setup                  +0.019 / +0.285 / +0.359    +0.159 / +1.362 / +1.909
func hold                   +0.016 / +0.011 / +0.005    +0.188 / +0.113 / +0.061
shift setup                 +4.703 / +4.976 / +5.136    +17.03 / +19.86 / +21.15
shift hold                  +0.016 / +0.011 / +0.005    +0.188 / +0.113 / +0.061
Clock latency, skew         0.342, 0.044                1.643, 0.313
==========================  ==========================  ==========================

The ASAP7 worst setup path runs through the decision loop, from the LMS
weight register into the combiner's product, both behind the loop's clock
gate (14 cells between the flops)::

    u_lms.d[43]/CLK (SDFHx1_ASAP7_75t_R)                        0.3681 ^
    u_lms.d[43]/QN (SDFHx1_ASAP7_75t_R)               0.1228    0.4909 v
    place2817/Y (BUFx6f_ASAP7_75t_R)                  0.0618    0.5527 v
    ...
    u_combiner.g5542/Y (XOR2x2_ASAP7_75t_R)           0.0513    1.3720 ^
    u_combiner.yi_cut[139]/D (SDFHx1_ASAP7_75t_R)               1.3720 ^
    clkbuf_leaf_160_loop_clk/Y (BUFx8_ASAP7_75t_R)              1.4291 ^
    clock uncertainty                                -0.0330    1.3963
    clock reconvergence pessimism                     0.0296    1.4258
    library setup time                               -0.0350    1.3909
    slack (MET)                                                 0.0188

The IHP worst setup path runs inside the combiner, from a cut register of the
combined energy through its sum into the overflow flag (22 cells between the
flops)::

    u_combiner.g_cut[48]/CLK (sg13g2_sdfrbpq_2)                 1.7765 ^
    u_combiner.g_cut[48]/Q (sg13g2_sdfrbpq_2)         0.4120    2.1885 v
    ...
    u_combiner.g_over/D (sg13g2_sdfrbpq_1)                      6.4896 v
    u_combiner.g_over/CLK (sg13g2_sdfrbpq_1)                    7.0522 ^
    clock uncertainty                                -0.1650    6.8872
    clock reconvergence pessimism                     0.1176    7.0047
    library setup time                               -0.3562    6.6486
    slack (MET)                                                 0.1590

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

Detailed routing ended with no violation on either level: ASAP7 in 28
minutes, IHP in 36 minutes, side by side at 8 threads each. IHP's antenna
repair left 61 diodes in the final layout.

Drop and power
--------------

=====================  ==================  ==================
Figure                 mrc_asap7           mrc_ihp
=====================  ==================  ==================
Power, workload        10.02 mW            54.95 mW
Clock power            3.79 mW             19.84 mW
Leakage                0.0063 mW           0.0112 mW
Drop, VDD / VSS        1.783% / 1.791%     0.438% / 0.430%
Worst drop             12.5 mV             5.26 mV
=====================  ==================  ==================

The activity of every power figure comes from sign-off's workload run on the
final netlist, at the signed-off period and without cell delays, so glitch
power is left out. The feed points are one at each end of every top strap,
as the specification states. From sign-off's drop items::

    drop/VSS  1.7913 % (at most 3), 12.5 mV at clkbuf_3_5__f_clk_regs (98.334, 38.34)
    drop/VDD  0.43833 % (at most 3), 5.26 mV at u_demapper.held_i[0] (1281.65, 495.671)

Leakage ECO
-----------

The leakage ECO ran in the release run and stopped in round 2 of its
rounds, with 199 guard failures and none of them near a resized cell. It
wrote no database, so ``make signoff-leakage`` did not reach the ``signoff``
command, and ``make signoff`` ended with an error on the two steps (exit
status 2 after 133 minutes). ASAP7's hand-off views were written from the
closed layout. ``leakage_recovery.rst`` records the three attempts, the
figures of the best round and what limits the recovery.

Not run or not judged
---------------------

* ASAP7 DRC ran on 36 of the die's 120 windows, as sign-off draws them, and
  12,530 markers in 18 rules that stock blocks break too are not judged.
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

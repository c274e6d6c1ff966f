Full sign-off on the routed layouts
===================================

The release run of release 1.1 was ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a fresh clone of commit ccd49f0 with an empty
HOME and no build folder. It built both levels side by side from synthesis to
GDS, judged each with the ``signoff`` command and the project's own checks,
built ASAP7's leakage ECO, judged it, and wrote both levels' hand-off views,
in 72 minutes with exit status 0. While ASAP7 was being signed off, the clone
was pulled to commit 002198c, before its leakage ECO started. The four
commits between change only the leakage ECO's scripts (the router's check of
the closed layout moved to a session that has not extracted, markers sending
cells back, the finish session's output name) and the hand-off source (ASAP7
hands off the ECO's database), so no stage before the ECO had other inputs.
The figures below are from that run (``runs/signoff.csv``,
``build/signoff/summary.txt``).

Verdicts of the release run:

=================  ====================================================  =========================
Configuration      signoff                                               Own checks
=================  ====================================================  =========================
mrc_asap7          SIGNOFF PASS, 26 passed                               scan shift, four-state,
                                                                         targets: pass
mrc_asap7_leakage  SIGNOFF PASS, 27 passed (frozen and goals among       leakage ECO, Vt mix,
                   them)                                                 hand-off: pass
mrc_ihp            SIGNOFF PASS, 27 passed                               scan shift, four-state,
                                                                         targets, hand-off: pass
=================  ====================================================  =========================

The lock check was not applicable in the clone, which has no locked limits
beside it.

Release
-------

``signoff run --release`` then ran on the release run's build, from a
checkout of 002198c next to the locked limits, so that the lock check
compared them, each with its own ``--out`` folder. mrc_asap7 gave SIGNOFF
PASS (28 passed, lock and record among them), mrc_asap7_leakage SIGNOFF PASS
(29 passed, lock, frozen, goals and record among them) and mrc_ihp SIGNOFF
PASS (29 passed).

Compared with the clean run of release 1.0 (commit c031528) and the first
release run of 1.1 (commit 0d02041), no stage's input changed, yet the
layouts differ from the clock tree on. Setup at SS read +7.0, +18.8 and now
+14.1 ps on ASAP7, and +0.154, +0.159 and +0.158 ns on IHP; the record check
passed within its 2% each time.

Confirmation run of the tag
---------------------------

Since the release run's clone was pulled while it ran, the tagged commit
(``v1.1``) was built once more the same way, ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a fresh clone with an empty HOME and no pull:
67 minutes, exit status 0. mrc_asap7 SIGNOFF PASS (26), mrc_asap7_leakage
SIGNOFF PASS (27; 244 cells resized, 0 nets rerouted, 0 cells moved, leakage
0.0062774 mW against the closed 0.0063194 mW) and mrc_ihp SIGNOFF PASS (27),
with scan shift, four-state, targets, Vt mix and hand-off passing. Its
layouts differ from the release run's from the clock tree on: ASAP7 setup at
SS +11.4 ps and hold at FF +5.0 ps, IHP setup at slow +0.156 ns and hold at
fast +0.062 ns. ``signoff run --release`` of the three configurations on
that build, from a checkout of the tag next to the locked limits:
mrc_asap7 SIGNOFF PASS (28), mrc_asap7_leakage SIGNOFF PASS (29) and mrc_ihp
SIGNOFF PASS (29), the record check within 2% of the release run's figures.
The README's figures stay those of the release run.

Timing
------

Slack in ns, extracted afresh by sign-off, with the slow corner at maximum
and the fast one at minimum RC (IHP: the nominal rules' capacitance times
1.12 and 0.88).

==========================  ==========================  ==========================
Mode and check              mrc_asap7 (SS / TT / FF)    mrc_ihp (slow / typ / fast)
==========================  ==========================  ==========================
func setup                  +0.014 / +0.283 / +0.356    +0.158 / +1.353 / +1.902
func hold                   +0.018 / +0.011 / +0.005    +0.198 / +0.119 / +0.062
shift setup                 +4.689 / +4.959 / +5.119    +17.27 / +19.99 / +21.15
shift hold                  +0.018 / +0.011 / +0.005    +0.198 / +0.119 / +0.062
Clock latency, skew         0.344, 0.046                1.644, 0.306
==========================  ==========================  ==========================

The leakage ECO's database gives the same func figures and hold, and shift
setup of +4.748 / +5.009 / +5.162 ns (``leakage_recovery.rst``).

==========================  ==========================  ==========================
==========================  ==========================  ==========================

The ASAP7 worst setup path runs through the decision loop, from the LMS
weight register into the combiner's product, both behind the loop's clock
gate (14 cells between the flops). It is the same in the closed layout and
after the ECO; one of its buffers (``place1958``) is a BUFx2 in both::

    u_lms.d[39]/CLK (SDFHx1_ASAP7_75t_R)                        0.3675 ^
    u_lms.d[39]/QN (SDFHx1_ASAP7_75t_R)               0.1192    0.4867 ^
    place2822/Y (BUFx6f_ASAP7_75t_R)                  0.0654    0.5521 ^
    ...
    u_combiner.g4793/Y (XNOR2x2_ASAP7_75t_R)          0.0452    1.3846 ^
    u_combiner.yi_cut[68]/D (SDFHx1_ASAP7_75t_R)                1.3847 ^
    u_combiner.yi_cut[68]/CLK (SDFHx1_ASAP7_75t_R)              1.4371 ^
    clock uncertainty                                -0.0330    1.4041
    clock reconvergence pessimism                     0.0297    1.4339
    library setup time                               -0.0351    1.3988
    slack (MET)                                                 0.0141

The IHP worst setup path runs inside the combiner, from a cut register of the
combined energy through its sum into the overflow flag (22 cells between the
flops)::

    u_combiner.g_cut[48]/CLK (sg13g2_sdfrbpq_2)                 1.7780 ^
    u_combiner.g_cut[48]/Q (sg13g2_sdfrbpq_2)         0.4123    2.1903 v
    ...
    u_combiner.g_over/D (sg13g2_sdfrbpq_1)                      6.4914 v
    u_combiner.g_over/CLK (sg13g2_sdfrbpq_1)                    7.0534 ^
    clock uncertainty                                -0.1650    6.8884
    clock reconvergence pessimism                     0.1177    7.0060
    library setup time                               -0.3564    6.6496
    slack (MET)                                                 0.1582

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

Detailed routing ended with no violation on either level: ASAP7 in 16
minutes, IHP in 25 minutes, side by side at 8 threads each. IHP's antenna
repair left 63 diodes in the final layout.

Drop and power
--------------

=====================  ==================  ==================
Figure                 mrc_asap7           mrc_ihp
=====================  ==================  ==================
Power, workload        10.01 mW            54.93 mW
Clock power            3.79 mW             19.83 mW
Leakage                0.0063 mW           0.0112 mW
                       (ECO: 0.0062776)
Drop, VDD / VSS        1.777% / 1.787%     0.438% / 0.430%
Worst drop             12.5 mV             5.26 mV
=====================  ==================  ==================

The activity of every power figure comes from sign-off's workload run on the
final netlist, at the signed-off period and without cell delays, so glitch
power is left out. The feed points are one at each end of every top strap,
as the specification states. From sign-off's drop items::

    drop/VSS  1.787 % (at most 3), 12.5 mV at clkbuf_3_5__f_clk_regs (98.334, 38.34)
    drop/VDD  0.43833 % (at most 3), 5.26 mV at u_demapper.held_i[0] (1281.65, 495.671)

Leakage ECO
-----------

The leakage ECO ran in the release run in 16 minutes: 245 cells selected,
two sent back for markers of the router's check in round 1, and 243 resized
after round 2, with no net rerouted and no guard failure. Its sign-off gave
SIGNOFF PASS with the frozen check's 13 items at 0 changes (cells moved,
added and removed 0, nets rerouted 0, cells resized 243) and leakage
0.0062776 mW against the goal of at most 0.006284 mW. ASAP7's hand-off views
were written from that database. ``leakage_recovery.rst`` records the four
attempts and the figures before and after.

Not run or not judged
---------------------

* ASAP7 DRC ran on 36 of the die's 120 windows, as sign-off draws them, and
  12,514 markers in 19 rules that stock blocks break too are not judged, on
  the closed layout and on the ECO's alike.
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

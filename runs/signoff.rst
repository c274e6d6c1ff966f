Full sign-off on the routed layouts
===================================

The release run of release 1.2 was ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a fresh clone of commit d15d77b with an empty
HOME and no build folder, with no pull while it ran. It built both levels
side by side from synthesis to GDS, judged each with the ``signoff`` command
and the project's own checks, built ASAP7's leakage ECO, judged it, and wrote
both levels' hand-off views, in 178 minutes with exit status
0. The figures below are from that run (``build/signoff/summary.txt``).
IHP was built and signed off again afterwards on commit 6ad655f, with its
top straps at the die edges; its current figures, and ``runs/signoff.csv``'s
IHP rows, are from that run (section "IHP with the top straps at the die
edges").

Verdicts of the release run:

=================  ====================================================  =========================
Configuration      signoff                                               Own checks
=================  ====================================================  =========================
mrc_asap7          SIGNOFF PASS, 26 passed                               scan shift, four-state,
                                                                         targets: pass
mrc_asap7_leakage  SIGNOFF PASS, 27 passed (frozen and goals among       leakage ECO, Vt mix,
                   them)                                                 targets, hand-off: pass
mrc_ihp            SIGNOFF PASS, 27 passed                               scan shift, four-state,
                                                                         targets, hand-off: pass
=================  ====================================================  =========================

The lock check was not applicable in the clone, which has no locked limits
beside it.

Release
-------

``signoff run --release`` then ran on the release run's build, from a
checkout of d15d77b next to the locked limits, with the release run's
``runs/signoff.csv``, so that the lock and record checks compared them, each
configuration with its own ``--out`` folder: mrc_asap7 SIGNOFF PASS (28
passed, lock, goals and record among them), mrc_ihp SIGNOFF PASS (29 passed)
and mrc_asap7_leakage SIGNOFF PASS (29 passed, lock, frozen, goals and
record among them). The record check read every figure within its 2% of the
release run's.

Timing
------

Slack in ns, extracted afresh by sign-off, with the slow corner at maximum
and the fast one at minimum RC (IHP: the nominal rules' capacitance times
1.12 and 0.88). Clock latency is the mean arrival at the registers at the
slow corner, skew sign-off's.

==========================  ==========================  ==========================
Mode and check              mrc_asap7 (SS / TT / FF)    mrc_ihp (slow / typ / fast)
==========================  ==========================  ==========================
func setup                  +0.011 / +0.258 / +0.337    +0.030 / +1.435 / +1.974
func hold                   +0.024 / +0.013 / +0.004    +0.226 / +0.106 / +0.015
shift setup                 +4.677 / +4.984 / +5.158    +17.27 / +19.91 / +21.01
shift hold                  +0.024 / +0.013 / +0.004    +0.226 / +0.106 / +0.015
Clock latency, skew         0.544, 0.086                2.226, 0.508
==========================  ==========================  ==========================

The ASAP7 worst setup path runs in the LMS, from the loop's decision
register ``u_lms.d[9]`` into the phase detector's cut ``u_lms.pd_cut[20]``
(14 cells between the flops). It is launched on the loop gate's branch of
ungated registers, which four delay buffers balance against the bank
branches, and captured behind the bank gate of the error stage::

    u_gate_loop.u_icg/GCLK (ICGx1_ASAP7_75t_R)                  0.2376 ^
    delaybuf_14_clk/Y (BUFx12_ASAP7_75t_R)            0.0529    0.2905 ^
    ...
    u_lms.d[9]/CLK (SDFHx1_ASAP7_75t_R)                         0.5809 ^
    u_lms.d[9]/QN (SDFHx1_ASAP7_75t_R)                0.1205    0.7014 ^
    ...
    u_lms.pd_cut[20]/D (SDFHx1_ASAP7_75t_R)                     1.5607 ^
    u_lms.u_gate_error.u_clock_gate.u_icg/GCLK        0.0305    1.4737 ^
    u_lms.pd_cut[20]/CLK (SDFHx1_ASAP7_75t_R)                   1.6062 ^
    clock uncertainty                                -0.0330    1.5732
    clock reconvergence pessimism                     0.0334    1.6067
    library setup time                               -0.0346    1.5721
    slack (MET)                                                 0.0114

The IHP worst setup path runs inside the combiner, from a cut register of the
combined energy through its sum into the overflow flag (22 cells between the
flops), captured behind the bank gate of the sum. The gate's top buffer is
one of the two ``sg13g2_buf_8`` that the tree stage made of one
``sg13g2_buf_16`` above the fanout limit::

    u_combiner.g_cut[48]/CLK (sg13g2_sdfrbpq_2)                 2.3311 ^
    u_combiner.g_cut[48]/Q (sg13g2_sdfrbpq_2)         0.4102    2.7413 v
    ...
    u_combiner.g_over/D (sg13g2_sdfrbpq_1)                      7.1804 v
    u_combiner.u_gate_sum.u_clock_gate.u_icg/GCLK     0.2237    7.1961 ^
    clkbuf_0_u_combiner.sum_clk/X (sg13g2_buf_8)      0.2296    7.4258 ^
    u_combiner.g_over/CLK (sg13g2_sdfrbpq_1)                    7.6097 ^
    clock uncertainty                                -0.1650    7.4447
    clock reconvergence pessimism                     0.1336    7.5783
    library setup time                               -0.3675    7.2108
    slack (MET)                                                 0.0304

Congestion
----------

Global route overflowed on no layer at the end. The last report of each
level (``build/LEVEL/reports/5_1_grt_congestion.txt``):

=============  =====  ========  =============  =====  ========
ASAP7 layer    Usage  Overflow  IHP layer      Usage  Overflow
=============  =====  ========  =============  =====  ========
M2             41.2%  0         Metal2         63.7%  0
M3             28.5%  0         Metal3         59.3%  0
M4             13.9%  0         Metal4         20.9%  0
M5             0.5%   0         Metal5         17.2%  0
M6, M7         0.2%   0
=============  =====  ========  =============  =====  ========

Detailed routing ended with no violation on either level. The route stage
took 43 minutes on ASAP7 and 59 on IHP, side by side at 8 threads each. IHP's antenna repair left 68 diodes in the final layout.

Drop and power
--------------

=====================  ==================  ==================
Figure                 mrc_asap7           mrc_ihp
=====================  ==================  ==================
Power, workload        5.999 mW            35.816 mW
Clock power            2.134 mW            13.869 mW
Leakage                0.0065 mW           0.0115 mW
                       (ECO: 0.0064723)
Drop, VDD / VSS        1.208% / 1.345%     0.318% / 0.304%
Worst drop             9.41 mV             3.82 mV
=====================  ==================  ==================

The activity of every power figure comes from sign-off's workload run on the
final netlist, at the signed-off period and without cell delays, so glitch
power is left out. The feed points are one at each end of every top strap,
as the specification states. From sign-off's drop items::

    drop/VSS  1.345 % (at most 3), 9.41 mV at delaybuf_18_clk (96.498, 36.18)
    drop/VDD  0.31842 % (at most 3), 3.82 mV at clkbuf_leaf_58_clk_regs (1283.48, 336.872)

Leakage ECO
-----------

The leakage ECO ran in the release run in two rounds: 286 candidates, 243
selected after the guard's batches, two sent back in round 1 for M1 markers
of the router's check that their window check repeated, and 241 resized
after round 2, with no net rerouted and no guard failure. Its sign-off gave
SIGNOFF PASS with the frozen check's 13 items at 0 changes and leakage
0.0064723 mW against the closed 0.0065117 mW and the goal of at most
0.006486 mW. ASAP7's hand-off views were written from that database, with
the Vt mix before and after (100% RVT, 49,180 cells; 6,638.5 and 6,626.6
um2).

IHP with the top straps at the die edges
----------------------------------------

The IHP grid script laid its TopMetal1 straps without extending them to the
boundary, so in releases 1.1 and 1.2 every strap ended at the core, 6.9 to
7.4 um inside the south and north die edges (feed points at y = 8.34 and
1,072.74 um on VDD and 7.93 and 1,073.15 um on VSS, on a die 1,081.10 um
high), although the integration notes and the specification's Power grid
section have the chip join its straps to the block's at those edges. No
check compared the strap ends with the die. Commit 6ad655f extends the
TopMetal1 stripes to the boundary, writes the feed points again from the new
floorplan (y = 1.0 and 1,080.1 um on both rails), and adds to the targets
script a check that every strap on the pin layer of each supply net spans
the die. No ECO or metal patch was used: the layout is a new run of the flow
from synthesis, so no script or patch is left that it no longer needs.

The new check on three placed databases (``make LEVEL=... check
CHECK_DB=...``), each at global placement:

* the old flow (a checkout of commit 74ec21e, ``make LEVEL=mrc_ihp
  THREADS=4 build/mrc_ihp/3_2_gpl.odb``), judged by the new script::

    FAIL 0 of 17 TopMetal1 straps of VDD reach the south and north die edges; ends up to 7.36 um inside them
    FAIL 0 of 17 TopMetal1 straps of VSS reach the south and north die edges; ends up to 6.95 um inside them
    FAIL 34 feed points of VDD in signoff/mrc_ihp.toml differ from the 34 of this layout's straps
    FAIL 34 feed points of VSS in signoff/mrc_ihp.toml differ from the 34 of this layout's straps

  and every other target passed;
* IHP of commit 6ad655f (the sign-off run's ``3_2_gpl.odb``): 17 of 17
  straps per rail reach both edges, every target met;
* ASAP7 of the same tree (``make LEVEL=mrc_asap7 THREADS=3
  build/mrc_asap7/3_2_gpl.odb``): 11 of 11 M9 straps per rail, every target
  met.

The IHP sign-off run was ``make signoff-build-mrc_ihp THREADS=8
SIGNOFF_FLAGS=--record`` on a fresh clone of commit 6ad655f with an empty
HOME and no build folder, in 63 minutes on a machine faster than the release
run's (stage times in seconds: synthesis 92, global placement 265, tree 288,
global route 178, detailed route 1,238, ECO 808, final 76). It gave SIGNOFF
PASS with 27 checks passed, and the scan shift (8 chains of 548 to 549
flops), four-state, targets (17 of 17 TopMetal1 straps per rail at both
edges on ``6_final.odb``) and hand-off checks passed. The abstract LEF's
``VDD`` and ``VSS`` pins run from y = 0 to 1,081.1 um. ``signoff run
--release`` on that build, from a checkout of 6ad655f next to the locked
limits with the run's ``runs/signoff.csv``, gave SIGNOFF PASS with 29 checks
passed, the lock, goals and record among them.

=================================  ===============================  ===============================
Figure (signoff)                   release run of 1.2 (d15d77b)     IHP sign-off run (6ad655f)
=================================  ===============================  ===============================
func setup, slow / typ / fast      +0.030 / +1.435 / +1.974 ns      +0.048 / +1.433 / +1.973 ns
func hold, slow / typ / fast       +0.226 / +0.106 / +0.015 ns      +0.211 / +0.102 / +0.023 ns
shift setup, slow / typ / fast     +17.27 / +19.91 / +21.01 ns      +17.24 / +19.89 / +21.00 ns
Clock latency (slow / typ / fast)  2.226 / 1.415 / 0.952 ns         2.231 / 1.417 / 0.953 ns
Skew, slow                         0.508 ns                         0.507 ns
Drop, VDD / VSS                    0.318% / 0.304%                  0.324% / 0.310%
Worst drop                         3.82 mV                          3.88 mV
Power, workload / clock            35.816 / 13.869 mW               35.821 / 13.874 mW
Leakage                            0.0115 mW                        0.0115 mW
Cell area, utilization             845,997 um2, 61.9%               845,960 um2, 61.9%
Antenna diodes                     68                               69
=================================  ===============================  ===============================

The drop rose by 0.006 points on each rail, since the feed points now lie
7 um further from the core at both ends of every strap, and its worst
places are those of the release run::

    drop/VDD  0.32358 % (at most 3), 3.88 mV at clkbuf_leaf_58_clk_regs (1283.48, 336.872)
    drop/VSS  0.30983 % (at most 3), 3.72 mV at wire15328 (1280.6, 325.382)

Global route read func setup at slow -0.157 ns and flow-mode TNS -6049.877
ns, the figures of the working-tree build of release 1.2 (commit e2787b6);
the TopMetal1 straps carry no signal, so the stages saw the same placement
problem. Metal2 to Metal5 usage was 63.7%, 59.3%, 20.9% and 17.2%, with no
overflow. The worst setup path at slow is again the combiner's overflow
flag, from ``u_combiner.g_cut[71]`` (19 cells between the flops), captured
behind the bank gate of the sum::

    u_combiner.g_cut[71]/CLK (sg13g2_sdfrbpq_1)                 2.3506 ^
    u_combiner.g_cut[71]/Q (sg13g2_sdfrbpq_1)         0.4400    2.7906 ^
    ...
    u_combiner.g_over/D (sg13g2_sdfrbpq_1)                      7.1693 v
    u_combiner.u_gate_sum.u_clock_gate.u_icg/GCLK     0.2239    7.2046 ^
    clkbuf_0_u_combiner.sum_clk/X (sg13g2_buf_8)      0.2283    7.4330 ^
    u_combiner.g_over/CLK (sg13g2_sdfrbpq_1)                    7.6158 ^
    clock uncertainty                                -0.1650    7.4508
    clock reconvergence pessimism                     0.1345    7.5853
    library setup time                               -0.3675    7.2178
    slack (MET)                                                 0.0485

ASAP7 and its leakage ECO were not built again: their grid, inputs and
figures are the release run's.

Figures across rebuilds
-----------------------

Figures move between rebuilds of the same commit, on one machine and between
machines, although no stage's input differs, and the record check passed on
each rebuild. In release 1.1 the closed ASAP7 layout met setup at SS by
+7.0 ps in the clean run of release 1.0 (commit c031528), by +11.3 ps in a
clean build of ``v1.0`` on another machine of the same kind, by +18.8 ps in
the first release run of 1.1 (commit 0d02041), by +14.1 ps in its release
run and by +11.4 ps in a confirmation build of the tag without a pull. Hold
at FF read +4.8, +4.9, +5.1, +5.1 and +5.0 ps, IHP setup at slow +0.154,
+0.169, +0.159, +0.158 and +0.156 ns, and the closed ASAP7 leakage
0.0063189, 0.0063199, 0.0063193, 0.0063199 and 0.0063194 mW. After the
leakage ECO it read 0.0062771, 0.0062776 and 0.0062774 mW on the last three
builds. Those runs differed from the clock tree on.

In release 1.2, IHP was built twice from the same stage inputs at 8 threads
on one machine: in the working tree (commit a8b0d46 with the ECO change of
commit e2787b6, the same content as the release commit's flow) and in the
release run. The tree stage's timing report was the same; from global route
on the layouts differ (flow-mode TNS at global route -6049.877 against
-6049.832 ns). Sign-off read setup at slow +0.106 ns on the working-tree
layout and +0.030 ns on the release run's, hold at fast +0.023 and +0.015
ns, and power 35.816 mW on both. The ECO upsized six output and
configuration registers in one and five in the other. The IHP sign-off run of
commit 6ad655f, whose stages differ from those builds only in the TopMetal1
strap ends, read +0.048 ns and +0.023 ns.

Not run or not judged
---------------------

* ASAP7 DRC ran on 36 of the die's 120 windows, as sign-off draws them, and
  12,760 markers in 18 rules that stock blocks break too are not judged
  (M4.S.5 among them, ``router_check.rst``).
  IHP's extra rules were left out, as a release does on a design of over
  10,000 cells, and density was not checked.
* ASAP7 has no antenna rules in the kit, and its LVS traced metal and vias to
  the cells' pins without extracting devices.
* Current density is not judged; the current files are in the run folder only.
* Glitch power is left out, since the workload runs without cell delays.
* In the rtl check, 2 compare points on each level (of 14,147 on ASAP7 and
  13,654 on IHP) rest on 20,000 random cycles rather than a proof:
  ``u_config.hypothesis[2]`` and ``u_config.hypothesis[3]``.
* The rtl and equiv checks compare with ``scan_en`` at 0; the chains are
  checked by ``scripts/scan_shift.py``.

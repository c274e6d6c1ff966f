Leakage recovery on the closed ASAP7 layout
===========================================

The closed ASAP7 layout holds RVT cells only, so the leakage ECO takes cells
one drive step down where the guard of the specification ("Leakage recovery")
allows. This record covers the measurement before the ECO, four attempts,
and the sign-off of the fourth, which is the release's.

Measurement of the closed layout
--------------------------------

``make LEVEL=mrc_asap7 leakage-measure`` ran on the closed layout of the
clean run of commit c031528. Its reports are in ``runs/leakage/``:
``6_final_leakage.txt`` (leakage by family and drive at SS and TT, and the
prediction), ``6_final_slack_histogram.txt`` (endpoint slack from sign-off's
reports) and ``7_leakage_steps.txt`` (the allowed steps). The Liberty
averages give 118.3 uW at SS and 8.56 uW at TT. The largest contributors are
cells that have no allowed step::

    family                       drive    cells     leak SS nW     leak TT nW   share SS
    XNOR2x*_ASAP7_75t_R          2         6413        21034.4         1516.9     17.78%
    SDFHx*_ASAP7_75t_R           1         4523        16793.2         1223.7     14.20%
    XOR2x*_ASAP7_75t_R           2         3698        12172.1          884.9     10.29%
    AND2x*_ASAP7_75t_R           2         5281        11926.9          791.0     10.08%
    AO21x*_ASAP7_75t_R           1         6519        10401.5          791.0      8.79%

XNOR2x2 and XOR2x2 (10,111 cells) are one step above the smallest usable
cell of their family, but that step is refused, because XNOR2x1 and XOR2x1
are wider. Of the cells with an allowed step, 1,614 in all, 1,037 touch a
clock net and keep their masters.

Endpoint slack, func mode, from sign-off's reports of the closed layout::

    slack ps    func/SS/max  func/TT/max  func/FF/min
    0-5                   0            0            1
    5-10                  1            0          152
    10-20                 5            0          799
    20-30                16            0         2149
    30-50                58            0         2022
    50-100              441            0         2731
    100-200            1034            0         1240
    200-400            1370          217            4
    400+               6173         8881            0

The prediction took every cell with an allowed step, not kept, with 40 ps of
setup and 10 ps of hold through its pins one step down: 552 cells, 1.10% of
sign-off's leakage (0.0000693 mW of 0.0063189 mW). It was written into the
specification before the first ECO run, with the goal of at most 0.006284 mW.

Attempt 1
---------

The first full run (``make LEVEL=mrc_asap7 leakage`` at ``THREADS=8`` on the
build of commit c031528, ECO of commit dbc2c96) selected 469 of the 576
candidates on the closed extraction and routed them in round 1 (555 nets,
no router violation). Its timing then failed the guard on 170 items, nearly
all hold at FF on scan paths below the 10 ps margin, which lost 0.1 to 0.7 ps::

    func fast min worst 4.76 ps below the closed 4.85 ps
    func fast min endpoint u_lms.queue[4]/SI at 4.76 ps, was 5.03 ps
    func fast min endpoint u_combiner.y_q[17]/SI at 5.68 ps, was 6.30 ps
    shift typical min endpoint u_derotator0.i_rows[15]/SE at 9.37 ps, was 10.00 ps

The round sent back every resized cell that shared a net with any cell of a
failing path, the registers at its ends included: 97 cells, 83 of them
BUFx24 of the scan-enable tree, which drives the SE pins of those registers.
That left a projected 0.0062904 mW, short of the goal, and most of the
scan-enable buffers went back only because they drive a pin of the failing
path's register. The second round also rerouted the nets of the cells that
went back, so their wires were no longer the closed layout's. We stopped the
attempt there.

Attempt 2
---------

The ECO of commit c105b94 changed two things. Every round starts again from
the closed database with the cells still resized, so a cell that goes back
keeps the closed layout's wires. A failure sends back first the resized cells
on its path, the loads of its nets and the drivers of its gates' side inputs,
and only where none of those is resized, the cells that share a net with the
registers at its ends. Timed on attempt 1's round 1, that rule sends back 55
cells instead of 97.

Its run on the same build selected 465 cells. The rounds did not converge:

=====  =============  =============  ==============  ==========
Round  Cells resized  Nets rerouted  Guard failures  Sent back
=====  =============  =============  ==============  ==========
1      465            544            174             53
2      412            509            151             47
=====  =============  =============  ==============  ==========

In both rounds nearly all failures were hold at FF on scan paths within the
margin (72 endpoints in each mode in round 2), and the worst hold at FF stayed
at 4.77 ps against the closed 4.85 ps. In round 2, 44 of the 47 cells sent
back were buffers of the scan-enable tree, and most of them were found only
through the registers at the failing path's ends. The tree's 108 BUFx24 cells
drive nets that pass every flop, so rerouting them changes the wiring beside
the scan paths' short Q-to-SI nets. We stopped the attempt in round 3.

Attempt 3
---------

The ECO of commit eb89e24 keeps the 118 buffers of the scan-enable tree at
their masters, found by tracing back from every SE pin through buffers. The
guard is unchanged. Without the tree the selection can recover at most about
0.000027 mW, less than the 0.0000353 mW that the goal asks of the rebuilt
closed layout (0.0063193 mW), so the goal was out of reach before the run.

It ran in the release run (``runs/signoff.rst``), on that run's closed
layout, and again from the same closed database in a second folder, both at
``THREADS=8``. The selection kept 377 of 462 candidates. The rounds did not
converge:

=====  =============  =============  ==============  ==========
Round  Cells resized  Nets rerouted  Guard failures  Sent back
=====  =============  =============  ==============  ==========
1      377            471            199             6
2      371            466            199             0
=====  =============  =============  ==============  ==========

Round 2 found no resized cell near any failure, so the stage stopped::

    round 2 fails the guard with no resized cell near the failure

Of the 195 endpoints that failed in round 1, 163 had no resized cell on their
path, on its nets or on the nets of its registers. The route log shows why:
the detailed router read the guides of every net (414,742), assigned tracks
to all of them and routed the whole die again, from 6,665 violations after
its first pass to none, so scan paths that no resized cell touches got new
wires too. (This record first read the log as a repair of the
neighbourhoods; the track assignment of every guide says otherwise.) Hold at FF is the check that shows it, because 162 endpoints
lie within its 10 ps margin, where the guard lets no endpoint lose more than
0.01 ps::

    func fast min worst 4.84 ps below the closed 5.09 ps
    func fast min endpoint u_lms.h[50]/SI at 4.84 ps, was 6.12 ps

Both runs wrote the same round databases, byte for byte, and the same
reports, so the stage repeats exactly at ``THREADS=8``.

Best round of attempt 3
-----------------------

Round 1 of attempt 3 was routed without a router violation and met every
check with positive slack, but it failed the guard, so it was not signed off.
Figures from the ECO's own extraction and timing (leakage from
``report_power`` with the default activity, not sign-off's workload):

=================================  ==============  ==============
Figure                             Closed layout   Round 1
=================================  ==============  ==============
Leakage, SS                        77.764 uW       77.529 uW
Leakage, TT                        5.528 uW        5.511 uW
Cells resized                      --              377
Nets rerouted                      --              471
Setup, func, SS / TT / FF          18.81 / 285.55  19.10 / 286.08
                                   / 359.17 ps     / 359.57 ps
Hold, func, SS / TT / FF           16.25 / 11.04   15.91 / 11.09
                                   / 5.09 ps       / 4.84 ps
Setup, shift, SS                   4,703.32 ps     4,703.72 ps
Hold, shift, FF                    5.09 ps         4.84 ps
Slew, capacitance, fanout          0 violations    0 violations
Router violations                  0               0
=================================  ==============  ==============

Weighted by sign-off's leakage of each cell, the 377 steps would have taken
the closed layout's 0.0063193 mW to about 0.0062973 mW (0.35%), short of the
goal of 0.006284 mW, because the scan-enable tree, which holds two thirds of
the predicted recovery, kept its masters. A probe routed round 2 of attempt 3
with the fill removed first and placed again afterwards: the router still
began from 6,579 violations (6,665 with the fill), so the fill was not the
cause.

Probe: routing only the changed nets
------------------------------------

Before a fourth attempt, a probe on the release run's closed layout took the
swaps of attempt 3's round 2, destroyed the wires of their 680 nets, ran the
incremental global route, and then cleared the guides of every other net
(48,789), so that the detailed router had guides for the changed nets only.
Track assignment then covered 18,793 vertical wires instead of 204,374, but
the first pass still ended at 6,705 violations (1,487 shorts on M2, 1,187 on
M3): the changed nets' new routes ran into the wires that were kept. The
repair then stalled at 7 to 13 violations from its fifth pass to its
fourteenth, and the probe was stopped. Routing the changed nets among fixed
wires was not pursued further.

Attempt 4
---------

The ECO of commit ccd49f0 (with the fixes of 002198c, below) reroutes no net.
A cell takes its step only if the new master, at the same corner and
orientation, keeps every wire on its pin: the part of each M1 shape of the
cell's nets (a via's bottom, a wire, or a router patch counted as a 0.2 um
square) that lies on a pin of the old master must lie on the same pin of the
new one (``flow/leakage_keep_routing.tcl``). The smaller drives of ASAP7's
buffers keep the input and output pins of the larger ones on the left, only
shorter, so most vias stay on metal. With no rerouting, the scan-enable tree
is no longer kept for its own sake. Since the router does not run, its own
checker (``drt::check_drc``) runs over the whole die on the closed layout, in
a session that has not extracted, and again on each round's database and on
the filled final one. A marker that the closed layout lacks sends back the
resized cells within 0.1 um of it, as a guard failure does; one with no
resized cell near would stop the stage.

The guard, the margins and the rounds are the specification's, unchanged.
On the closed layout of the release run:

=====  =============  ==============  =============  ==============  ==========
Round  Cells resized  Nets rerouted   New markers    Guard failures  Sent back
=====  =============  ==============  =============  ==============  ==========
1      245            0               2              0               2
2      243            0               0              0               0
=====  =============  ==============  =============  ==============  ==========

The router's check finds 211 markers on the closed layout of the release run
(29 corner spacing, 126 end-of-line keep-out, 17 end-of-line spacing, 30
metal spacing, 9 minimum width), and the same 211 on ``5_2_route.odb``, the
database that detailed routing wrote with no violation of its own. The ECO is
held to adding none. The run record "Router check on the closed ASAP7 layout"
traces the difference to the checker's tiling, and none of the 211 is
confirmed in a window of its own.

Of the 1,614 cells with an allowed step, 1,037 touch a clock net and one drives
a port. Of the other 576, 299 would leave a wire off a pin and keep their
masters (BUFx6f 111, BUFx3 86, BUFx5 74, BUFx24 22, six others), and 277 were
candidates. The selection kept 245 on the closed extraction. Both new markers
of round 1 were M1 spacing at the input pin of a resized BUFx3 driving the
nets net2448 and net2234 (the cells ``place2448`` and ``place2234``); they went
back, and round 2 found none. The worst slack of every check stayed at the
closed layout's, to the femtosecond, in both modes and at every corner, and
no endpoint within a margin lost slack: the wires did not move, so only the
resized cells' own delays and pin loads changed timing. Fill took 325 new
cells in the gaps; the 104,145 fill and tap cells of the closed layout stayed
where they were. The stage took 16 minutes (969 s) at ``THREADS=8``.

Resized cells, by step: BUFx3 to BUFx2 91, BUFx24 to BUFx16f 82, BUFx5 to
BUFx4 47, BUFx6f to BUFx5 13, BUFx16f to BUFx12 6, INVx2 to INVx1 4. The
list is ``runs/leakage/7_leakage_swaps.txt``, the stage's record
``runs/leakage/7_leakage_eco.rpt``, and the Vt mix by Vt and by drive before
and after ``runs/leakage/7_leakage_vt.txt``.

Two faults of the stage were found and fixed on the way, in a first run on
the closed layout of the first release run of 1.1 (commit 0d02041): the
closed layout's check had run in the selection session,
after extraction, which drops the router's patches in memory, and so counted
71,292 markers (264 without extraction); and the finish and final sessions
wrote their database under the last round's name, since each session's
settings overwrite the stage's in the environment. On that closed layout the
same rule selected 237 cells, sent one back for an M1 marker, and reached
5.4879 uW at TT on the ECO's own timing, with no guard failure.

The stage ran a second time from the release run's closed database, in a
copy of that build with the ECO's outputs removed (``make LEVEL=mrc_asap7
THREADS=8 build/mrc_asap7/7_leakage.odb``, which rebuilt nothing before it).
Its selection, both round databases, ``7_leakage.odb``, the DEF, the netlist
and the stage's record were the same byte for byte as the release run's, and
the SPEF differed only in its date line, so the stage repeats exactly at
``THREADS=8``.

Before and after
----------------

From the release run's sign-off of both configurations (``signoff run
signoff/mrc_asap7.toml`` on the closed layout, ``signoff run
signoff/mrc_asap7_leakage.toml`` on the ECO's database):

============================  =================================  =================================
Figure                        Closed layout                      After the ECO
============================  =================================  =================================
Verdict                       SIGNOFF PASS (26)                  SIGNOFF PASS (27)
Leakage, TT, workload         0.0063199 mW                       0.0062776 mW
Leakage, SS / TT, Liberty     118.31 / 8.562 uW                  117.67 / 8.515 uW
Leakage, SS / TT, ECO timing  77.770 / 5.529 uW                  77.023 / 5.489 uW
Total power, workload         10.0149 mW                         10.0136 mW
Cell area                     6,648.03 um2                       6,635.49 um2
Cells resized                 --                                 243
Cells moved, added, removed   --                                 0, 0, 0
Nets rerouted                 --                                 0
Setup, func, SS / TT / FF     +14.08 / +282.75 / +356.15 ps      +14.08 / +282.75 / +356.15 ps
Hold, func, SS / TT / FF      +17.94 / +10.84 / +5.12 ps         +17.94 / +10.84 / +5.12 ps
Setup, shift, SS / TT / FF    +4,688.6 / +4,959.4 / +5,118.5 ps  +4,748.1 / +5,009.4 / +5,161.9 ps
Hold, shift, SS / TT / FF     +17.94 / +10.84 / +5.12 ps         +17.94 / +10.84 / +5.12 ps
IR drop, worst rail           1.787%                             1.787%
DRC markers judged            0 (36 windows)                     0 (36 windows)
LVS                           clean                              clean
Antennas                      no rules in the kit                no rules in the kit
Frozen check                  --                                 13 of 13 items, 0 changes each
Vt mix                        RVT 100%, SLVT 0%                  RVT 100%, SLVT 0%
============================  =================================  =================================

Sign-off's DRC draws 36 of the die's 120 windows. Run alone on the ECO's
database with ``--seed 2`` and ``--seed 3`` (``signoff run
signoff/mrc_asap7_leakage.toml --only drc``, each with its own ``--out``), it
passed on the windows that each seed drew, again with no judged marker; how
far those draws overlap was not counted.

The leakage fell by 0.0000423 mW (0.67%), against the prediction of
0.0000693 mW and the goal of at most 0.006284 mW, which it meets by
0.0000064 mW. Sign-off's timing is the same before and after in ``func``,
and setup in ``shift`` improved by 43 to 60 ps. Its worst path runs from
``scan_en`` down the chain of scan-enable buffers, each of which drives the
next one's input besides its flops; a BUFx16f in the chain loads its driver
less than a BUFx24 did, and the stages became faster (0.0869 to 0.0782 ns for
the first BUFx24 that changed, sign-off's report at SS).
On the closed layout of the first release run of 1.1 (commit 0d02041, closed
leakage 0.0063193 mW) the fixed stage resized 236 cells with no guard
failure, and its sign-off (``make LEVEL=mrc_asap7 signoff-leakage``, run by
hand next to the locked limits) gave SIGNOFF PASS, 29 passed with the lock
and the record compared, at 0.0062771 mW. The two builds' results lie
0.0000005 mW apart, and both below the goal by more than 0.000006 mW. A
third build, of the tag ``v1.1`` (``signoff.rst``, confirmation run),
resized 244 cells and signed off at 0.0062774 mW against its closed
0.0063194 mW.

What limits the recovery
------------------------

* Steps that would leave a wire off a pin are not taken (299 cells), since
  every attempt that rerouted nets moved hold on untouched paths.
* XNOR2x2 and XOR2x2, the largest contributors, have no allowed step.
* The prediction took every cell with the slack for its step, 552 in all;
  the rule of attempt 4 and the guard left 243, worth 61% of the predicted
  recovery.

Leakage recovery on the closed ASAP7 layout
===========================================

The closed ASAP7 layout holds RVT cells only, so the leakage ECO takes cells
one drive step down where the guard of the specification ("Leakage recovery")
allows. This record covers the measurement before the ECO, the two attempts
and the sign-off of the result.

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
path, on its nets or on the nets of its registers. The route of the 471 nets
started from 6,665 violations, and the detailed router cleared them by
rerouting the neighbourhoods, so scan paths that no resized cell touches got
new wires too. Hold at FF is the check that shows it, because 162 endpoints
lie within its 10 ps margin, where the guard lets no endpoint lose more than
0.01 ps::

    func fast min worst 4.84 ps below the closed 5.09 ps
    func fast min endpoint u_lms.h[50]/SI at 4.84 ps, was 6.12 ps

Both runs wrote the same round databases, byte for byte, and the same
reports, so the stage repeats exactly at ``THREADS=8``.

Before and after
----------------

The best database is round 1 of attempt 3. It is routed without a router
violation and meets every check with positive slack, but it fails the guard,
so it was not signed off and is not handed off. Figures from the ECO's own
extraction and timing (leakage from ``report_power`` with the default
activity, not sign-off's workload):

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

Weighted by sign-off's leakage of each cell, the 377 steps would take the
closed layout's 0.0063193 mW to about 0.0062973 mW (0.35%), short of the goal
of 0.006284 mW. DRC, LVS, antennas, IR drop and the frozen check were not run
on any ECO database, because none passed the guard.

What limits the recovery
------------------------

* Two thirds of the predicted recovery lie in the 108 BUFx24 cells of the
  scan-enable tree. Their nets pass every flop, and rerouting them moved hold
  at FF on scan paths within the margin (attempts 1 and 2).
* Without them, rerouting a few hundred nets still moves hold on untouched
  scan paths through the detailed router's repair, and the guard accepts no
  loss beyond 0.01 ps on the 162 endpoints within the hold margin.
* The prediction counted only the slack through each cell, not the effect of
  rerouting on its neighbours, so the goal that follows from it was too high.
* The fill cells are not the cause. A probe routed round 2 of attempt 3 with
  the fill removed first and placed again afterwards: the router still began
  from 6,579 violations (6,665 with the fill), and the fill placed again
  differed from the closed layout's (104,319 cells against 104,145), which the
  frozen placement would refuse.

The row of the ECO stands in ``signoff/pending``. A next attempt would have
to hold the wires of every net that the ECO does not touch, for example by
routing the changed nets in a session where the others are special nets.

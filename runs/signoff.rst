Full sign-off on the routed layouts
===================================

Both levels were built from synthesis to GDS on commit 4003245 at 8 threads
(``make LEVEL=... final``), and ``signoff run`` ran every check in both modes
at every corner, with ``--record`` (``runs/signoff.csv``). The project's own
checks ran on the same databases: the scan shift simulation, the four-state
check and the targets script pass on both levels. ASAP7 fails only the rtl
check. IHP fails the rtl check and setup at the slow corner. Both misses stand
in ``signoff/pending``. A second run through ``make LEVEL=... signoff-level``,
with every stage up to date and the pending list in place, gave SIGNOFF OPEN on
both levels, and its record check found every figure as recorded
(``build/signoff/summary.txt``).

Timing
------

Slack in ns, extracted afresh by sign-off, with the slow corner at maximum and
the fast one at minimum RC.

==========================  ==========================  ==========================
Mode and check              mrc_asap7 (SS / TT / FF)    mrc_ihp (slow / typ / fast)
==========================  ==========================  ==========================
func setup                  +0.006 / +0.280 / +0.359    -0.197 / +1.361 / +1.912
func hold                   +0.005 / +0.004 / +0.004    +0.172 / +0.094 / +0.033
shift setup                 +4.782 / +5.043 / +5.194    +17.42 / +20.03 / +21.24
shift hold                  +0.005 / +0.004 / +0.002    +0.172 / +0.094 / +0.033
Clock latency, skew         0.356, 0.044                2.146, 0.351
==========================  ==========================  ==========================

The worst IHP path runs inside the decision loop, from ``u_lms.d[41]`` to
``u_lms.pd_cut[86]``, through 16 cells of drive strength 1::

    u_lms.d[41]/Q (sg13g2_sdfrbpq_1)          0.5965    2.8286 ^
    u_lms.g4341/X (sg13g2_and2_1)   fanout 7  0.3030    3.9563 v
    ...
    u_lms.g10606/Y (sg13g2_xnor2_1)           0.3026    7.2957 ^
    library setup time                       -0.3849    7.0996
    slack (VIOLATED)                                   -0.1970

Of the 101 failing endpoints, the worst ten lie in ``u_lms`` (6),
``u_combiner`` (3) and ``u_config`` (1). The flow's own extraction read
-0.030 ns on the same layout, because sign-off's slow corner takes the nominal
rules' capacitance times 1.12. The ASAP7 worst setup path is also in the loop
(``u_lms.d[5]`` to ``u_lms.pd_cut[22]``, +0.006 ns), and its worst hold path
runs from ``scan_en`` to a scan-enable pin in the shift mode (+0.002 ns at FF).

Congestion
----------

Global route overflowed on no layer. The last iteration of each level:

=============  =====  ========  =============  =====  ========
ASAP7 layer    Usage  Overflow  IHP layer      Usage  Overflow
=============  =====  ========  =============  =====  ========
M2             40.3%  0         Metal2         60.0%  0
M3             24.2%  0         Metal3         56.0%  0
M4             11.0%  0         Metal4         19.8%  0
M5 to M7       0.3%   0         Metal5         14.4%  0
=============  =====  ========  =============  =====  ========

Detailed routing ended with no violation on either level: ASAP7 in 54
minutes, IHP in 90 minutes including two rounds of antenna repair (15
diodes, after 52 at global route), both at 8 threads on a shared machine.

Drop and power
--------------

=====================  ==================  ==================
Figure                 mrc_asap7           mrc_ihp
=====================  ==================  ==================
Power, workload        9.99 mW             70.1 mW
Clock power            3.76 mW             35.0 mW
Leakage                0.006 mW            0.012 mW
Drop, VDD / VSS        2.04% / 2.27%       0.53% / 0.50%
Worst drop             15.9 mV             6.4 mV
=====================  ==================  ==================

The feed points are one at each end of every top strap, as the specification
states. From the IR report of ASAP7's VSS rail::

    Supply voltage   : 0.00e+00 V
    Worstcase voltage: 1.59e-02 V
    Average IR drop  : 6.42e-03 V
    Percentage drop  : 2.27 %

Not run or not judged
---------------------

* ASAP7 DRC ran on 36 of the die's 143 windows of 10 um, as sign-off draws
  them, and 10,859 markers in rules that stock blocks break too are not
  judged. IHP's extra rules were left out, as a release does on a design of
  over 10,000 cells, and density was not checked.
* Current density is not judged; the current files are in the run folder only.
* Glitch power is left out, since the workload runs without cell delays.

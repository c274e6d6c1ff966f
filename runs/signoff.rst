Full sign-off on the routed layouts
===================================

``make -j2 signoff THREADS=8`` first ran on a fresh clone of commit e4038eb
with no build folder, and built both levels side by side from synthesis to
GDS (runs/closure.rst). The figures below come from the next run, on the same
build, after the ECO and the feed points had changed: ``make signoff`` with
``SIGNOFF_FLAGS=--record`` for ASAP7 on commit daee6bc and for IHP on commit
e5b2a06 (which changed only IHP's ECO setting), each redoing the ECO, the
final stage, the GDS and every check (``runs/signoff.csv``,
``build/signoff/summary.txt``). ASAP7's figures equal those of the clean
rebuild. IHP's ECO repairs hold only, as on the clean rebuild, and its final
layout reads as that one did.

Verdicts: mrc_asap7 SIGNOFF PASS (27 checks passed, lock among them).
mrc_ihp SIGNOFF OPEN (27 passed, setup at the slow corner open and listed in
``signoff/pending``). The scan shift simulation, the four-state check and the
targets script pass on both final databases.

Timing
------

Slack in ns, extracted afresh by sign-off, with the slow corner at maximum
and the fast one at minimum RC.

==========================  ==========================  ==========================
Mode and check              mrc_asap7 (SS / TT / FF)    mrc_ihp (slow / typ / fast)
==========================  ==========================  ==========================
func setup                  +0.012 / +0.300 / +0.373    -0.305 / +1.443 / +1.964
func hold                   +0.006 / +0.006 / +0.005    +0.184 / +0.093 / +0.032
shift setup                 +4.775 / +5.044 / +5.199    +17.37 / +20.00 / +21.05
shift hold                  +0.006 / +0.006 / +0.005    +0.184 / +0.093 / +0.032
Clock latency, skew         0.341, 0.034                2.169, 0.296
==========================  ==========================  ==========================

The worst IHP path runs from the configuration unit's sample counter through
its comparison into the correlator's read sequence, 26 cells. The capture
flop sits behind the correlator's clock gate, whose branch reaches it at
2.044 ns against 2.307 ns at the launch flop::

    u_config.sample_index[4]/CLK (sg13g2_sdfrbpq_2)            2.3072 ^
    u_config.sample_index[4]/Q                        0.3927   2.6999 ^
    u_config.g127/Y (sg13g2_nand4_1)                  0.2369   3.0982 v
    ...
    u_config.g187/X (sg13g2_and2_2)                   0.2523   5.4422 ^
    ...
    u_correlator.issue_hyp[1]/D (sg13g2_sdfrbpq_1)             7.2858 v
    clkbuf_leaf_46_correlator_clk/X (sg13g2_buf_16)            7.5065 ^
    clock uncertainty                                -0.1650   7.3427
    library setup time                               -0.3619   6.9809
    slack (VIOLATED)                                          -0.3049

131 of 8,750 endpoints miss, by 21.9 ns in all. The flow's own extraction
read -0.195 ns on the same layout, since sign-off's slow corner takes the
nominal rules' capacitance times 1.12. The ASAP7 worst setup path runs
inside the decision loop, from ``u_lms.d[17]`` to ``u_lms.pd_cut[8]``
(+0.012 ns at SS).

Congestion
----------

Global route overflowed on no layer. The last iteration of each level:

=============  =====  ========  =============  =====  ========
ASAP7 layer    Usage  Overflow  IHP layer      Usage  Overflow
=============  =====  ========  =============  =====  ========
M2             40.1%  0         Metal2         60.0%  0
M3             25.1%  0         Metal3         57.3%  0
M4             10.4%  0         Metal4         18.7%  0
M5 to M7       0.2%   0         Metal5         15.3%  0
=============  =====  ========  =============  =====  ========

Detailed routing ended with no violation on either level in the clean
rebuild: ASAP7 in 43 minutes, IHP in 67 minutes, side by side at 8 threads
each. IHP's antenna repair added 33 diodes at global route and 5 more in
detailed routing.

Drop and power
--------------

=====================  ==================  ==================
Figure                 mrc_asap7           mrc_ihp
=====================  ==================  ==================
Power, workload        10.02 mW            70.0 mW
Clock power            3.80 mW             34.8 mW
Leakage                0.006 mW            0.012 mW
Drop, VDD / VSS        2.09% / 2.31%       0.56% / 0.52%
Worst drop             16.2 mV             6.7 mV
=====================  ==================  ==================

The feed points are one at each end of every top strap, as the specification
states. From the IR report of ASAP7's VSS rail::

    Worstcase voltage: 1.62e-02 V
    Worstcase IR drop: 1.62e-02 V
    Percentage drop  : 2.31 %

Not run or not judged
---------------------

* ASAP7 DRC ran on 36 of the die's 143 windows of 10 um, as sign-off draws
  them, and 10,539 markers in rules that stock blocks break too are not
  judged. IHP's extra rules were left out, as a release does on a design of
  over 10,000 cells, and density was not checked.
* Current density is not judged; the current files are in the run folder only.
* Glitch power is left out, since the workload runs without cell delays.
* In the rtl check, 312 (IHP) and 314 (ASAP7) compare points rest on 20,000
  random cycles rather than a proof.

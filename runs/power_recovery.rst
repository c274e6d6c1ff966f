Clock power recovery by gating register banks
=============================================

Release 1.1 gated only the six unit groups, and only between packets. In
payload every flop of the loop, the derotators, the history and the output
FIFO saw every clock edge, although the block carries one symbol every
``SYM_CYCLES`` cycles. Release 1.2 puts register banks behind gates of their
own, enabled by their load condition one cycle ahead (specification, "Clock
gating of register banks"). This record covers the measurement that justified
the change, the prediction, the runs that decided the outline and the flow,
and the result.

Measurement on release 1.1
--------------------------

``scripts/bank_power.tcl`` loads a final layout with the typical corner's
Liberty, sign-off's SPEF and sign-off's workload activity, and writes each
cell's power and each pin's net. ``scripts/bank_loads.py`` runs the workload
on the RTL in Verilator and counts, for each register, the payload cycles in
which its value changes. ``scripts/bank_power.py`` groups the flops into
banks (one RTL register each) and gives the flops, the load fraction, the
clock-pin power of the flops, their share of the tree, and the logic that they
feed. The reports are ``runs/power_recovery/mrc_asap7_banks.txt`` and
``mrc_ihp_banks.txt``, from the build of the release 1.1 release run. They
reproduce sign-off's clock network power (3.793 mW against 3.79 mW, and
19.825 mW against 19.83 mW).

The payload is 97% (ASAP7) and 96% (IHP) of the workload's cycles. The
largest banks by clock power, ASAP7, in uW::

    bank                    flops  load_pay  flop_clk   tree
    u_axis_out.slot           228     0.124    228.99  213.18
    u_combiner.g_cut          173     0.010    177.66  183.98
    u_lms.update_cut          228     0.312    231.07  217.17
    u_combiner.yq_cut         149     0.125    146.65  166.55
    u_combiner.yi_cut         149     0.125    146.72  150.36
    u_history.sample          160     0.249    158.25  162.47
    u_lms.pd_cut              120     0.257    120.96  123.82
    u_lms.sum_stage           120     0.312    121.92  125.90

A load here is a change of value, so a register that reloads the same value
counts as idle. The free-running pipeline registers change on more cycles
than they are read (``update_cut`` on 31%, against one cycle in 8), because
they reload between symbols what no stage reads.

On IHP the placement splits the derotators into two islands and the
configuration into three (``runs/power_recovery/mrc_ihp_islands.txt``). The
nets between islands of one unit carry 0.062, 0.004 and 0.075 mW, 0.11%,
0.01% and 0.14% of the block's power, so no region guide was tried.

Prediction
----------

``scripts/gating_prediction.py`` takes the banks behind each gate of the
specification's list, with the fraction of cycles in which the gate is open
(one cycle per symbol, a quarter for a history slot and a sixth for an output
slot). A closed gate saves its flops' clock-pin power and the leaf buffers'
share of the tree (57% of the tree's power on ASAP7, 50% on IHP), and each
gate with its enable register costs about two flops' clock power. The logic
saving is left out. Reports: ``runs/power_recovery/mrc_asap7_prediction.txt``
and ``mrc_ihp_prediction.txt``.

==================  ==========  ==========
Prediction          mrc_asap7   mrc_ihp
==================  ==========  ==========
Release 1.1 total   10.015 mW   54.934 mW
Clock saving        3.318 mW    16.806 mW
Predicted total     6.697 mW    38.128 mW
Goal, power_mw      8.35 mW     46.53 mW
==================  ==========  ==========

The goal in each level's sign-off configuration lies half of the prediction
below the release 1.1 figure.

Placement and tree at the release 1.1 outline
---------------------------------------------

Before the RTL was frozen, the new netlist was placed and its tree built at
the release 1.1 outline (``make cts`` at 4 threads in the working tree, on
the RTL of commit 1aa8a65 but for the oscillator's hold multiplexer, which
that commit left out). Release 1.1
grew from 61.9% after the tree to 61.9% on the hand-off database on ASAP7
(62.0% before the leakage ECO) and from 61.4% to 61.8% on IHP.

==================  =============  =============  =============  =============
Run                 ASAP7 tree     ASAP7 1.1      IHP tree       IHP 1.1
==================  =============  =============  =============  =============
Cells               51,577         51,144         57,356         57,352
Cell area           6,738.3 um2    6,680.3 um2    852,093 um2    840,038 um2
Utilization         62.5%          61.9%          62.3%          61.4%
Insertion, slow     0.535 ns       0.350 ns       2.209 ns       1.731 ns
Skew, slow          0.062 ns       0.041 ns       0.375 ns       0.300 ns
==================  =============  =============  =============  =============

With release 1.1's growth the hand-off databases would read about 62.5% and
62.7%, inside 61 to 63%, so the outline stays. With the chains stitched by
clock branch (commit 02c7a0b, below), the same run read 61.8% and 61.6%.

The first build
---------------

The first full build of the gated RTL (commit c84a7f3, ``make -j2 signoff
THREADS=6`` in a clone) showed three things.

- ASAP7 signed off (SIGNOFF PASS, 26 checks) at 6.018 mW, against 10.015 mW
  in release 1.1. Clock network power fell from 3.793 to 2.132 mW and
  sequential power from 4.120 to 1.928 mW. The gatesim check passed 24 of 24
  runs, so no bank races in the netlist simulation without delays.
- Its utilization read 62.98%, 0.02 points inside the window. The layout held
  2,033 hold buffers (148.3 um2) against 459 (33.5 um2) in release 1.1. Of
  the loads that they drive, 856 are scan inputs and 997 further hold
  buffers. The chains were stitched in serpentine order over the whole die,
  so a shift path often joined two gated branches, and the tree leaves up to
  84 ps of skew between branches.
- IHP's global route read -0.522 ns at the slow corner, on a path through 30
  ``rebuffer`` cells of ``sg13g2_buf_1`` within 20 um, which the global-route
  setup repair had strung (3.3 ns of delay). Removing the chains inside the
  incremental route took 38 GB and was stopped by the kernel.

Fixes, each checked at the stage that it changes:

- The chains are stitched by clock branch, then in serpentine order
  (``scripts/scan_stitch.py``). At the tree the hold buffers fell from 1,867
  (136.2 um2) to 324 (23.7 um2), and utilization from 62.5% to 61.8%.
- IHP's global-route setup repair no longer buffers
  (``GRT_SKIP_BUFFERING``). On the first build's tree it read -0.205 ns at
  global route, against -0.522 ns. ASAP7 keeps buffering there, since it met
  setup there by +3 ps without chains.

Both fixes were built at commit 02c7a0b in the working tree, from synthesis
to the final stage at 4 threads (``make final`` per level). The flow's own
view of the extracted final layouts, slack in ns:

=====================  ==============  ==============  ==============  ==============
Final stage            ASAP7, c84a7f3  ASAP7, 02c7a0b  IHP, e5ecaeb    IHP, 02c7a0b
=====================  ==============  ==============  ==============  ==============
Setup, slow            +0.006          +0.011          +0.004 [1]      +0.114
Hold, fast             +0.005          +0.005          +0.022 [1]      +0.057
Hold buffers           2,033           335             161             32
Utilization            63.0%           61.9%           62.0% [1]       61.9%
=====================  ==============  ==============  ==============  ==============

[1] Sign-off's figures of the first build, whose IHP level was restarted from
the tree with the global-route change and without the new stitching.

On the closed ASAP7 layout of 02c7a0b, sign-off's power check read 5.993 mW
and a leakage of 0.0065114 mW, and ``make leakage-measure`` predicted a
leakage recovery of 0.0000496 mW at TT (289 cells one step down,
``runs/power_recovery/leakage/``). The leakage ECO's goal lies half of that
below the closed figure, at most 0.006486 mW. The closed figure is 3% above
release 1.1's (0.0063199 mW), from the 33 clock gates, the 27 enable
registers and the clock buffers of the bank branches.

First release run
-----------------

The first release run (``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record``
on a fresh clone of commit 30f9179 with an empty HOME) signed off ASAP7 and
its leakage ECO (5.993 mW; leakage 0.0064689 mW after 236 resized cells,
against the goal of at most 0.006486 mW). IHP failed four items, each on one
or a few objects:

- Setup at slow, -0.041 ns, from ``u_lms.u_h_copy.q[16]`` into the
  combiner's tree cut. The flop drove 179 fF through a 1.12 ns edge, since
  global route no longer buffered, and the ECO had read +0.058 ns on its
  scaled extraction after repairing to 0.05 ns.
- One antenna ratio of 233 (at most 200) on Metal4, on the net of an output
  register that the ECO had rerouted. The ECO did not repeat the antenna
  rounds that the route stage runs.
- 303 fF on ``u_axis_out.out_beat[22]/Q`` against 300 fF.
- Port skew of 0.302 ns (at most 0.3). Sign-off counts a chain's end flops
  among the port registers, and one chain ended on
  ``u_derotator0.sample_q[0]``, whose branch arrives 0.302 ns before the mean.

Fixes, in the next release run:

- IHP's ECO repairs setup to 0.15 ns on its scaled extraction, and repeats
  the antenna rounds on the nets that it reroutes. Run on the first release
  run's routed IHP database, it resized 6 cells, swapped 17 pins, rerouted 87
  nets, met +0.161 ns on its own view and left no antenna violation.
- IHP's global route repairs design rules with a 10% margin after its setup
  repair.
- Every chain starts and ends on a flop of the root clock, the one nearest
  its scan port, where the interface's port registers lie.

A run of commit 7d07401, which had the first two fixes, was stopped during
detailed routing once the cause of the port skew was found.

Second release run
------------------

The second release run (the same command on a fresh clone of commit
d0239df, on a new machine of the same kind) signed off neither level:

- ASAP7 stopped in its ECO. Detailed routing ended with ``[ERROR DRT-1231]
  Pin u_correlator.s2_magnitude\[6\]/SE does not have access point``. The
  ECO had inserted 24 slew and 9 hold buffers and moved 37 cells; the nearest
  of them lies 37 um from that flop, and the net of its scan enable had kept
  its wires. Run again on the same database with that net unrouted and a
  second ``detailed_route`` in the same session, the router only repeated the
  stopped run's 103 violations through its 64 iterations and wrote them to
  the database, so the retry must start a new session.
- IHP failed setup at slow by -0.097 ns (3 endpoints), from
  ``u_lms.u_h_copy.q[24]`` to ``u_combiner.g_cut[16]``, and capacitance on
  three output registers (328.3 fF on ``u_axis_out.out_beat[9]/Q`` against
  300 fF). Port skew and antennas passed, and power read 35.91 mW.

The causes, read from the paths and the nets:

- The ECO gave six top buffers of gated branches, which the tree builder had
  left driving 16 leaf buffers against the Liberty fanout limit of 8, a twin
  on the same input. On ``u_lms.channel_clk`` the bank gate then drove two
  ``sg13g2_buf_16`` (65 fF, a 0.417 ns edge) where it had driven one, and the
  branch arrived 0.205 ns later at the slow corner. The ECO's timing had no
  parasitics for the new nets, so it read +0.064 ns after its repair; the
  same path on the routed database before the ECO read +0.105 ns in
  OpenSTA with the flow's extraction scaled as sign-off's slow corner, and
  the launching flop's clock arrived at 2.403 ns there against 2.608 ns in
  sign-off's report. The first release run's miss (-0.041 ns, from
  ``u_lms.u_h_copy.q[16]``) was launched on the same branch.
- ``out_beat[9]`` drives the scan input of the next flop of its chain,
  ``u_config.reg_pattern1[25]``, 1.2 mm away at the west edge, since the
  chains join the branches' groups of flops wherever they lie. The repair at
  global route used a margin of 10%, below the 12% by which sign-off's slow
  corner scales the capacitance.

Fixes, in commit fe1279a:

- The tree stage splits the buffers above the fanout limit right after
  building the tree (``flow/clock_fanout.tcl``), before its timing repairs,
  so that every later stage times the second buffer. The ECO keeps the split
  as a guard.
- IHP repairs design rules at global route with a margin of 25%.
- ``flow/eco_retry.sh`` runs the ECO stage again when the router stops on a
  pin without an access point, with those pins' nets unrouted before
  detailed routing, at most five times.

Third release run
-----------------

The third release run (the same command on a fresh clone of commit fe1279a)
signed off ASAP7 (SIGNOFF PASS, 26 checks) and its leakage ECO, with the
project's own scripts passing on both. IHP met setup and hold at every
corner and failed one item, capacitance at the slow corner on three output
registers' Q pins: 319.7 fF on ``u_axis_out.out_beat[9]``, 304.2 fF on
``out_beat[2]`` and one more just above the limit of 300 fF.

The causes, read from the nets:

- The three nets run 1.5 to 1.7 mm: from the register to its local output
  multiplexer, to the port buffer at the east edge, and to the scan input of
  the next flop of its chain, which lies among the configuration registers
  near the west edge.
- With the margin of 25%, the repair at global route inserted one buffer.
  Its estimate from the global routes fell short of the routed nets, and the
  ECO repaired no design rule on IHP.
- The twins of the tree stage (commit fe1279a) stood at the centre of the
  loads they took and had the full size, so the bank gate above drove two
  ``sg13g2_buf_16``. Rebuilt from the tree in the working tree at 8 threads,
  the same tree met +0.070 ns at the tree stage and -0.293 ns (TNS -2.06 ns)
  at global route.

Fixes:

- The twin stands beside its buffer, and both take the next smaller master
  of the tree's buffer list (``sg13g2_buf_8``), which has half the input
  capacitance: the gate's load stays that of the balanced tree. Rebuilt from
  the tree as above, it met +0.186 ns at the tree stage and -0.157 ns
  (TNS -0.56 ns) at global route (commit a8b0d46).
- IHP's ECO gives every driver loaded above 85% of its capacitance limit at
  the slow scene (``ECO_CAP_MARGIN``) the next larger drive of its family,
  and reroutes its nets; the output registers become ``sg13g2_sdfrbpq_2``,
  whose limit is 600 fF.

Release run
-----------

The release run of release 1.2 (``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a fresh clone of commit d15d77b with an empty
HOME, no pull) signed off both levels and the leakage ECO, with the
project's own scripts passing. IHP's ECO gave five output and configuration
registers ``sg13g2_sdfrbpq_2``, and sign-off's worst capacitance at the slow
corner read 241.9 fF (``u_axis_out.out_beat[28]/Q``) against 300 fF.

Clock power fell by 1.66 mW on ASAP7 and 5.96 mW on IHP, and the power of
the flops behind the gates (sequential) by 2.18 and 12.25 mW, since a closed
gate stops the flops' clock pins as well as the leaf buffers. The prediction
counted both under clock saving: 3.318 mW predicted against 3.84 mW measured
on ASAP7, and 16.806 against 18.20 mW on IHP. Logic power fell by 0.17 and
0.91 mW, which the prediction left out. Each level meets its goal.

Before and after, sign-off's figures of the release runs of 1.1 and 1.2
(power: workload at the signed-off period, typical corner; slack in ns):

==============================  ====================  ====================  ====================  ====================
Figure                          ASAP7, 1.1            ASAP7, 1.2            IHP, 1.1              IHP, 1.2
==============================  ====================  ====================  ====================  ====================
Power, total                    10.015 mW             5.999 mW              54.934 mW             35.816 mW
Clock network                   3.793 mW              2.134 mW              19.825 mW             13.869 mW
Registers (sequential)          4.120 mW              1.936 mW              26.252 mW             14.006 mW
Logic (combinational)           2.096 mW              1.929 mW              8.847 mW              7.941 mW
Leakage                         0.0063 mW             0.0065 mW             0.0112 mW             0.0115 mW
Goal, power_mw                  --                    at most 8.35 mW       --                    at most 46.53 mW
Clock gates                     6                     33                    6                     32
Clock tree cells                not recorded          1,136 (194.1 um2)     not recorded          1,081 (37,212 um2)
Flops behind a bank gate        0                     2,525                 0                     2,375
Flops behind a unit gate only   not recorded          1,557                 not recorded          1,547
Flops on the root clock         not recorded          467                   not recorded          466
Flops, total                    4,523                 4,549                 4,363                 4,388
Cell area                       6,648.0 um2           6,638.5 um2           844,465 um2           845,997 um2
Utilization                     62.0%                 61.9%                 61.8%                 61.9%
Outline (die)                   116.04 x 97.06 um     same                  1,298.20 x 1,081.10   same
Setup, func, slow/typ/fast      +0.014/+0.283/+0.356  +0.011/+0.258/+0.337  +0.158/+1.353/+1.902  +0.030/+1.435/+1.974
Hold, func, slow/typ/fast       +0.018/+0.011/+0.005  +0.024/+0.013/+0.004  +0.198/+0.119/+0.062  +0.226/+0.106/+0.015
Setup, shift, slow/typ/fast     +4.689/+4.959/+5.119  +4.677/+4.984/+5.158  +17.27/+19.99/+21.15  +17.27/+19.91/+21.01
Hold, shift, slow/typ/fast      +0.018/+0.011/+0.005  +0.024/+0.013/+0.004  +0.198/+0.119/+0.062  +0.226/+0.106/+0.015
Enable checks, setup slow       not recorded          +0.040                not recorded          +0.534
Enable checks, hold fast        not recorded          +0.085                not recorded          +0.372
Insertion delay, slow / fast    0.344 / 0.181         0.544 / 0.284         1.644 / 0.702         2.226 / 0.952
Skew, slow                      0.046                 0.086                 0.306                 0.508
IR drop, VDD / VSS              1.777% / 1.787%       1.208% / 1.345%       0.438% / 0.430%       0.318% / 0.304%
DRC, LVS, antennas              0, clean, no rules    0, clean, no rules    0, clean, clean       0, clean, clean
==============================  ====================  ====================  ====================  ====================

The 1.1 registers and logic figures are the bank measurement's groups
(flop clock pins and flop data; logic fed by banks and by none), which
reproduce sign-off's total. The 1.1 records kept neither the tree's cells
nor the split of the flops by gate. Insertion delay is the mean clock
arrival at the registers and skew sign-off's, both from sign-off; the
enable checks are the final stage's (``6_final_gate_enables.txt``, setup at
the slow corner and hold at the fast one, the corners where each binds).
The branch table of the final stage, with insertion and skew per gate at
both corners, is ``runs/power_recovery/mrc_asap7_6_final_clock.txt`` and
``mrc_ihp_6_final_clock.txt``.

Skew grew because every bank gate is a branch of its own, and the tree
builder balances gated against free branches only coarsely. At the slow
corner IHP's registers see the clock between 1.81 and 2.32 ns. Hold at the fast
corner is the margin that this costs on IHP (+0.015 ns, against +0.062 ns in
1.1), and the hold repair covers it.

The leakage ECO on the new closed layout: in the release run it
resized 241 cells one drive step down (two sent back in round 1 for markers
of the router's check on M1 that their window check repeated), rerouted no
net and moved no cell. Sign-off read 0.0064723 mW of leakage at TT under the
workload, against 0.0065117 mW on the closed layout and the goal of at most
0.006486 mW, which was derived from the closed figure of commit 02c7a0b
(0.0065114 mW) and its predicted recovery of 0.0000496 mW. The recovery,
0.0000394 mW, is 79% of the prediction. Its frozen check passed with 13
items at 0 changes, and its power read 5.997 mW. Its record and the Vt mix
before and after are ``runs/power_recovery/leakage/7_leakage_eco.rpt`` and
``7_leakage_vt_mix.txt``.

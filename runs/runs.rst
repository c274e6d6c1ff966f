Runs
====

One row per run of the flow that decided something. WNS and TNS are setup
figures at the slow corner in the func mode, from the placement parasitics
estimate with ideal clocks. Cells are synthesized cells without buffers and
ties. Utilization is after detailed placement unless a note says otherwise.
The sign-off rows are signoff's own figures on the routed layout, with hold at
the worst corner and mode.

=====================  =========  ======  =========  ===========  ============  ====  ========  ===========  ======  ======  ===========
Run                    Commit     Level   Stage      WNS          TNS           Hold  Overflow  Cell area    Util.   Cells   Vt mix
=====================  =========  ======  =========  ===========  ============  ====  ========  ===========  ======  ======  ===========
trial synthesis        e30b1c4    both    1_synth    --           --            --    --        --           --      [2]     --
first placement        8235e30    ihp     3_4_dpl    -1.709 ns    -98.0 ns      --    --        691,061 um2  --      48,850  --
first placement        8235e30    asap7   3_4_dpl    -837 ps [1]  -1,065 ns     --    --        6,133 um2    --      46,975  100% RVT
placed timing fixed    e7e192e    ihp     3_4_dpl    -0.140 ns    -0.300 ns     --    --        713,935 um2  55.6%   49,817  --
placed timing fixed    e7e192e    asap7   3_4_dpl    +32.2 ps     0             --    --        6,292 um2    54.2%   48,324  100% RVT
Icarus rewrite         6946687    ihp     3_4_dpl    -0.323 ns    -7.39 ns      --    --        716,530 um2  --      49,999  --
Icarus rewrite         6946687    asap7   3_4_dpl    -7.3 ps      -67.8 ps      --    --        6,294 um2    --      48,205  100% RVT
setup repair           1e5b2e0    ihp     3_4_dpl    -0.049 ns    -0.321 ns     --    --        716,530 um2  55.7%   49,999  --
setup repair           1e5b2e0    asap7   3_4_dpl    +25.6 ps     0             --    --        6,294 um2    54.2%   48,205  100% RVT
first tree and route   [3]        ihp     5_1_grt    -0.510 ns    -80.6 ns      +48   0         --           59.3%   49,999  --
first tree and route   [3]        asap7   5_1_grt    -28 ps       -1.55 ns      0     0         --           55.6%   48,205  100% RVT
sign-off [4]           4003245    ihp     6_final    -0.197 ns    -5.88 ns      +33   0         867,191 um2  59.2%   50,875  --
sign-off [4]           4003245    asap7   6_final    +5.9 ps      0             +2    0         6,731 um2    55.7%   49,927  6 SLVT
sign-off, rebuilt [5]  e5b2a06    ihp     6_final    -0.305 ns    -21.9 ns      +32   0         872,763 um2  60.0%   50,719  --
sign-off, rebuilt [5]  daee6bc    asap7   6_final    +11.7 ps     0             +5    0         6,701 um2    55.7%   49,631  7 SLVT
IHP tree [6]           c77f77e    ihp     4_cts      -0.147 ns    -0.64 ns      --    --        --           60.2%   --      --
IHP tree, stock [6]    --         ihp     4_cts      -0.231 ns    -4.72 ns      --    --        --           62.1%   --      --
repair at GRT [6]      e8efc90    ihp     5_1_grt    -0.551 ns    -35.8 ns      --    0         850,337 um2  --      --      --
no repair at GRT [6]   c77f77e    ihp     5_1_grt    -0.620 ns    -49.9 ns      --    0         845,142 um2  --      --      --
derotator fences [6]   --         ihp     3_2_gpl    -1.011 ns    -49.9 ns      --    --        --           --      --      --
no fences [6]          --         ihp     3_2_gpl    -0.310 ns    -20.7 ns      --    --        --           --      --      --
clean rebuild [7]      f613a39    ihp     6_final    -0.015 ns    -0.028 ns     +61   0         844,416 um2  61.8%   50,592  --
clean rebuild [7]      f613a39    asap7   6_final    +11.3 ps     0             +5    0         6,688 um2    62.0%   49,570  100% RVT
clean run [8]          c031528    ihp     6_final    +0.154 ns    0             +61   0         844,449 um2  61.8%   50,592  --
clean run [8]          c031528    asap7   6_final    +7.0 ps      0             +5    0         6,688 um2    62.0%   49,570  100% RVT
leakage ECO [8]        c031528    asap7   7_leakage  +7.0 ps      0             +5    0         6,688 um2    62.0%   49,570  100% RVT
first release [9]      0d02041    ihp     6_final    +0.159 ns    0             +61   0         844,454 um2  61.8%   50,592  --
first release [9]      0d02041    asap7   6_final    +18.8 ps     0             +5    0         6,688 um2    62.0%   49,570  100% RVT
leakage 1, round 1     dbc2c96    asap7   7_leakage  +9.6 ps      0             +4.8  --        --           --      --      469 resized
leakage 2, round 2     c105b94    asap7   7_leakage  +9.1 ps      0             +4.8  --        --           --      --      412 resized
leakage 3, round 1     eb89e24    asap7   7_leakage  +19.1 ps     0             +4.8  --        --           --      --      377 resized
release run [10]       ccd49f0    ihp     6_final    +0.158 ns    0             +62   0         844,465 um2  61.8%   50,592  --
release run [10]       ccd49f0    asap7   6_final    +14.1 ps     0             +5    0         6,689 um2    62.0%   49,570  100% RVT
leakage 4 [10]         002198c    asap7   7_leakage  +14.1 ps     0             +5    0         6,677 um2    61.9%   49,570  243 resized
confirmation [11]      a708fcf    ihp     6_final    +0.156 ns    0             +62   0         844,471 um2  61.8%   50,592  --
confirmation [11]      a708fcf    asap7   6_final    +11.4 ps     0             +5    0         6,689 um2    62.0%   49,570  100% RVT
confirmation [11]      a708fcf    asap7   7_leakage  +11.4 ps     0             +5    0         6,676 um2    61.9%   49,570  244 resized
1.1 outline [12]       --         ihp     4_cts      +0.231 ns    0             +30   --        852,093 um2  62.3%   --      --
1.1 outline [12]       --         asap7   4_cts      +17 ps       0             +5    --        6,738 um2    62.5%   --      100% RVT
first gated [13]       c84a7f3    asap7   6_final    +6.4 ps      0             +5    0         6,753 um2    63.0%   48,666  100% RVT
first gated [13]       e5ecaeb    ihp     6_final    +0.004 ns    0             +22   0         848,201 um2  62.0%   50,254  --
branch stitch [14]     02c7a0b    asap7   6_final    +11 ps       0             +5    --        6,678 um2    61.9%   48,666  100% RVT
branch stitch [14]     02c7a0b    ihp     6_final    +0.114 ns    0             +57   --        846,165 um2  61.9%   50,254  --
1.2 release 1 [15]     30f9179    asap7   6_final    +13.7 ps     0             +5    0         6,636 um2    61.9%   48,666  100% RVT
1.2 release 1 [15]     30f9179    asap7   7_leakage  +13.7 ps     0             +5    0         6,624 um2    61.8%   48,666  236 resized
1.2 release 1 [15]     30f9179    ihp     6_final    -0.041 ns    -0.173 ns     +27   0         845,866 um2  61.9%   50,254  --
1.2 release 2 [16]     d0239df    asap7   5_3_eco    --           --            --    0         --           --      48,666  --
1.2 release 2 [16]     d0239df    ihp     6_final    -0.097 ns    --            --    0         --           --      50,254  --
1.2 release 3 [17]     fe1279a    asap7   7_leakage  --           --            --    0         --           --      48,666  --
1.2 release 3 [17]     fe1279a    ihp     6_final    --           --            --    0         --           --      50,254  --
cap upsizing [18]      e2787b6    ihp     6_final    +0.106 ns    0             +23   0         845,997 um2  61.9%   50,254  --
1.2 release [19]       d15d77b    asap7   6_final    +11.4 ps     0             +4    0         6,639 um2    61.9%   48,666  100% RVT
1.2 release [19]       d15d77b    asap7   7_leakage  +11.4 ps     0             +4    0         6,627 um2    61.8%   48,666  241 resized
1.2 release [19]       d15d77b    ihp     6_final    +0.030 ns    0             +15   0         845,997 um2  61.9%   50,254  --
IHP straps [20]        6ad655f    ihp     6_final    +0.048 ns    0             +23   0         845,960 um2  61.9%   50,254  --
=====================  =========  ======  =========  ===========  ============  ====  ========  ===========  ======  ======  ===========

[1] The first ASAP7 placement timed the flow mode, in which every path from
``scan_en`` was held to the functional period. Its func-mode WNS was about
-78 ps, in the correlator.

[3] Engineering runs on the RTL of 6946687 with the stages of the next commit
(cts_grt.rst). Hold is the fast-corner slack in ps, and utilization is after
the tree.

[4] Full signoff run on the routed, extracted layout (signoff.rst), with DRC
and LVS clean on both levels. Cell area there is the standard-cell area of
the final layout, fill and decap aside.

[5] Both levels built from a fresh clone of commit e4038eb by ``make -j2
signoff THREADS=8``, then the ECO, final stage and sign-off redone on the
commit named, with ``--record`` (closure.rst, signoff.rst). Cell area is the
standard-cell area of ``scripts/area_breakdown.py``; cells are signoff's
synthesized count.

[6] Engineering runs at the frozen outline (outline_closure.rst), at 4 to 6
threads in scratch build folders; the tree rows are the tree stage on one
placement, the global-route rows one tree with and without the repair of
commit e8efc90 (cell area there is the placed cells' area), and the fence
rows global placement (HPWL 1.636e6 um with fences, 1.566e6 um without).
The fences were never committed.

[7] ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of
commit f613a39 with an empty HOME. IHP failed setup at the slow corner (2
endpoints) and the fanout of one clock buffer; the ECO of commit e895fd8,
rerun on that build, cleared both (outline_closure.rst). The build was lost
with its machine before its figures were committed; the clean run of the
next row replaces it.

[8] ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of
commit c031528 with an empty HOME, both levels from synthesis to sign-off
and hand-off views: SIGNOFF PASS on both (signoff.rst). The leakage ECO
swapped no cell, and its database equals the closed one.

[9] The first release run of release 1.1: ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a fresh clone of commit 0d02041 with an empty
HOME, pulled to later commits before its leakage ECO (signoff.rst). SIGNOFF
PASS on both levels. The leakage rows are the ECO's own timing of its round
databases (leakage_recovery.rst), whose routes were clean; each failed the
guard on hold at FF, with every slack still positive. Attempts 1 and 2 ran on
the build of commit c031528, attempt 3 on the release run's.

[10] The release run of release 1.1 as tagged: ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a fresh clone of commit ccd49f0 with an empty
HOME, pulled to 002198c before its leakage ECO (signoff.rst). SIGNOFF PASS on
both levels and on the leakage ECO (attempt 4 in leakage_recovery.rst: no net
rerouted, leakage 0.0062776 mW against the closed 0.0063199 mW).

[11] The tag ``v1.1`` built again by ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a fresh clone with an empty HOME and no pull
(signoff.rst): SIGNOFF PASS on both levels and on the leakage ECO (0.0062774
mW against the closed 0.0063194 mW).

[12] The gated RTL placed and its tree built at the release 1.1 outline
before the RTL was frozen (``make cts`` at 4 threads in the working tree,
power_recovery.rst). That RTL still had the oscillator's hold multiplexer,
which commit 1aa8a65 left out. Hold is the fast-corner slack in ps.

[13] ``make -j2 signoff THREADS=6 SIGNOFF_FLAGS=--record`` on a clone of
commit c84a7f3: SIGNOFF PASS on both levels. IHP was stopped at detailed
routing and built again from the tree with the global-route change of commit
e5ecaeb (power_recovery.rst).

[14] ``make final`` of both levels at 4 threads in the working tree with the
chains stitched by clock branch. Slack and hold are the flow's own view of
the extracted final layout. Sign-off's power check on the ASAP7 layout gave
the closed leakage from which the leakage ECO's goal was derived.

[15] The first release run of release 1.2: ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a fresh clone of commit 30f9179 with an empty
HOME. SIGNOFF PASS on ASAP7 and its leakage ECO, SIGNOFF FAIL on IHP (setup,
one antenna ratio, one load and one port skew, power_recovery.rst).

[16] The second release run, the same command on a fresh clone of commit
d0239df on a new machine of the same kind. ASAP7 stopped in its ECO on a pin
without an access point (DRT-1231); IHP failed setup (3 endpoints) and
capacitance on three output registers (power_recovery.rst).

[17] The third release run, on a fresh clone of commit fe1279a: SIGNOFF PASS
on ASAP7 and its leakage ECO, SIGNOFF FAIL on IHP on capacitance alone (three
output registers' Q at up to 319.7 fF against 300 fF). The machine was
replaced before the figures were copied, so only the verdicts and the
failing figures, noted during the run, remain.

[18] ``make LEVEL=mrc_ihp final`` at 8 threads in the working tree, with the
flow of commit e2787b6 (the half-size twins of commit a8b0d46 and the ECO's
driver upsizing), then sign-off's slack, electrical, clocks, power and
antenna checks (``signoff run --only``): all passed, with 35.816 mW.

[19] The release run of release 1.2: ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a fresh clone of commit d15d77b with an empty
HOME and no pull. SIGNOFF PASS on both levels and on the leakage ECO
(signoff.rst).

[20] The IHP sign-off run: ``make signoff-build-mrc_ihp THREADS=8
SIGNOFF_FLAGS=--record`` on a fresh clone of commit 6ad655f with an empty
HOME, whose TopMetal1 straps run to the north and south die edges. SIGNOFF
PASS with the project's own checks, and again from ``signoff run --release``
with the lock compared (signoff.rst, "IHP with the top straps at the die
edges").

[2] 40,713 to 47,642 on ASAP7 and 42,577 to 49,691 on IHP over N_HYP = 4, 8
and 12 (trial_synthesis.rst).


The rows from commit e7e192e on are the flow's own runs of the committed tree
(``make LEVEL=... place check early``), in ``build/LEVEL/reports/``. The
cell area is the synthesized area with buffers and ties. The rewrite of commit
6946687 changed no logic, but its placement read 0.18 ns worse on IHP, so
commit 1e5b2e0 added one pass of setup repair to the resize stage. On that
commit both levels pass the targets script and ``signoff run --early``.
Records: trial_synthesis.rst (N_HYP), loop_timing.rst (the loop alone at IHP
slow), placement.rst (placed timing), cts_grt.rst (the first tree and global
route), first_route.rst (the engineering routes and what they found), closure.rst
(the runs after the first sign-off and the clean rebuild), signoff.rst
(the full sign-off) and model_accuracy.txt (the model's SNR estimate on
20,000 packets a point with the number of packets beyond each of five
distances from the channel's SNR, the phase loop's tracking range on 40
packets a point, and 1,000 further packets at the largest clean offset of each
case, on the channel model, written by ``model/accuracy.py``). Its first
version had five packets a point for the SNR estimate and no edges part, and
its second 200 packets a point. The estimate's largest distance from the
channel's SNR grew with the count: 0.7, 1.0 and 1.6 dB at 60 LSB from 15 to
25 dB, and 1.4, 2.3 and 3.7 dB at 150 LSB from 15 to 40 dB, for 5, 200 and
20,000 packets; at the tracking edges up to 7 packets in 1,000 had symbol
errors.

Runs
====

One row per run of the flow that decided something. WNS and TNS are setup
figures at the slow corner in the func mode, from the placement parasitics
estimate with ideal clocks. Cells are synthesized cells without buffers and
ties. Utilization is after detailed placement. Hold, overflow and DRC need the
clock tree and routing, which no run has reached yet.

=====================  =========  ======  ========  ===========  ============  ====  ========  ===========  ======  ======  ===========
Run                    Commit     Level   Stage     WNS          TNS           Hold  Overflow  Cell area    Util.   Cells   Vt mix
=====================  =========  ======  ========  ===========  ============  ====  ========  ===========  ======  ======  ===========
trial synthesis        e30b1c4    both    1_synth   --           --            --    --        --           --      [2]     --
first placement        8235e30    ihp     3_4_dpl   -1.709 ns    -98.0 ns      --    --        691,061 um2  --      48,850  --
first placement        8235e30    asap7   3_4_dpl   -837 ps [1]  -1,065 ns     --    --        6,133 um2    --      46,975  100% RVT
placed timing fixed    46f1129    ihp     3_4_dpl   -0.140 ns    -0.300 ns     --    --        713,935 um2  55.6%   49,817  --
placed timing fixed    46f1129    asap7   3_4_dpl   +32.2 ps     0             --    --        6,292 um2    54.2%   48,324  100% RVT
=====================  =========  ======  ========  ===========  ============  ====  ========  ===========  ======  ======  ===========

[1] The first ASAP7 placement timed the flow mode, in which every path from
``scan_en`` was held to the functional period. Its func-mode WNS was about
-78 ps, in the correlator.

[2] 40,713 to 47,642 on ASAP7 and 42,577 to 49,691 on IHP over N_HYP = 4, 8
and 12 (trial_synthesis.rst).


The rows of commit 46f1129 are the flow's own run of the committed tree
(``make LEVEL=... place check early``), in ``build/LEVEL/reports/``. Both
levels pass the targets script and ``signoff run --early`` on that database.
Records: trial_synthesis.rst (N_HYP), loop_timing.rst (the loop alone at IHP
slow), placement.rst (placed timing).

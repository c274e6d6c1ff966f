First scan stitching, clock tree and global route
=================================================

The stages 3_5_scan_stitch, 4_cts and 5_1_grt were run once on both levels,
on the RTL of commit 6946687, in engineering folders (``build/cts/LEVEL``).
The resize stage was edited while these runs went on, so their 3_3_resize
step may differ from that of commit 1e5b2e0. Setup is timed in the func mode
and hold in the flow mode, with both corners loaded and the SDC read again
after the tree.

Results
-------

=======================================  ==================  ==================
Figure                                   mrc_asap7           mrc_ihp
=======================================  ==================  ==================
Chains                                   8 x 568             8 x 548
Inversions per chain                     568                 0
Insertion delay, mean, slow / fast       0.357 / 0.194 ns    2.247 / 1.050 ns
Skew at the flops, slow / fast           0.034 / 0.031 ns    0.381 / 0.256 ns
Setup after the tree, slow               +0.001 ns           -0.027 ns
Hold after the tree, fast                +0.005 ns           +0.032 ns
Setup after global route, slow           -0.028 ns           -0.510 ns
TNS after global route, slow             -1.55 ns            -80.6 ns
Hold after global route, fast            -0.000 ns           +0.048 ns
Overflow                                 0                   0
Antenna violations after repair          0 (no rules)        0 (2 diodes)
Cells after the tree                     51,571              57,956
Utilization after the tree               55.6%               59.3%
Vt mix                                   100% RVT            single Vt
=======================================  ==================  ==================

The clock report comes from ``scripts/clock_report.tcl`` and covers each of
the six gated branches as well as the ungated flops (``4_cts_clock.txt``).

Diagnosis
---------

* IHP's tree takes about 41% of the period (depth 8 to 9, with the fanout
  limit of 8 on every clock net), and the clock gates are clocked about
  1.9 ns before their flops, which costs the enable setup checks. The buffer
  distance of 100 um has not been tuned.
* Global route adds wire that the placement estimate did not see, and no
  repair runs at that stage yet. ASAP7 misses by 28 ps, IHP by 0.51 ns.
* Setup repair after the tree left chains of rebuffer cells that missed by up
  to 0.66 ns once legalized. The stage removes rebuffer cells driven by other
  rebuffer cells and repairs again without new buffers, which is a
  workaround.

Not run
-------

Detailed routing, signoff on these databases, shift-mode timing and the
targets script on the 4_cts database.

Decision loop alone at IHP slow
===============================

The decision loop (combiner, demapper and LMS) was synthesized alone with the
flow's synthesis settings, the synthesis buffers removed and the netlist
repaired without placement, and timed at 5.464 ns with 165 ps of setup
uncertainty and 5% derates at the slow corner. This is the loop-alone run that
the design review asks for (R5).

First run
---------

The first complete RTL (before commit 8235e30) missed by 1.43 ns in its last
stage. ABC mapped the adders behind wide selects as near-ripple chains: a
30-bit adder alone mapped in 2.5 ns, and with a shift and a saturation behind
it in 7.1 ns. Tightening ABC's delay target to 4.7 ns gave the same netlist,
because ABC's own estimate already met it.

Fix
---

* Adders on critical and tail paths are Kogge-Stone networks with one module
  per carry level (``mrc_carry_level``, ``mrc_adder``), which ABC maps one at
  a time and cannot flatten into a ripple.
* The six-cycle table registers the update sum, so the last stage only shifts
  and saturates. Saturation of y and g moved into the compare stage.
* 3h, 5h and 7h are registered at the start of the symbol, so no adder sits
  ahead of the update rows.
* The LLR lanes share one unit over four cycles, off the loop.

Result
------

=====  ==================================  ==========  =========
Stage  Logic                               Before      After
=====  ==================================  ==========  =========
S1     products, carry-save levels         +0.07 ns    +0.91 ns
S2     rest of the trees, adder            +0.37       +1.57
S3     saturate, compare, decide           +0.72       +0.16
S4     update rows, carry-save tree        -0.12       +0.15
S5     update sum                          -1.43       +3.42
S6     shift, saturate to h                (in S5)     +2.42
Tails  phase detector, LLR, error square   -1.52       +0.03
=====  ==================================  ==========  =========

The loop units took 28,141 IHP cells before and 31,858 after. On ASAP7 at
1.111 ns in RVT alone the worst loop path went from -295 ps to +94 ps. The
figures come from the loop-alone runs of commit 8235e30. The later
``make unit UNIT=mrc_lms LEVEL=mrc_ihp`` run on the same commit gave +1.007 ns
register to register with ideal wires.

Placed, the loop paths met on both levels from commit 46f1129 on, after the
decision register and h were copied per consumer (see the placement record).

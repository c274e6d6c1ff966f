Closure at the frozen outline
=============================

The runs that froze the outline at 62%, put the grids on their specified
layers and took IHP's setup miss at its causes. Slack is in ns, setup at the
slow corner in the func mode unless named otherwise. The engineering runs
below used scratch build folders at 4 to 6 threads; the clean run of commit
c031528 at the end is the one behind the results.

Outline and utilization
-----------------------

Both levels now take ``DIE_SIZE`` from the specification's outline table
(116.04 x 97.06 um and 1,314.82 x 1,098.20 um), so the floorplan no longer
follows synthesis. The targets script holds the final utilization, fill and
decap aside, to 61 to 63%, and the placed one to a window derived from the
growth measured between detailed placement and the final database on the
layouts of commit e4038eb (ASAP7 54.3% to 55.7%, IHP 56.0% to 60.0%): 59.5 to
61.5% on ASAP7 and 57 to 59% on IHP. The final check fails on those layouts::

    FAIL utilization 55.7% (window 61 to 63%)
    FAIL utilization 60.0% (window 61 to 63%)

On the frozen outline, with the synthesis of commit e4038eb, IHP placed at
57.8% and ASAP7 reached 62.2% after the tree.

Clock tree (IHP)
----------------

The IHP tree took 2.2 ns of insertion, 40% of the period, and 34.8 of the
block's 70.0 mW. The tree stage's log and a trial of the tree alone on the
placed database of commit e4038eb showed three causes:

- Buffers every 100 um on a die of 1.3 mm put up to 10 levels of buf_16 on
  the deepest branch (``CTS-0102  Path depth 9 - 10`` for the decision loop).
- Characterization picked buf_16 for every leaf (``CTS-0051 Sink buffer is
  sg13g2_buf_16``), and balancing added about 480 dummy loads.
- The gated groups spread over the die (the decision loop's 2,087 flops have
  an average sink wire length of 971 um), so every branch is deep, and the
  ungated branch takes delay buffers to match them.

=====================================  ========  =========  ======  ===========
Tree alone, no repair                  Cells     Area um2   Skew    Mean insert.
=====================================  ========  =========  ======  ===========
100 um, buf_16 leaves, dummy loads     1,536     55,477     0.260   2.288
300 um                                 1,449     50,972     0.345   1.892
300 um, buf_4 leaves                   1,448     30,072     0.381   1.899
300 um, buf_8 leaves                   1,448     36,281     0.333   1.872
300 um, buf_8 leaves, no dummy loads   967       29,580     0.332   1.868
=====================================  ========  =========  ======  ===========

Clock gates moved to the centre of their sinks before the tree gave exactly
the same tree, because balancing sets the insertion of every branch to that
of the deepest one, so the gates stay where the placer put them.
``-balance_levels`` changed nothing either. The full tree stage with repair
then ran on one placement at the frozen outline:

============================  ==========  ==========  ======  =======  =====
Tree stage                    Setup WNS   TNS         Skew    Insert.  Util.
============================  ==========  ==========  ======  =======  =====
100 um, buf_16, dummy loads   -0.231      -4.72       0.309   2.239    62.1%
300 um, buf_8, no dummies     -0.147      -0.64       0.254   1.811    60.2%
============================  ==========  ==========  ======  =======  =====

The flow keeps 300 um, buf_8 leaves and no dummy loads (commit c77f77e). The
cluster size stays at 8, the Liberty fanout limit. The same runs exposed a
fault in the project's clock report: OpenDB escapes the brackets of bus bits
and STA does not, so the report matched only the scalar flops of each gated
branch and counted the rest as ungated. It now reports, for example, 915
sinks behind the correlator's gate instead of 23.

Global route
------------

The tree's setup repair works on the placement estimate, which misses the
detours of the routed nets. On the same placement the new tree went from
-0.147 ns (TNS -0.64 ns) at the tree to -0.620 ns (TNS -49.9 ns) at global
route, with no overflow. The global-route stage now repairs setup once more
on the global-route parasitics, with 0.2 ns of margin on IHP and 10 ps on
ASAP7, and reroutes the changed nets incrementally (commit e8efc90):

==========================  ==========  ==========  ============
Global route, IHP           Setup WNS   TNS         Cell area
==========================  ==========  ==========  ============
no repair                   -0.620      -49.9       845,142 um2
repair at 0.2 ns            -0.551      -35.8       850,337 um2
==========================  ==========  ==========  ============

What remained was the configuration unit's compare path below, which the
synthesis of those runs still had.

Configuration to correlator (RTL)
---------------------------------

The sign-off worst path of IHP ran from ``u_config.sample_index`` through the
14-bit compare ``sample_index <= last_needed`` (``payload_write``), which
synthesis merged through ``beat_ready`` into ``corr_valid``, and on into
``u_correlator.issue_hyp``: 25 cells. The compares of the count are now
registered one cycle ahead from ``sample_following`` (commit 007ff1c, design
review R9). On the synthesized IHP netlist at the slow corner with ideal
clocks the path went from 25 cells and 4.95 ns to 13 cells and 2.38 ns, and
the worst path of the netlist moved into the LMS with +0.77 ns.

Placement guides
----------------

``scripts/unit_islands.py`` counts the islands of each unit on a placed
database (tiles of 40 um joined at edges or corners, islands of at least 5%).
On the frozen IHP outline (synthesis of commit e4038eb) the derotators came
out as two islands each and the configuration unit as three:

=============  =====  =============================================
Unit           Cells  Islands (share at centre, um)
=============  =====  =============================================
u_derotator0   3,847  68% at (306, 360), 32% at (472, 818)
u_derotator1   3,836  69% at (240, 113), 31% at (400, 556)
u_config       2,064  78% at (664, 191), 15% at (59, 395), 6%
=============  =====  =============================================

The north island of each derotator holds the phase tracking (``theta``,
``theta_prev``, ``frequency``, ``step_f``, ``step_p``), which the LMS updates,
and the south one the rotation (``i_rows``, ``q_rows``, ``cos_mag``,
``sin_mag``), which reads the sample history. The split follows the data.
Fences for both derotators between the history and the combiner (an OpenDB
region and group each, which global placement honours) confirmed it:

==========================  ==========  ==========  ============
Global placement, IHP       Setup WNS   TNS         HPWL
==========================  ==========  ==========  ============
no guide                    -0.310      -20.7       1.566e6 um
derotator fences            -1.011      -49.9       1.636e6 um
==========================  ==========  ==========  ============

No guide is used. The configuration unit's main island lies at the south
edge beside the clock pin and the clock gates, and its registered strobes
(R9) now reach the units through flops.

Clean rebuild
-------------

``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit f613a39 with an empty HOME, both levels side by side, from synthesis
to sign-off. Two earlier starts were stopped in placement. The first placed
IHP in ASAP7's outline (``GPL-0301 Utilization 10543.037 % exceeds 100%``),
because the level settings defaulted ``DIE_SIZE`` with ``?=`` and the IHP
make took ASAP7's value from the environment (commit 5909b29). The second was
stopped to take IHP's outline again for the smaller tree (commit 72332bd).

ASAP7 gave SIGNOFF PASS with every own check passing. IHP gave SIGNOFF FAIL
on two classes, with everything else passing:

::

    FAIL  electrical   13 of 19 items passed, 237 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_status_clk/X 16 (at most 8)
    OPEN  slack        29 of 30 items passed, 241 s
            fail setup/func/slow_1p08V_125C: -0.014686 ns (at least 0), u_config.reg_mu[3]/Q to
            u_lms.update_cut[192]/D; 2 of 8730 endpoints miss, by 0.02806 ns in all

Setup at the IHP slow corner
----------------------------

The two endpoints are bits of the LMS weight update behind the step-size
register ``u_config.reg_mu[3]``. The register sits in the configuration unit
at the south edge and the LMS in the north half, so the path is mostly wire:
``u_lms.g5762`` (nand2_1) drives 86 fF with a 0.80 ns slew and
``u_lms.g8282`` (o21ai_1) 38 fF with 0.60 ns. The flow's own extraction read
+0.207 ns on the same layout, because sign-off's slow corner takes the
nominal rules' capacitance times 1.12. The ECO's setup repair had been left
off on IHP, since with 0.35 ns of margin over the nominal extraction it
resized many cells and the rerouted layout of commit e4038eb read worse.

The extraction stage now also writes the slow corner's SPEF with the
capacitance scaled by 1.12 (``adjust_rc``), and the ECO times its slow scene
on it and repairs setup by sizing with 0.05 ns of margin (commits b491f4a and
e895fd8). On the layout above it read -14.7 ps, the figure that sign-off
gives, and one upsized cell cleared both endpoints: eight nets were rerouted.
A first try extracted in the ECO's own session, which rewrote the routed
wires, and its detailed route stopped on ``DRT-1010 Unsupported
non-orthogonal wire``, as the note in the extraction stage warns.

Clock fanout
------------

The status logic's branch has 85 flops. With buffers every 300 um its tree
has one level of 11 leaf buffers and a top buffer driving 16 loads, twice the
Liberty fanout limit. The tree stage repairs no clock net for fanout. The ECO
now gives a clock buffer above the limit a twin of the same cell on the same
input net, which takes the loads right of the median, so both halves keep
the branch's depth::

    clock net clknet_0_status_clk: 16 loads, 8 moved to clkbuf_0_status_clk_twin

Final clean run
---------------

The build of commit f613a39 and its reruns were lost with their machine
before their figures were committed. ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` therefore ran once more on a fresh clone of commit
c031528 (the flow of e895fd8 and the leakage ECO and hand-off views in
``make signoff``), with an empty HOME, from synthesis to sign-off in 1 h 40
min. Global route read exactly as in the run of f613a39 (ASAP7 +0.002 ns,
IHP -0.104 ns on one endpoint), since the stages repeat at a fixed thread
count. The ECO read -17.4 ps on IHP's scaled slow extraction (3 endpoints),
upsized one cell, rerouted 8 nets and split the status branch's top clock
buffer. Both levels gave SIGNOFF PASS, with the scan shift simulation, the
four-state check, the targets script and the hand-off views passing
(runs/signoff.rst).

Classes before and after
------------------------

Before is the sign-off of the layouts of commits daee6bc and e5b2a06 (larger
dies, grids on M9 and TopMetal1 only). After is the clean run of commit
c031528. Slack in ns, IR drop of the worse rail.

========================  ===========================  =============================
Class                     mrc_asap7 before / after     mrc_ihp before / after
========================  ===========================  =============================
Setup, func, slow corner  +0.012 / +0.007              -0.305 (131 ends) / +0.154
Hold, worst corner        +0.005 / +0.005              +0.032 / +0.061
Slew, capacitance         pass / pass                  pass / pass
Fanout                    not limited / not limited    pass / pass [1]
Clock latency, skew       0.341, 0.034 / 0.344, 0.045  2.169, 0.296 / 1.644, 0.304
DRC                       0 / 0 (sampled windows)      0 / 0 (main rules)
LVS                       clean / clean                clean / clean
Antennas                  no rules in the kit          clean / clean
IR drop                   2.31% / 1.79%                0.56% / 0.44%
Power                     10.02 / 10.02 mW             70.0 / 54.9 mW
Utilization               55.7% / 62.0%                60.0% / 61.8%
Die area                  12,499.5 / 11,262.8 um2      1,492,000 / 1,403,484 um2
Grid straps               M9 / M8 and M9               TopMetal1 / Metal5, TopMetal1
========================  ===========================  =============================

[1] The fanout of clock buffers failed in the run of commit f613a39 (16
loads on ``clkbuf_0_status_clk``, at most 8) and passes since the ECO's
split.

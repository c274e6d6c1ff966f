Closure runs after the first sign-off
=====================================

What was run between the first full sign-off (commit 4003245) and the clean
rebuild of ``make signoff``, and what each run decided. Slack is in ns, setup
at the slow corner in the func mode unless named otherwise.

Setup margin at the clock tree (IHP)
------------------------------------

The first IHP layout left the tree stage at -0.026 ns, global route at
-0.448 ns (TNS -81.0 ns) and sign-off's slow corner at -0.197 ns. The ECO
cannot repair setup on IHP (RSZ-0074 on nets with an antenna diode), so the
margin must be taken at the tree. Both runs below started from the placed and
stitched database of that layout (``build/mrc_ihp/3_5_scan_stitch.odb``,
synthesis of commit 4003245), with the clock-tree stage of commit 2a62630,
in a scratch build folder; their reports are ``4_cts_timing.rpt`` and
``5_1_grt_timing.rpt`` there.

==============  ========  ============  ===============  =============  ===========
SETUP_MARGIN    Threads   4_cts WNS     5_1_grt WNS      5_1_grt TNS    Cell area
==============  ========  ============  ===============  =============  ===========
0 (first run)   8         -0.026        -0.448           -81.0          866,810 um2
0.25            8         +0.199        -0.388           -22.2          869,208 um2
0.35            4         +0.203        -0.214           -9.9           870,745 um2
==============  ========  ============  ===============  =============  ===========

With 0.25 ns the repair stopped on 41 endpoints short of the margin, mostly
the correlator's accumulator carry chains, where the capture flop's clock
arrives 0.2 ns before the launch flop's. A larger margin did not move the
worst endpoint at the tree, but it moved the many endpoints behind it, and
global route improved by 0.17 ns. The flow keeps 0.35 ns (commit 00b22ae).
The cell area is the tree stage's, every instance included.

The same runs showed the tree stage timing the ``scan_en`` paths in the flow
mode for the first time (commit 2a62630): -3.59 ns of setup at the
functional period, which no chip applies, and +0.030 ns of hold at the fast
corner after repair.

Register names (rtl check)
--------------------------

The first sign-off's rtl check failed on both levels through 64 (ASAP7) and
83 (IHP) RTL registers without a partner in the netlist: the correlator's
``operand`` words, which memory sharing had merged into two wide words with
other indices; the configuration state, which FSM extraction had recoded into
nine one-hot flops; and everything they fed. Synthesis was changed to map the
unpacked arrays as written (``memory -nowiden``) and to keep the state
encoding (``synth -nofsm``), and the new netlist of each level was taken to
its floorplan (``make LEVEL=... OUT=... floorplan`` at 4 threads) and judged
with ``signoff run --only rtl,equiv`` on that floorplan database:

==========  ======  =============================  ==================================
Level       equiv   rtl: registers that differ     RTL registers without a partner
==========  ======  =============================  ==================================
mrc_asap7   pass    214 of 4,822                   u_config.total[0], last_search[0]
mrc_ihp     pass    214 of 4,652                   u_config.total[0], last_search[0]
==========  ======  =============================  ==================================

Bit 0 of both registers only ever loads a constant 1 and has no reset, so
synthesis ties it and removes the flop. With the two listed under
``[[retimed]]``, the rtl check passed on the ASAP7 floorplan database
(315 of 14,102 compare points rest on the check's 20,000 random cycles; a
note says that ``u_config.flag_tlast_late``, ``sample_following[13]`` and
``sample_index[13]`` behind them never changed in those cycles), and failed
only on the stale pending row, which was then removed. The IHP run with
``[[retimed]]`` was not made separately; the clean rebuild below judges both.
The ASAP7 synthesized area went from 6,187.4 um2 to 6,159.5 um2 and the
flops from 4,550 to 4,539.

IHP power grid
--------------

The floorplan no longer builds the Metal5 mesh (commit 06382c3). The new
floorplan of the IHP netlist has rails on Metal1 and straps on TopMetal1
only, and every shape of both nets connected (PSM-0040); the targets script
passes on it and fails on the first layout's floorplan database, which has
the mesh.

Setup repair in the IHP ECO
---------------------------

IHP's ECO repaired hold only, because setup repair on the routed database
stopped with RSZ-0074 (the resizer could not build a net's route tree from
the global routes). The runs below started from the first layout's routed
and extracted database (``build/mrc_ihp/5_2_route.odb`` and its SPEF, commit
4003245), at 4 threads in a scratch folder, with the ECO of the commit
named or a trial copy of it:

* Setup repair as it was, margin 0.2 ns: stops on net ``_01196_`` (the
  output of ``u_combiner.g8`` and two buffer inputs, no antenna diode).
* The same after a fresh global route in the ECO session: stops on the same
  net, so the diodes added after global route are not the cause.
* Placement estimates for the repaired nets (``estimate_parasitics
  -placement`` before the SPEF): the hold repair stops with EST-0104
  (inconsistent parasitics state).
* RSZ-0074 caught, the named net's cells kept (dont_touch) and the repair
  started again: one restart, the repair reached +0.200 ns at the nominal
  extraction with 16 more cells resized, 307 nets touched and 361 rerouted
  with no router violation. Extracted again, the layout read +0.066 ns of
  setup at the slow corner (from -0.031 ns) and +0.028 ns of hold at the
  fast corner; shift mode +17.84 ns and +0.037 ns.
* The same with new buffers allowed and a margin of 0.35 ns: a new net
  stopped the repair in each of 20 restarts, and the run was stopped.

The ECO of commit 7a77edf keeps the sizing-only repair with the restart,
marks the net too, and takes the marks off after the repair; IHP's margin
there is 0.35 ns.

Clean rebuild: make signoff on commit e4038eb
---------------------------------------------

``make -j2 signoff THREADS=8`` on a fresh clone of commit e4038eb, with no
build folder, built both levels side by side from synthesis to GDS and ran
the command and the project's own checks; it took 2 h 24 min (03:23 to
05:47). The lock check had nothing to compare in that clone's folder (N/A);
every other check ran. Stage times in seconds:

=========  =====  =====  ====  =====  ====  ======  =====  =====  =====
Level      synth  gpl    dpl   4_cts  grt   route   rc     eco    final
=========  =====  =====  ====  =====  ====  ======  =====  =====  =====
mrc_asap7  172    646    125   366    135   2,598   47     1,253  226
mrc_ihp    153    471    93    1,079  143   3,998   47     892    148
=========  =====  =====  ====  =====  ====  ======  =====  =====  =====

Verdicts (``build/signoff/summary.txt`` of that run):

* mrc_asap7: SIGNOFF PASS, 27 checks passed, rtl among them, and the scan
  shift (8 chains of 566 to 567), four-state and targets checks passed.
  Setup func SS / TT / FF +0.012 / +0.300 / +0.373 ns, hold +0.006 / +0.006 / +0.005 ns;
  shift setup +4.78 / +5.04 / +5.20 ns, hold +0.006 / +0.006 / +0.005 ns;
  IR drop 2.32%; power 10.02 mW; utilization 55.7%; cell area
  6,657.3 um2.
* mrc_ihp: SIGNOFF FAIL. The rtl check passed. Setup at the slow corner
  read -0.305 ns (open, listed), and the ir check stopped with an error:
  the die follows the synthesized area and came out 3.4 um lower, so the
  committed feed points at the top ends of the straps lay on no wire.
  Hold +0.032 ns at the fast corner, power 70.0 mW, utilization 60.0%.

The new netlists put a path from ``u_config.sample_index`` through the
configuration's comparison into ``u_correlator.issue_hyp`` first on IHP:
the tree stage left it at -0.164 ns despite the margin of 0.35 ns, with the
capture flop clocked 0.21 ns before the launch flop, and global route read
-0.739 ns. The ECO of that commit repaired hold only. Commit 9001d67 writes
the feed points of the new floorplans and makes the targets script compare
them with the layout; commit 7a77edf adds the setup repair to IHP's ECO.

Setup repair in the IHP ECO, on the clean rebuild's layout
----------------------------------------------------------

The ECO of commits 7a77edf and daee6bc was run on the routed layout of the
clean rebuild (``make signoff`` at 8 threads, stages up to date to
``5_2_route_rc``). With buffer removal allowed, the repair crashed with
signal 11 in its first pass (``Resizer::estimateSlewsAfterBufferRemoval``);
without it, the repair went from -0.195 ns to an estimated -0.149 ns
(30 cells resized, 49 pin swaps, no RSZ-0074), and 220 nets were rerouted.
Extracted again, the layout read -0.278 ns at the slow corner (TNS
-16.4 ns), worse than before the repair: the worst path,
``u_config.last_needed[5]`` to ``u_correlator.issue_hyp[1]``, had its
capture clock at 2.001 ns against 2.271 ns at its launch flop. IHP's ECO
went back to hold only (commit e5b2a06). The restart past RSZ-0074 and the
repair without buffer removal stay in the ECO, where ASAP7 uses them (its
repair removed no buffer on either layout).

Sign-off of the rebuilt layouts
-------------------------------

On the clean rebuild's build folder, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` redid the ECO, the final stage, the GDS and every
check: ASAP7 on commit daee6bc, IHP on commit e5b2a06. Both runs ran in the
repository's own folder, so the lock check compared the limit files and
passed.

* mrc_asap7: SIGNOFF PASS. Every figure equals the clean rebuild's (the
  ECO's setup repair sized and swapped Vt on 7 cells, as before).
* mrc_ihp: SIGNOFF OPEN. Setup at the slow corner -0.305 ns on 131 of
  8,750 endpoints (TNS -21.9 ns), listed in ``signoff/pending``; every other
  check passed, ir among them (VDD 0.56%, VSS 0.52%) with the feed points of
  commit 9001d67.

The summary (``build/signoff/summary.txt``) was written by
``scripts/signoff_summary.py`` after the IHP run, since the IHP part of the
run started on daee6bc was stopped when commit e5b2a06 changed IHP's ECO.

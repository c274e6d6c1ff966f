Router check on the closed ASAP7 layout
=======================================

Detailed routing of ``mrc_asap7`` at release 1.1 ended with no violation
(``[INFO DRT-0199]   Number of violations = 0.`` in the last iteration, and an
empty ``5_2_route_drc.rpt``). The router's own checker, ``drt::check_drc``,
run over the whole die as the leakage ECO runs it, finds 211 markers on the
closed layout ``6_final.odb`` and on ``5_2_route.odb``. We traced where they
lie, which stage and which setting produce them, and whether the layout has
them. They are an artefact of the way the checker tiles the die, and the
layout is clean at every one of them.

All runs below read copies of the release run's databases, at 4 threads
unless stated.

Where the markers lie
---------------------

Every marker is on M2 to M5 and every source is a routed net. No marker names
a cell, a pin or an obstruction, and none is on M1. 172 markers have one net
as their source, so the checker saw a fault within a single net, and 39 have
two. One pairs a signal wire with the pad of a VSS stack (100.89, 45.88 um),
one a signal with the clock net ``clknet_5_29__leaf_loop_clk``.

=======================  ====  ====  ====  ====  =====
Rule                     M2    M3    M4    M5    Total
=======================  ====  ====  ====  ====  =====
End-of-line keep-out     18    90    15    3     126
Metal spacing            6     21    2     1     30
Corner spacing           15    12    2     0     29
End-of-line spacing      1     11    4     1     17
Minimum width            0     9     0     0     9
=======================  ====  ====  ====  ====  =====

The markers lie in stripes. 124 sit on M3 tracks at x = 17.97, 41.88,
65.85, 89.79 and 113.73 um, 36 on M2 at y = 17.95, 53.86 and 89.78 um, and
the other 51 along shorter runs elsewhere. The checker works in tiles of 7 gcells (3.99 um) from
the die origin and loads, for each tile, what lies within 2 um of it. All
211 markers lie within 30 nm of a line 2 um outside a tile edge. The same
test with the tile grid shifted by 0.1 to 3 um catches between 0 and 17 of
them. The stripes repeat every 6 tiles in x because a tile is 110 M3 pitches
(36 nm) and 30 nm wide, so the track phase at the margin edge comes back
after 6 tiles (180 nm, 5 pitches). In y the M2 track pattern repeats every
row (270 nm), and the phase comes back after 9 tiles.

Two markers, read from the DEF and the GDS:

- Metal spacing on ``u_derotator1.g_phase[1].u_phase.gen[57]`` at
  (17.964, 4.685) to (17.982, 4.693) um on M3. The net has VIA34 at y = 4.668
  um and VIA23 at y = 4.707 um on track x = 17.973 um, joined by an M3 wire.
  The marker is the 8 nm between the two via pads, which the wire fills. In
  the GDS the M3 is one rectangle from 4.651 to 4.721 um.
- Minimum width on ``_14533_`` at (14.004, 73.805) to (14.022, 73.820) um on
  M3. This is exactly the router's patch ``RECT ( -9 14 9 29 )`` at
  (14.013, 73.791), which abuts the VIA23 pad below it. In the GDS the M3 is
  one 18 nm wide rectangle from 73.656 to 73.820 um.

Which stage and which setting
-----------------------------

The same markers come from every database and every kind of session that we
tried. Only the area that the check covers changes them.

===================================================================  =======
Run                                                                  Markers
===================================================================  =======
``6_final.odb``, die, 4 threads                                      211
``6_final.odb``, die, 2 threads and 1 thread                         211
``5_2_route.odb``, die                                               211
``5_2_route.odb``, die, fill and decap removed                       211
Route stage again on ``5_1_grt.odb``, same session, before the fill  211
The same session after ``filler_placement``                          211
``closed_check.rpt`` of the release run's leakage ECO                211
``7_leakage.odb``, die                                               211
``6_final.odb``, box (17.0, 3.0) to (19.0, 6.0) um                   0
``6_final.odb``, box (15.96, 3.0) to (19.95, 6.0) um                 9
===================================================================  =======

The repeated route ran at 8 threads (12 min 46 s of detailed routing) with
the route stage's own settings (``set_routing_layers -signal M2-M7``,
``-droute_end_iter 64``, no via-in-pin layers) and ended, as in the release
run, with ``Number of violations = 0``. The database on disk
and the router's memory give the same 211 markers, so neither reading the
database back nor the fill placed after routing plays a part. Between
``5_2_route.odb`` and ``6_final.odb``, 207 markers are the same and four
differ only in the name of one net (``_00487_`` became ``net3741`` in the
ECO). The ECO and final stages add none, and ``7_leakage.odb`` has exactly
the closed layout's 211.

In the boxed runs the checker starts only the tiles whose area grown by
0.5 um meets the box. With the box's left edge at 16.45 um the markers at
x = 17.97 um appear, and with the edge at 16.50 um they vanish. That is where
the tile from 11.97 to 15.96 um stops running, and its 2 um margin ends at
17.96 um. Near that edge the tile sees part of a net's shapes (a via's pad
without the wire beside it, or the other way round) and reports the gap, stub
or line end that it sees. Because of this, the router's own final count of 0
and the checker's 211 differ.

The geometry
------------

We cut a window 0.6 um around each marker out of ``6_final.gds`` and merged
each layer's metal. The measurements use the M2 to M5 values of the
technology LEF (width 18 nm, spacing 18 nm, corner spacing 20 nm).

=======================  =======  ==========  =======  =========  ==========  =========
Rule                     Markers  Box filled  On edge  Under 18   Under 18    Corner
                                  with metal           nm wide    nm apart    under 20
=======================  =======  ==========  =======  =========  ==========  =========
End-of-line keep-out     126      40          86       0          0           0
Metal spacing            30       30          0        0          0           0
Corner spacing           29       0           0        0          0           0
End-of-line spacing      17       17          0        0          0           0
Minimum width            9        9           0        0          0           0
=======================  =======  ==========  =======  =========  ==========  =========

Every marker with an area on a single net lies in solid metal of that net, so
the gap or stub that the checker saw does not exist. The other 86 end-of-line
keep-out markers have no area and lie on edges of metal, and the corner
spacing markers lie between two nets. Within 30 nm of a marker, no metal is narrower than 18 nm, no two edges
are closer than 18 nm, and no corners are closer than 20 nm.

The kit's KLayout deck for ASAP7 ran on the same windows. Within 50 nm of a
marker it flags 7 markers at two sites, each time with a via rule only:
V2.M3.AUX.2 on the two cuts of the VSS stack at (100.91, 45.89) um and
V5.M6.AUX.2 on one V5 of ``u_lms.g_error[0].u_difference.b[5]``. The deck
gives these two rules at sites without a marker too. In 211 control windows
moved 1.3 um right and 1.1 um up, it finds 38 and 18 results of them and
flags no control site. No metal width, spacing or area rule of the deck fires
at any marker.

Fix
---

The leakage ECO's check (``flow/leakage_drc.tcl``) now confirms every marker
of the whole-die check. ``write_markers`` checks the die and keeps its markers
in ``NAME.die.rpt``. It then runs ``drt::check_drc -box`` once more in a
window 1 um around each marker (markers within 0.1 um share a window) and
writes to the report only the markers that the window's check gives again.
The reach of 1 um keeps out every tile whose 2 um margin ends at the marker.
The closed layout's markers and the ECO's new markers are now both confirmed
markers. ``flow/router_check.tcl`` runs the same check on any database, and
``make router-check`` adds the measurements on the GDS and the kit's deck
around the die's markers::

    make LEVEL=mrc_asap7 router-check ROUTER_CHECK_DB=<odb> ROUTER_CHECK_GDS=<gds> ROUTER_CHECK_OUT=<folder>

To test that the confirmation still finds a real fault, we planted an
M3 wire on a net of its own, 9 nm from one wire and overlapping another
(x = 29.70 um, y = 36.60 to 36.85 um), in a copy of ``6_final.odb``.

===============================  ===========  =========  ================
Database                         Die markers  Windows    Confirmed
===============================  ===========  =========  ================
``5_2_route.odb``                211          72         0
``6_final.odb``                  211          72         0
``7_leakage.odb``                211          72         0
``6_final.odb`` with the wire    213          74         2
===============================  ===========  =========  ================

The two confirmed markers of the planted wire are ``Metal Spacing`` against
``_09621_`` and ``Short`` against ``clknet_leaf_8_loop_clk``. The windows of
one database take about 80 s after the die check (about 70 s).

The closed layout of release 1.2
--------------------------------

``make LEVEL=mrc_asap7 router-check THREADS=4`` ran on ``6_final.odb`` and
``6_final.gds`` of the release run of release 1.2 (commit d15d77b), the
closed layout that the leakage ECO starts from. The whole-die check found 260
markers in 92 windows, and the window check confirmed none of them.

=======================  ====  ====  ====  =====  =========
Rule                     M2    M3    M4    Total  Confirmed
=======================  ====  ====  ====  =====  =========
End-of-line keep-out     32    112   9     153    0
Metal spacing            10    27    0     37     0
Corner spacing           22    22    3     47     0
End-of-line spacing      2     13    3     18     0
Minimum width            0     5     0     5      0
=======================  ====  ====  ====  =====  =========

Every source is a routed net (207 markers with one net, 53 with two; three
name a clock net), and no marker names a cell, a pin, an obstruction or fill.
All 260 lie within 30 nm of a line 2 um outside an edge of the checker's
3.99 um tiles; with the tile grid shifted by 0.1, 0.5, 1.0, 1.5, 2.5 and
3.0 um, 4, 4, 0, 8, 5 and 19 of them do. The cause is the one traced above
on release 1.1: the tile's load margin cuts a net's shapes. The count
differs from 1.1's 211 because the layout is new.

On the GDS, 112 markers lie in solid metal of their net and 100 of the
end-of-line keep-out markers on edges of metal. The last one
(``net1633``, M2, (13.932, 37.890) um) lies in the 18 nm gap between a via
pad of the net and a wire of the same net, which is the minimum spacing. The
47 corner spacing markers lie between two nets. Within 30 nm of any
marker no metal is narrower than 18 nm, no two edges are closer than 18 nm
and no corners are closer than 20 nm. The kit's deck, on the same windows,
flags two sites within 50 nm of a marker:

- V5.M6.AUX.2 at (88.655, 53.838) um (three markers on ``h1_q[13]``), a via
  rule that the deck gives at sites without a marker too (69 results in the
  windows).
- M4.S.5 at (104.933, 41.880) um, at a corner spacing marker between
  ``_00501_`` and ``_00533_``. Read from the whole GDS, the two wires lie on
  adjacent M4 tracks (y = 41.856 to 41.880 um and 41.904 to 41.928 um) and
  overlap in x by 1 nm (one ends at 104.933 um, the other starts at 104.932
  um), where the kit's rule asks for a parallel run of 44 nm or none. The
  geometry is real. The router's rules (the technology LEF) do not have this
  rule, and its window check does not repeat the marker. M4.S.5 is one of
  the 18 rules that sign-off does not judge because stock blocks break them
  too: its drc check of the same release run lists 396 M4.S.5 results in its
  36 windows. It is listed with those rules in the README.

So none of the 260 markers is a fault of the router's rules in the layout,
and no flow change follows from them.

What was not checked
--------------------

- The checker's source code was not at hand. The 2 um load margin and the
  0.5 um run margin are inferred from the marker positions and from the
  boxed runs, and the partial loading at the margin's edge from the two
  markers read above.
- The deck has no end-of-line rule, so it cannot judge the 143 end-of-line
  markers. Its spacing rules also skip a gap next to a line end: a planted
  M3 rectangle 10 nm beside a 100 nm line got no spacing result. For the
  end-of-line markers only the measurements above and the router's own
  window check speak.
- The deck ran on the windows only, not on the whole die.
- The two M1 markers that sent two cells back in round 1 of the release run's
  leakage ECO were not checked again, because that round's database was not
  kept. With the confirmation, such a marker counts only if its window check
  repeats it, so a later run of the ECO can resize more cells.
- The leakage ECO was not run again with the change. Its databases were
  checked with ``flow/router_check.tcl``, which uses the same procedures.
- A check over the die needs about 20 GB in one session. Three at once on
  this 47 GB machine ran out of memory, and one was killed.
- ``mrc_ihp`` was not checked.
- On release 1.2 the markers' layers, tiles, measurements and deck results
  were read; the boxed runs and the repeated route of release 1.1 were not
  run again.

Power grids on M8 and M9, Metal5 and TopMetal1
==============================================

The specification asks for power on M8 and M9 on ASAP7 and on Metal5 and
TopMetal1 on IHP. The signed-off layouts had straps on M9 and TopMetal1 only,
and the targets script now reports it:

::

    FAIL VDD rails on ['M1', 'M2'], straps on ['M9'] (expected ['M1', 'M2'] and ['M8', 'M9'])
    FAIL VSS rails on ['M1', 'M2'], straps on ['M9'] (expected ['M1', 'M2'] and ['M8', 'M9'])
    FAIL straps in the settings on TopMetal1 (expected ['Metal5', 'TopMetal1'])
    FAIL VDD rails on ['Metal1'], straps on ['TopMetal1'] (expected ['Metal1'] and ['Metal5', 'TopMetal1'])

Cause
-----

The lower strap layer (M8, Metal5) runs parallel to the rails. A strap laid
over a rail cuts that rail and the rails of the other net next to it off from
their stacks, and pdngen stops. We reproduced it on both levels:

::

    [WARNING PDN-0178] Remaining channel (1.0800, 2.9610) - (114.9120, 4.0590) on M2 for nets: VDD
    [WARNING PDN-0178] Remaining channel (7.6800, 7.3400) - (1290.2400, 22.9000) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Neither a narrower strap over a rail nor an extra M2 to M8 connection helps,
since pdngen builds no vias between parallel shapes.

Fix
---

The lower straps lie midway between two rails, in the same grid as the rails
and the top straps, and are joined to the top straps of their net by via
arrays at the crossings.

* ASAP7: M8 straps of 0.1 um, VDD and VSS alternating every 1.08 um, 65 nm
  from the stack pads. Stacks and M8 arrays keep a 0.114 um cut pitch.
* IHP: Metal5 straps of 1.46 um, one VDD and one VSS in every 75.6 um, 0.85 um
  from the stack pads. They take 3.9% of Metal5.

Results
-------

pdngen prints only PDN-0001 on both floorplans, and check_power_grid finds
every shape of VDD and VSS connected. The targets script passes every grid
and feed-point verdict on both floorplans and every target on the placed
ASAP7 database.

==============================================  ==================  ==================
Figure                                          Before              After
==============================================  ==================  ==================
ASAP7 V6, V7, V8 markers, 3 windows             0                   0
ASAP7 new marker classes, 3 windows             none                M8.S.6, M8.S.8
IHP markers (main and extra rules), 2 windows   0                   0
IHP Metal5 global-route resource                393,424             377,545 (-4.0%)
IHP Metal5 usage, overflow                      15.26%, 0           15.98%, 0
ASAP7 drop VDD / VSS, flow activity             21.19% / 21.44%     20.44% / 20.75%
IHP drop VDD / VSS, flow activity               4.19% / 4.07%       3.94% / 3.90%
==============================================  ==================  ==================

The windows are 11 x 11 um (ASAP7) and 60 x 58.5 um (IHP) of a GDS of the
grid alone, streamed from the floorplan, with edges that cut no strap or
stack. M8.S.6 and M8.S.8 mark the 65 nm between the M8 straps and the stack
pads, and both are on sign-off's list of rules that stock blocks break. Both
decks flag a planted fault (V8.S.1-2 on ASAP7, M5.a and TV1.b on IHP).

The IHP resource figures come from the placement of the signed-off layout
(``build/mrc_ihp/4_cts.odb``) with the grid built both ways and global route
alone. The drops come from the new flow runs on the frozen outlines, with the
grid built both ways on the same database (ASAP7 after global route, IHP after
detailed placement). Both levels routed with no overflow on the frozen
outlines:

=======  ========  =============  ==========================================================
Level    Overflow  Wirelength     Usage
=======  ========  =============  ==========================================================
ASAP7    0         289,564 um     M2 43.42%, M3 28.20%, M4 11.21%, M5 0.45%
IHP      0         3,418,704 um   Metal2 63.70%, Metal3 59.59%, Metal4 20.65%, Metal5 15.73%
=======  ========  =============  ==========================================================

The drops are OpenROAD's analyze_power_grid at the feed points of the
sign-off configuration, with the power that the flow estimates at its default
activity (114 mW on ASAP7, 149 mW on IHP). Scaled to the workload power of the
last sign-off (10.0 mW and 70 mW), ASAP7 goes from 1.86% to 1.80% on VDD and
from 1.88% to 1.82% on VSS, and IHP from 1.97% to 1.85% on VDD and from 1.91%
to 1.83% on VSS. The sign-off run of the old IHP grid measured 0.56% and
0.52%, so the scaled figures are a pessimistic comparison and not a verdict.
On the placement of the signed-off IHP layout, with its clock tree, the same
script gave VSS twice the VDD drop with either grid (15.88% and 14.86% against
7.45% and 7.44% at 476 mW), which was not followed up.

Not checked
-----------

* The DRC decks ran on windows of the grid, not on a full layout with cells.
* Sign-off's ir check was not run, because it needs the final netlist and its
  workload.
* Sign-off's grid check on the global-route databases failed on the supply
  pins of rebuffer cells that the setup repair in global route adds without
  global_connect (140 on ASAP7, 768 on IHP). The other six items passed, fed
  and connected among them.

Sign-off
--------

The clean ``make -j2 signoff`` of commit c031528 judged both grids on the
final layouts at the workload power: the grid check passed on both levels,
and the static drop was 1.780% (VDD) and 1.789% (VSS) on ASAP7 and 0.438% and
0.430% on IHP, against 3% per rail (runs/signoff.rst).

First detailed route and engineering sign-off checks
====================================================

The stages from the clock tree to GDS were first run on the RTL of commit
6946687 with the synthesis, resize and grid of commit ce2227a, to find what
the full sign-off run would fail before the final runs. These databases are
engineering runs only, and none of their figures stands in the README.

Routing
-------

Detailed routing converged on both levels without help: ASAP7 in 41 minutes
(0 violations after the last iteration), IHP in 58 minutes including one round
of antenna repair (3 diodes, 0 violations after it), both at 8 threads.

=======================================  ==================  ==================
Figure                                   mrc_asap7           mrc_ihp
=======================================  ==================  ==================
Setup at global route, slow, func        -28 ps              -0.509 ns
Setup extracted after routing            -12.3 ps            -55.9 ps
Hold extracted after routing, flow mode  -0.4 ps             +26.0 ps
=======================================  ==================  ==================

IHP reads about 0.45 ns better once extracted than at global route, as on
earlier IHP blocks, so the global-route estimate is not a reason to repair
there.

What the checks found
---------------------

* ASAP7 DRC on the grid (``signoff --only drc`` on a GDS streamed after the
  clock tree): 818 markers of V8.S.1-2 in the 36 windows checked, and 4 of
  M8.L.1. The M8 mesh was a second pdngen grid, and its M8 to M9 via arrays
  fell on the stacks that join the rails to M9, 17 nm apart. The M8.L.1
  markers were stacks at the end rails, cut short where the M9 straps
  stopped. The mesh was dropped and the M9 straps run to the die edge.
  Dropping the mesh raised the drop only from 2.05% to 2.26% on the routed
  layout (``signoff --only power,ir``, 10.0 mW, the same feed points).
* IHP DRC of the front and back ends found nothing. The well check found
  4,123 NW.b markers between unfilled rows, which the fill cells close.
* The rtl check failed on both levels. Synthesis purged the register names
  and enumerated every cell, so 2,912 ASAP7 registers had no RTL partner and
  1,502 of 1,943 paired ones differed through them (IHP: 3,607 of 4,385).
  Synthesis now names each flop after its register bit (``splitnets`` and
  ``rename -wire``). On a floorplan of that netlist 735 of 4,747 ASAP7
  registers still differ (802 of 4,562 on IHP), all through 64 RTL registers
  without a partner (37 in the netlist): registers that drive ports
  (``out_beat``, ``s_axis_tready``), the recoded configuration state, and
  merged correlator operands.
* The final netlist did not load in Yosys, because each shared tie net of the
  resize stage had its tie's name. The resize stage now names the net apart,
  and the final stage stops on any such clash.
* The ECO's detailed route stopped with DRT-0206 on 8,439 nets, because it
  ran in the session that had extracted the parasitics, which drops the
  router's patches. Extraction now runs in a session of its own. Setup repair
  from the routed guides then failed on IHP (RSZ-0074), so the ECO sizes and
  swaps Vt without new buffers for setup.
* The full sign-off run of the ASAP7 engineering layout then read hold misses
  of up to 30 ps from ``scan_en`` to the scan-enable pins in the shift mode,
  at every corner, while the flow's own reports showed none. The flow reads
  the SDC once per mode in one session, and ``read_sdc`` adds to what the
  mode before it set, so the func mode's case analysis on ``scan_en`` stayed
  in force and the scan-enable paths were never timed or repaired after the
  first func read. The ECO and final stages now lift it by hand when they
  change mode. The clock-tree stage has the same fault (its hold repair in the
  flow mode runs after a func read); the ECO's hold repair covers it on these
  layouts, and the stage itself is left as it is until the next layout run.
* IHP's first sign-off run found a VDD to VSS short on Metal5. The Metal5
  mesh, like ASAP7's M8 mesh, is a second pdngen grid, and its straps cross
  the rail stacks of the other net. The ECO removes the Metal5 straps and
  their vias to TopMetal1 (570 shapes), which leaves the rails joined to the
  TopMetal1 straps by their stacks. The floorplan still builds the mesh; it
  should leave it out at the next layout run.
* Setup repair on the routed IHP database stopped with RSZ-0074 even without
  new buffers. The nets it stopped on had a diode from the antenna repair
  after global route, and their guides do not reach the diode, so the
  resizer cannot build their route tree. IHP's ECO therefore repairs hold
  only.
* IHP's slow corner at sign-off uses the nominal rules' capacitance times
  1.12, and read 0.16 ns worse than the flow's nominal extraction on the
  engineering layout (-0.206 ns against -0.049 ns).

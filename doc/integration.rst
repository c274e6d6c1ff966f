Integration notes
=================

Chiavari-MRC is delivered as one hard block per product, with GDS, an abstract
LEF, Liberty, the signed-off netlist, SPEF and the SDC. These notes list what
the chip around it must provide.

Upstream buffer
---------------

* The buffer sends each packet as a header beat at address 0, the other
  configuration beats it needs, and exactly S = N_HYP - 1 + 2L + 2N sample
  beats with ``s_axis_tlast`` on the last. The first sample is taken N_HYP - 1
  samples or less before the expected preamble start.
* Registers keep their values between packets, so a packet may send only the
  header. After a reset every register is back at its reset value.
* The preamble pattern must meet the pattern rule of the specification for
  the chosen preamble length. The reference model's ``check_pattern`` applies
  it.
* The buffer is not reset with the block. A packet cut by a reset is dropped
  up to its ``s_axis_tlast`` and reported in the next status record, unless
  the tail's first beat is a configuration beat at address 0 (a repeated
  header, or such a beat among the samples): that tail is taken as a new
  packet, with the registers it does not write at their reset values and no
  flag. A buffer that repeats the header must therefore drop the rest of a
  packet cut by a reset of the block (interface, Reset).
* The block drains the buffer in bursts of up to one beat per cycle, and
  stalls it for two cycles at the third sample of each packet while it sets
  up the packet, during the timing decision, and when its own buffers are
  full.

Decoder
-------

* The decoder receives N LLR beats and then four status beats for each input
  packet, in order, also when the input packet was malformed.
* A reset of the block ends its output packet without ``m_axis_tlast``, so the
  decoder must be reset with the block.
* ``m_axis_tready`` may be held low in any phase.

Clock, reset and test
---------------------

* ``clk`` is the only clock. ``rst_n`` is synchronous to it and comes from the
  chip's reset controller.
* The port budgets assume the upstream buffer next to the west edge (40% of the
  period) and the decoder across a channel from the east edge (45%), counted
  from the mean clock arrival at the block's registers.
* ``scan_en`` high opens every clock gate and selects scan shift. The eight
  chains run from ``scan_in[i]`` to ``scan_out[i]``.

Hand-off views
--------------

Each level is handed off as one set of views, written by ``make LEVEL=mrc_asap7
handoff`` or ``make LEVEL=mrc_ihp handoff`` into ``handoff/`` of the level's
build folder. On ASAP7 they come from the leakage ECO's database
(``7_leakage.odb``), and on IHP from the final stage (``6_final.odb``), which
has no Vt choice and therefore no ECO.

=================  ============================  ==========================================================
View               File                          Written by
=================  ============================  ==========================================================
Layout             ``chiavari_mrc.gds``          KLayout, from the stage's DEF and the kit's cell GDS
Abstract           ``chiavari_mrc.lef``          ``write_abstract_lef`` on the hand-off database
Timing model       ``chiavari_mrc_CORNER.lib``   ``write_timing_model``, one session per sign-off corner
Netlist            ``chiavari_mrc.v``            the stage's netlist, without taps, fill and decap cells
Parasitics         ``chiavari_mrc_CORNER.spef``  sign-off's extraction of the hand-off database
Constraints        ``chiavari_mrc_MODE.sdc``     ``write_sdc`` after reading each mode of the level's SDC
Vt mix (ASAP7)     ``chiavari_mrc_vt_mix.txt``   ``scripts/vt_report.py``, before and after the ECO
Sign-off report    ``signoff_report.json``       the sign-off run of the hand-off database
Checksums          ``SHA256SUMS``                ``sha256sum`` over every file above
=================  ============================  ==========================================================

The corners are sign-off's own: SS, TT and FF on ASAP7, and slow_1p08V_125C,
typ_1p20V_25C and fast_1p32V_m40C on IHP.

* Views are written only from the very database that sign-off copied into
  its own folder and judged, so a rebuilt layout must be signed off again
  first. ASAP7 takes the run of ``make signoff-leakage``, and IHP that of
  ``make signoff``. The sign-off report goes with the views, whatever its
  verdict.
* The SDC and the timing models are in the units of the kit's Liberty files
  (ps on ASAP7, ns on IHP).
* The timing models describe the ``func`` mode. Each is written in a session
  that has only its own corner loaded, from the ``func`` constraints without
  the driving cell on ``clk``, because ``write_timing_model`` would otherwise
  add that cell's delay to every arc. Scan shift is timed from the netlist,
  the SPEF and the ``shift`` constraints.
* The abstract LEF is held to the Ports table of the interface page by
  ``scripts/check_lef_pins.py`` (name, direction, edge and layer), and the
  target fails on any difference.

Pins
----

Every signal pin lies on the edge that the interface page gives. The west and
east edges use the horizontal pin layer, and the south edge the vertical one.
The north edge has no signal pin.

=====  ===================================================  =====  ======
Edge   Ports                                                ASAP7  IHP
=====  ===================================================  =====  ======
south  ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,        M5     Metal2
       ``scan_out``
west   ``s_axis_*``                                         M4     Metal3
east   ``m_axis_*``                                         M4     Metal3
=====  ===================================================  =====  ======

Power
-----

The block has one supply, with the pins ``VDD`` and ``VSS`` on its top straps
(M9 on ASAP7, TopMetal1 on IHP), which run north to south across the die to
both edges. The chip's straps of the same layer and pitch must continue
across the north and south edges and join the block's there, so that each
strap is fed at both ends. The specification's Power grid section gives the
straps and the feed points, which the sign-off configuration of each level
lists under ``[power]``.

* Signals use M2 to M7 on ASAP7. M8 carries the block's lower supply straps
  (0.1 um, two per 2.16 um) and M9 its top straps, and the abstract LEF
  obstructs both. On IHP signals use Metal2 to Metal5, Metal5 also carries
  the lower supply straps (1.46 um, two per 75.6 um), TopMetal1 the top
  straps, and TopMetal2 is left to the chip.
* The feed points that sign-off uses lie 1 um inside each end of every top
  strap: 22 on each rail on ASAP7 (M9) and 34 on each rail on IHP
  (TopMetal1).
* The block takes 3% of the supply per rail of the chip's static IR-drop
  budget, measured from its feed points. The chip's grid must deliver the
  supply to those points within the rest of the budget.

=====  ===================  ===================  ==============================================
Level  Static drop, VDD     Static drop, VSS     Run
=====  ===================  ===================  ==============================================
ASAP7  1.208% (8.46 mV)     1.345% (9.41 mV)     release run of release 1.2, commit d15d77b
IHP    0.324% (3.88 mV)     0.310% (3.72 mV)     IHP sign-off run of commit 6ad655f
=====  ===================  ===================  ==============================================

Modes
-----

=====  ===========  ===========  ==============  ==============================
Mode   ASAP7 clock  IHP clock    ``scan_en``     Use
=====  ===========  ===========  ==============  ==============================
func   1.111 ns     5.464 ns     held at 0       normal operation
shift  10 ns        40 ns        free            scan shift through the chains
=====  ===========  ===========  ==============  ==============================

Each mode has its own SDC among the views. The port budgets of both modes are
counted from the mean clock arrival at the block's registers, and the SDC
names the register closest to that mean as the reference pin of every input
and output delay. The level's SDC also has a ``flow`` mode, which only the
implementation uses and which is not handed off.

The chip's clock tree must treat ``clk`` as a sink whose registers lie behind
the block's own tree. Its insertion delay from the port to the mean register
is given below.

=====  ========  ========  ========  ====================================================
Level  slow      typical   fast      Run
=====  ========  ========  ========  ====================================================
ASAP7  0.544 ns  0.379 ns  0.284 ns  release run of release 1.2, commit d15d77b
IHP    2.231 ns  1.417 ns  0.953 ns  IHP sign-off run of commit 6ad655f
=====  ========  ========  ========  ====================================================

``rst_n`` is timed like any other input in both modes and is registered once
inside the block before it resets the logic, so the chip's reset controller
needs no release timing of its own beyond the input budget.

Vt mix and leakage (ASAP7)
--------------------------

ASAP7 is built from RVT cells, and LVT and SLVT are released only to setup
repair after the clock tree. The closed layout holds RVT cells only (49,180
cells in the release run of release 1.2), which meets the Vt mix (RVT at 35% of cells or
more, SLVT at 25% or less).

The leakage ECO (``make LEVEL=mrc_asap7 leakage``) takes cells one drive
step down where the guard of the specification ("Leakage recovery") allows,
only where the new master keeps every wire on its pin, so that no net is
rerouted and no cell moves. In the release run of release 1.2 it resized 241 cells, and its
sign-off (``signoff/mrc_asap7_leakage.toml``, with a ``[frozen]`` table
against ``6_final.odb``) passed with leakage at TT under the workload of
0.0064723 mW, against 0.0065117 mW for the closed layout
(``runs/leakage_recovery.rst``). Its timing is that of the closed layout in
``func``; the views carry its own sign-off's SPEF and timing models.
``scripts/vt_report.py`` writes the mix with the views, before and after the
ECO, by Vt and by drive strength (cells, cell area and Liberty leakage at SS
and TT). From the release run:

==============  ======  ======  ======  =========  ============  ==========
Netlist         Vt      Cells   Share   Area um2   Leakage SS    Leakage TT
==============  ======  ======  ======  =========  ============  ==========
closed layout   RVT     49,180  100%    6,638.5    119,144.4 nW  8,617.3 nW
after the ECO   RVT     49,180  100%    6,626.6    118,534.8 nW  8,573.2 nW
both            LVT     0       0%      0          0             0
both            SLVT    0       0%      0          0             0
==============  ======  ======  ======  =========  ============  ==========

Leakage there is the Liberty average of each cell, so it differs from
sign-off's ``leakage_power_mw``, which weighs the states by the workload.

Changes since release 1.1
-------------------------

Release 1.2 gates register banks by their load condition (specification,
"Clock gating of register banks"). The function at the ports, the pins, the
outline, the layers, the supply, the modes and the port budgets are those of
release 1.1. What reaches the chip:

* The block's clock insertion delay grew, because most registers now sit
  behind two gates in series (table under Modes: 0.544 ns against 0.344 ns
  on ASAP7 and 2.231 ns against 1.644 ns on IHP at the slow corner). The
  chip's tree must allow for the new figures.
* The workload power fell from 10.01 to 5.999 mW on ASAP7 and from 54.93
  to 35.82 mW on IHP, and the static drop with it (Power).
* The block holds 33 integrated clock gates on ASAP7 and 32 on IHP, against
  6. ``scan_en`` is the test enable of every one, so in ``shift`` every flop
  is clocked on every edge.
* The eight chains are stitched by clock branch and start and end on flops of
  the root clock. They hold 4,549 flops on ASAP7 and 4,388 on IHP;
  the chain report lists their first and last flops.
* On IHP the TopMetal1 straps, and the ``VDD`` and ``VSS`` pins of the
  abstract on them, span the die from the south to the north edge, where the
  chip's straps join them (Power); in releases 1.1 and 1.2 they ended 6.9 to
  7.4 um inside those edges. The sign-off feed points moved with them to 1 um
  inside the edges.
* The timing views, netlist, SPEF and GDS are new. ASAP7's closed leakage rose
  by about 3% with the gates and their enable registers, and its leakage ECO
  resized 241 cells.

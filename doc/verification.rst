Verification
============

The reference is the bit-exact Python model in ``model/``. It writes the test
vectors under ``tests/cases/``, and the self-checking testbench compares every
output beat of the RTL with them. The testbench was written from the interface
page and the specification without reading the RTL. Two later additions, the
input spacing of the ``qam16`` run and the decision sweep of the ``reset`` run,
were aimed at the RTL after reading it. Their expected output still comes from
the model alone.

Model tests
-----------

``python3 -m pytest model/tests`` runs 99 tests in about 8 s. They cover the
rounding and saturation, the K_MOD constants, the sine table, the demapper
against a brute-force max-log search, the pattern rule with its
counter-example, timing at every hypothesis under a raised-cosine pulse (R1),
16-QAM and 64-QAM against a floating-point receiver at high SNR (R2), tlast one
sample early and late (R7), the idle drop rule, a reset in the configuration
beats, register persistence, N = 0, and a greedy search that drives the channel
estimate as far out as it can at MU = 5 and 6. ``python3 model/gen_vectors.py
--check`` regenerates every case and fails on any difference.

Note that the floating-point receiver follows the model's loop structure, so a
wrong loop delay would show in both. Only the RTL comparison covers that.

Testbench runs
--------------

==================================================  ==========================================
Run                                                 Content
==================================================  ==========================================
``+test=workload``                                  QPSK and a 64-QAM packet of 1,000 symbols,
                                                    input always valid and output always ready,
                                                    prints ``FIGURE cycles_per_ksym``
``+test=qpsk +out_stall=30``                        QPSK packets under output backpressure
``+test=qam16 +in_gap=30 +in_spacing=8``            16-QAM packets under input starvation,
                                                    every payload derotation waiting for its
                                                    sample
``+test=qam64 +in_gap=25 +out_stall=25``            64-QAM packets under both
``+test=timing``                                    true timing at every hypothesis, then
                                                    N = 1 and 2 with H + 2N = N_HYP
``+test=framing``                                   every row of the interface's outcome table
``+test=idle_drop``                                 beats without a header before packets
``+test=reset`` (two seeds)                         reset in every phase, a tail after reset, a
                                                    transfer in the first cycle after reset,
                                                    back-to-back and one-cycle resets, a
                                                    one-cycle reset at every cycle of a symbol,
                                                    one with the output held (C3) and one at
                                                    every cycle of the decision
``+test=signals``                                   large, small and saturating signals
``+test=persist``                                   reset values and kept registers
``+test=pattern_worst``                             corner payload symbols after the preamble
==================================================  ==========================================

The testbench asserts that no port completes a transfer while the logic is in
reset, that ``s_axis_tready`` and ``m_axis_tvalid`` are low after the first
edge at which ``rst_n`` is sampled low and still low in the first cycle after
the logic leaves reset, that the output holds while ``m_axis_tready`` is low,
and that no output is X after reset. Every beat is also compared with the
expected one in each cycle that it waits on the port, not only when it is
taken, so that a stale beat cannot hide behind ``m_axis_tready`` low. Every run
starts with a reset, so the check after reset is applied at least once per run
and at every reset of the reset runs. The ``SUMMARY`` line gives the count as
``release checks``, and a run in which it stays at zero fails.

In the ``qam16`` run every input transfer is followed by at least 8 idle
cycles (``+in_spacing``), so the two samples of a symbol take at least 18
cycles. A payload sample then arrives after the oscillator update of the
symbol before it has landed, and the derotator takes its previous phase
(``theta_prev``). A monitor in a copy of the RTL counted 427 of the 431
derotations of each branch on the previous phase, on both levels. The others are
symbol 1 of a packet, and once symbol 2, whose samples are already in the
sample history when the payload starts. The count was the same from 6 idle
cycles on, so 8 leaves two cycles of margin per beat. A wrong select changes
the output only where that update moves the sine table index, so
``gen_vectors.py`` fails if the ``qam16`` case has fewer than 200 such steps
over both branches. It has 439.

``scripts/xcheck.sh LEVEL`` runs one short packet in Icarus, four-state, with
the PDK's clock-gate model, and fails if a control output is X or Z after
reset.

Held output at reset (C3)
~~~~~~~~~~~~~~~~~~~~~~~~~

``m_axis_tvalid`` is cleared from ``rst_n`` itself and the output buffer from
the registered copy, one edge later. After a reset of one clock the buffer
therefore still holds beats of the cut packet in the first cycle in which the
port register may load again. The ``reset`` run has an event for this case.
Once a packet with at least 16 LLR beats has sent its first beat, the
testbench holds ``m_axis_tready`` low and offers input in every cycle. When no
input has been taken for 6 SYM_CYCLES + 16 cycles, the buffers are full and an
LLR beat waits on the port, and ``rst_n`` then falls for exactly one clock.
``m_axis_tready`` stays low through the reset and for 4 SYM_CYCLES + 24 cycles
after it, while the tail of the cut packet and the next packet are sent.

The run fails when:

* ``m_axis_tvalid`` is high after the reset with anything but beat 0 of the
  next packet as the model gives it (a message that starts with ``C3:``),
* the next packet is not received in full and bit-exact, with DROPPED set in
  its status, before the following reset, or the event never took place
  (``C3:`` at the end of the run),
* ``m_axis_tvalid`` is high after the reset edge or in the first cycle after
  the logic leaves reset (the reset checks of every run).

To see the case fail, we removed the registered reset from the stalled term of
``m_axis_tvalid`` in a copy of ``mrc_axis_out.sv``. Run with the held event
alone, both reset runs fail at that reset on both levels (with seed 8 at cycle
630 on ASAP7 and 558 on IHP) with ``m_axis_tvalid high in the first cycle
after the logic left reset`` and ``C3: after the one-cycle reset under
backpressure m_axis_tvalid may rise only with beat 0 of packet 3``. The full
``reset`` run fails on that copy as well, but first at its one-cycle reset in
the search, which there meets held beats of the packet before, and the
testbench without C3 failed on it in the same way. The other ten runs pass on
the copy.

Decision sweep
~~~~~~~~~~~~~~

The reset case begins with a loud 16-QAM packet (L = 32, N = 16, amplitude
300) and a quiet QPSK packet (L = 8, amplitude 30) whose THRESHOLD is 32. Every
timing metric of the loud packet is at least 32 after the shift by 16, none of
the quiet packet reaches it, and ``gen_vectors.py`` fails if that no longer
holds (seen with a threshold of 100). The last events of the ``reset`` run cut
the loud packet with a one-cycle reset at each of the 4 N_HYP + 8 cycles that
follow the transfer of its last search sample, restart the case after each
cut, and require the quiet packet in full after every one. The loud packet has
enough payload samples that its input cannot end within the sweep. A metric
that the reset leaves in the correlator's pipeline would beat every metric of
the quiet packet and change its hypothesis, its estimates or its LOCK. On a
copy of ``mrc_correlator.sv`` whose ``s4_valid`` is not reset, both reset runs
fail at the seventh offset on both levels, where LLR beat 0 of the quiet
packet differs.

A restart waits until the packet after the previous cut has been received,
because its reset would clear what a one-cycle reset just before it left
behind. Without the wait the last offset of the payload sweep went unseen, and
on IHP a lost reset of ``square_last`` in the LMS survived.

Results
-------

With the bank gates of release 1.2, ``signoff run --only
design,bench,coverage,mutants`` passes on both levels. The figures below are
from that run on commit c84a7f3, the first column of each level counting the
bench's twelve runs alone, which is what binds at a release, and the second
adding the extra bench of the next section.

=============================  ===========  ===========  ===========  ===========
Figure                         mrc_asap7    with extra   mrc_ihp      with extra
=============================  ===========  ===========  ===========  ===========
cycles per 1000 symbols        8000                      6000
lines covered                  99.1%        99.3%        99.0%        99.3%
branches covered               96.8%        98.5%        96.8%        98.5%
mutants caught, all            28 of 30     28 of 30     28 of 30     28 of 30
mutants caught, control        19 of 20     19 of 20     19 of 20     19 of 20
=============================  ===========  ===========  ===========  ===========

Release 1.1 read 99.2% of lines and 97.8% of branches with the twelve runs.
The saturation of the h update and the negative saturation of the phase
detector were reached there only by the values that the pipeline registers
of the loop loaded between symbols, which no stage read. Behind their gates
these registers load only the symbol's own values, and the twelve runs never
drive the loop to those limits. The extra bench does.

Extra bench
~~~~~~~~~~~

``model/gen_stress_vectors.py`` writes ``tests/stress/extremes`` with the
same model, and checks with ``--check`` that the case still reaches its
limits. It holds two 64-QAM packets at MU = 0 whose search samples come from
a copy 20 dB quieter, so the first estimates are small and the payload drives
h to +8191 and -8192, the combined output to both limits and the phase
detector to -131072, then a header with tlast straight from idle (16-QAM,
N = 5) and one with N = 0, each followed by a normal packet. It runs as
sign-off's ``[[extra_bench]]`` with the same testbench, because the bench
holds twelve runs at most and they stay as they are. It counts for coverage
and mutants but not at a release.

Six branch points stay unreached on both levels:

* ``sat_sample`` in the derotator, both signs. A sample is at most 512 per
  axis and ``|c| + |s|`` of the sine table at most 722, so the derotated
  sample is at most 1,444 in magnitude, inside the 12-bit range.
* ``seek_slot < 0`` and ``seek_slot >= DEPTH`` in the history. At N_HYP = 4
  the search writes N_HYP + 2L - 2 samples into four slots, and 2L is a
  multiple of 4, so the first payload sample always lies in slot H. Both
  branches serve other values of N_HYP.
* The ``default`` of the packet state machine, which holds one of its nine
  states from reset on.
* The ``default`` arm of the lane select in the demapper's ``bit_llr``, which
  serves lane index 2 (lanes 2 and 5 of every symbol). The 64-QAM runs pass
  on its LLRs, and we did not find why the tool does not count the arm.

Three mutants survive on both levels (numbers as in that run's draw). We
consider them equivalent for every legal input:

* 4, a constant bit of the derotator's saturation inverted. The saturation is
  never reached, as the first point above shows.
* 24, ``searching`` reset to 1 in the correlator. The correlator reads it only
  together with ``corr_valid``, which is high only in the search, and every
  path from reset into the search passes the setup cycle, whose
  ``corr_start`` sets it to 1 anyway.
* 100, the loop's unit gate enable held high. The payload ends only after the
  error energy of its last symbol, the last stage of the loop, so outside the
  payload every valid bit of the loop is low. The bank gates then stay
  closed, except the channel gate in the decision phase, where h keeps its
  multiplexer, and the extra edges change only registers that are read under
  a valid bit after the next decision.

Release 1.1 left survivors of the same kind (``searching`` reset to 1 and the
loop enable held high) and a third on the overflow mask of the h update, which
the extra bench now reaches.

The earlier survivor ``last_needed`` never written is not in the current draw.
From the all-ones start of the mutant runs it moves only the cycle at which
the samples after the last on-time sample are accepted, which the interface
leaves free, and from a zero start it hangs the workload run.

The derotator's previous-phase select is reached. With this testbench a
monitor in a copy of the RTL counted, in the ``qam16`` run, 427 of the 431
derotations of each branch on the previous phase on both levels, 220 (branch
0) and 216 (branch 1) of them at another sine table index than the current
phase. With the select forced to 0 in a copy of ``mrc_derotator.sv``, 7 of the
12 runs fail on both levels, the ``qam16`` run first at LLR beat 2 of its
third packet. Only the ``workload``, ``qpsk``, ``signals`` and
``pattern_worst`` runs and the reset run with seed 8 pass. The random input
gaps of the other runs starve the loop at times, so the select matters there
as well. The ``qam16`` run fails on the forced copy for every seed from 1 to 20
on both levels.

The check after reset was tried on a copy of ``mrc_axis_in.sv`` whose
``s_axis_tready`` ignores the registered reset and so rises one edge early.
The unchanged testbench passed all 12 runs on it, and with the check every
run fails at the first reset.

Gate level and scan shift
-------------------------

Every full signoff run runs each testbench run on the synthesized and on the
final netlist of each level, from three random starts and from all ones (the
gatesim check), with cells from Liberty and no delays. In the release run of
release 1.2 the gatesim check passed on both levels (24 of 24 items, C3 and
the decision sweep included), on the netlists of the layouts that were signed
off, so no bank behind its own gate raced with a flop of another branch in
the simulation without delays. Every register that captures from another
branch does so at the same edge as its source, and in the netlist the gated
clock reaches it later in the same time step. The gates' models pass the
edge in the active region, before the flops' nonblocking updates, so the
capturing flop still reads the old value. The four-state run and the scan
shift simulation passed on the same netlists.

``scripts/scan_shift.py`` shifts every chain of the final netlist in Icarus,
with every cell of the netlist and the kits' cell models: all zeros, a walking
one, all ones, a walking zero and a pseudo-random stretch, and compares each
``scan_out`` bit with the chain length and the inversion count of the chain
report. It fails on a mismatch, on X or Z after the chain is full, and on a
chain count or length that disagrees with the report. It was seen to fail on a
netlist with one flop skipped in a chain, with a chain link left open, with two
``scan_out`` bits swapped, and on a wrong report.

=========  ==============  ==========  ================  ========
Level      Chains          Flops       Cycles compared   Result
=========  ==============  ==========  ================  ========
mrc_asap7  8 of 568, 569   4,549       2,942 to 2,943    pass
mrc_ihp    8 of 548, 549   4,388       2,842 to 2,843    pass
=========  ==============  ==========  ================  ========

The figures are from the release run of release 1.2. The chains are stitched
by clock branch and start and end on flops of the root clock. The simulation has no
delays, so it checks the chains' logic and wiring, and shift timing is left to
the signoff run's shift mode. Every ASAP7 scan flop (SDFH) has only QN, so a
chain of 569 flops inverts its data and one of 568 does not, as the chain
report's inversion count says.

Checks of the hand-off views
----------------------------

``scripts/check_lef_pins.py`` holds the abstract LEF's signal pins to the
Ports table of the interface page: name, direction, edge and layer. It passed
on both levels' LEFs in the clean run of commit c031528 (103 of 103 pins).
On copies of IHP's LEF it failed, exit status 1, on each of four faults: a
pin turned from INPUT to OUTPUT, a pin moved from Metal3 to Metal4, a pin
moved from the west edge to the north edge, and a pin removed.

``scripts/vt_report.py`` writes the Vt mix of the closed and the ECO netlists
and fails when the ECO's netlist has RVT under 35% or SLVT over 25% of its
cells. It passed on the clean run's netlists (100% RVT), and failed, exit
status 1, on a copy of the final ASAP7 netlist with every RVT cell renamed to
its SLVT twin (0% RVT, 100% SLVT).

Checks of the leakage ECO
-------------------------

``scripts/drive_steps.py`` lists the drive steps that the leakage ECO may
take, and with ``--check`` it holds a given list to the same rules (same pins
and functions, no wider, not don't-use, less leakage at SS and TT). Every
build checks the list that it wrote (17 steps pass). On a list of two steps,
XOR2x2 to XOR2x1 and XNOR2x2 to XNOR2x1, it failed with exit status 1 and
three violations: both smaller cells are wider (0.648 um against 0.594 um),
and XNOR2x1 leaks more at SS (3.3236 nW against 3.2800 nW).

Two checks of the ECO itself were seen to fail on real inputs in the release
run of release 1.1 (``runs/leakage_recovery.rst``):

* The rule that a step must keep every wire on its pin
  (``flow/leakage_keep_routing.tcl``) refused 299 of the 576 candidates. For
  one, ``load_slew3152`` (BUFx24 to BUFx16f), the via that lands on its
  input pin lies on the stub that BUFx24's pin A has at mid-height and
  BUFx16f's has not; for others the via on pin Y lies beyond the shorter
  output strip. A first version that required the new master's pins to lie
  within the old ones refused every step but 218, since BUFx16f's pin A
  reaches 5 nm further; the rule was narrowed to the metal that the wires
  touch. The rule reads a router patch as a 0.2 um square, since its extent
  cannot be read from Tcl, so it may refuse a step that would keep its wires.
* The comparison of the router's check with the closed layout's
  (``flow/leakage_drc.tcl``) found two M1 spacing markers in round 1, at the
  input pins of two resized BUFx3 cells, and sent them back; round 2 found
  none. Its parser (``read_markers``, run in ``tclsh`` on copies of the
  release run's report of the closed layout) read the whole report as 211
  markers, and stopped with an error on a copy cut to five lines ("5 lines
  do not make whole markers of three lines") and on one whose box line was
  renamed ("unparsed marker").

* Each marker of the router's check over the die is now checked again in a
  window of its own (``confirm_markers`` in ``flow/leakage_drc.tcl``, run
  record "Router check on the closed ASAP7 layout"). On copies of the release
  run's ``5_2_route.odb``, ``6_final.odb`` and ``7_leakage.odb`` it confirmed
  none of the 211 markers. With an M3 wire planted 9 nm from a signal wire it
  confirmed the two markers of that wire, and ``make router-check`` failed on
  them. The report scripts ``scripts/router_markers.py`` and
  ``scripts/marker_windows.py`` stopped with an error on a missing report, on
  a report cut to seven lines, on a box line renamed, on a measurement line
  with an unknown value and on a missing GDS.

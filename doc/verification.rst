Verification
============

The reference is the bit-exact Python model in ``model/``. It writes the test
vectors under ``tests/cases/``, and the self-checking testbench compares every
output beat of the RTL with them. The testbench was written from the interface
page and the specification without reading the RTL.

Model tests
-----------

``python3 -m pytest model/tests`` runs 93 tests in about 5 s. They cover the
rounding and saturation, the K_MOD constants, the sine table, the demapper
against a brute-force max-log search, the pattern rule with its
counter-example, timing at every hypothesis under a raised-cosine pulse (R1),
16-QAM and 64-QAM against a floating-point receiver at high SNR (R2), tlast one
sample early and late (R7), the idle drop rule, a reset in the configuration
beats, register persistence and N = 0. ``python3 model/gen_vectors.py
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
``+test=timing``                                    true timing at every hypothesis
``+test=framing``                                   every row of the interface's outcome table
``+test=idle_drop``                                 beats without a header before packets
``+test=reset`` (two seeds)                         reset in every phase, a tail after reset, a
                                                    transfer in the first cycle after reset,
                                                    back-to-back and one-cycle resets, and a
                                                    one-cycle reset at every cycle of a symbol
``+test=signals``                                   large, small and saturating signals
``+test=persist``                                   reset values and kept registers
``+test=pattern_worst``                             corner payload symbols after the preamble
==================================================  ==========================================

The testbench asserts that no port completes a transfer while the logic is in
reset, that ``s_axis_tready`` and ``m_axis_tvalid`` are low after the first
edge at which ``rst_n`` is sampled low and still low in the first cycle after
the logic leaves reset, that the output holds while ``m_axis_tready`` is low,
and that no output is X after reset. Every run starts with a reset, so the
check after reset is applied at least once per run and at every reset of the
reset runs. The ``SUMMARY`` line gives the count as ``release checks``, and a
run in which it stays at zero fails.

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

Results
-------

On commit 6946687, ``signoff run --only lock,design,bench,coverage,mutants``
passes on both levels, run as ``make ci`` runs it (reports in
``build/signoff-ci/LEVEL``):

=============================  ==============  ==============
Figure                         mrc_asap7       mrc_ihp
=============================  ==============  ==============
cycles per 1000 symbols        8000            6000
lines covered                  99.3%           99.3%
branches covered               97.9%           97.9%
mutants caught, all            27 of 30        27 of 30
mutants caught, control        18 of 20        18 of 20
=============================  ==============  ==============

Five mutants survive on both levels, and no test reaches them (numbers as in
that run's draw):

* 25, ``searching`` reset to 1 in the correlator: the correlator sees samples
  only in the search phase, which always follows the clear that sets it.
* 31, a changed saturation threshold of h at MU = 5 or 6: the estimate cannot
  grow past about 2,048 at those steps, because the derotated samples have 12
  bits, so the 14-bit saturation is never reached there.
* 32, ``last_needed`` never written: from the all-ones start that signoff uses
  it is above the last sample of any packet, so the packet still ends on
  tlast. From a zero start the same mutant hangs the workload run.
* 96, the correlator's ``s4_valid`` not reset: after a reset the correlator's
  clock stays gated until the next packet's clear, which overrides it. A
  sweep of one-cycle resets over the decision did not show it.
* 98, the loop clock-gate enable held high: it changes only power.

An earlier note stated that no case exercises the derotator's previous-phase
select. That does not hold for the current RTL and testbench. With the select
forced to 0 in a copy of ``mrc_derotator.sv``, 7 of the 12 runs already failed
on both levels, because the random input gaps sometimes starve the loop. Only
the ``workload``, ``qpsk``, ``signals`` and ``pattern_worst`` runs and the
reset run with seed 8 passed. Before the spacing was added, the monitor counted
39 derotations of branch 0 in the ``qam16`` run on ASAP7 (61 on IHP) that took
the previous phase at a different table index. The spacing now makes the select
matter at about half of the symbols, and the forced copy fails the ``qam16``
run for every seed from 1 to 20 on both levels.

The check after reset was tried on a copy of ``mrc_axis_in.sv`` whose
``s_axis_tready`` ignores the registered reset and so rises one edge early.
The unchanged testbench passed all 12 runs on it, and with the check every
run fails at the first reset.

Gate level and scan shift
-------------------------

The full signoff run of commit 4003245 runs every testbench run on the
synthesized and on the final netlist of each level, from three random starts
and from all ones (the gatesim check), with cells from Liberty and no delays.
Its results are in the table of targets in the README.

``scripts/scan_shift.py`` shifts every chain of the final netlist in Icarus,
with every cell of the netlist and the kits' cell models: all zeros, a walking
one, all ones, a walking zero and a pseudo-random stretch, and compares each
``scan_out`` bit with the chain length and the inversion count of the chain
report. It fails on a mismatch, on X or Z after the chain is full, and on a
chain count or length that disagrees with the report. It was seen to fail on a
netlist with one flop skipped in a chain, with a chain link left open, with two
``scan_out`` bits swapped, and on a wrong report.

=========  ===========  ==========  ================  ========
Level      Chains       Flops       Cycles compared   Result
=========  ===========  ==========  ================  ========
mrc_asap7  8 x 568      4,544       2,937 a chain     pass
mrc_ihp    8 x 548      4,384       2,837 a chain     pass
=========  ===========  ==========  ================  ========

The simulation has no delays, so it checks the chains' logic and wiring, and
shift timing is left to the signoff run's shift mode. The ASAP7 chains hold
568 inversions each (every SDFH flop has only QN), an even count.

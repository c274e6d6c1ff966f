Chiavari-MRC specification
==========================

Chiavari-MRC is a two-antenna maximum-ratio-combining receiver for Bluetooth
high-data-throughput packets. For each packet it reads the samples of both
antenna branches from an upstream buffer, finds the preamble timing and the
complex channel of each branch, tracks phase and channel through the payload,
and writes six 6-bit LLRs per symbol followed by a status record. One
SystemVerilog RTL is hardened flat on two processes.

========== ========== ========== ============ ============ ==============
Level      PDK        SYM_CYCLES func period  shift period Symbol rate
========== ========== ========== ============ ============ ==============
mrc_asap7  ASAP7      8          1.111 ns     10 ns        112 Msym/s
mrc_ihp    IHP SG13G2 6          5.464 ns     40 ns        30.5 Msym/s
========== ========== ========== ============ ============ ==============

The ports, the packet format, the configuration map and the status record are
in the interface page. This page defines the processing bit-exactly, then the
clocking, the floorplan and the verification plan. The Python model in
``model/`` implements this page and is the reference for every LLR and status
bit.

Parameters
----------

``SYM_CYCLES`` is the number of clock cycles per symbol and selects the
product. It changes only the schedule, so both levels give the same output
from the same input. Each level's design file sets it through the define
``MRC_SYM_CYCLES``.

``N_HYP`` is the number of timing hypotheses, 4 on both levels, set in
``rtl/mrc_pkg.sv``. The RTL works for any value from 4 to 12. The model takes
it as an argument, and its tests check that its default equals the package's
value. The value was chosen from the trial synthesis of both levels (see
"Size" below).

Number formats
--------------

All arithmetic is two's complement. Two operations are used on every
requantization.

* ``rnd(x, s)`` divides by 2^s and rounds half up: ``(x + 2^(s-1)) >> s`` with
  an arithmetic shift, and ``x`` itself for ``s = 0``.
* ``satW(x)`` clamps ``x`` to the range of a W-bit signed number,
  -2^(W-1) to 2^(W-1) - 1.

Products and sums that the text gives without either are exact, and the RTL
must make them wide enough.

Phases of a packet
------------------

A packet goes through the phases idle, configuration, search, decision,
payload and status. In idle the block waits for a header. In configuration it
writes registers. In search the correlator takes the samples of the timing
window. In the decision it picks the best hypothesis and forms the initial
channel estimates, and the input stalls. In payload the loop processes one
symbol per ``SYM_CYCLES`` cycles. In status it sends the status record and
drains any late samples.

Samples of the packet are numbered from 0. Sample j of branch b is the complex
value r_b(j) = I + jQ taken from the sample beat. Samples that an early
``s_axis_tlast`` leaves out are zero.

Correlator
----------

The preamble has L symbols p_k = pI_k + j pQ_k with pI_k, pQ_k in {+1, -1}
(from the pattern bits, 0 for +1). Hypothesis h, for h = 0 to N_HYP - 1,
assumes that the preamble's first on-time sample is sample h, and accumulates
only its own on-time samples, for each branch b::

    A_b(h) = sum over k = 0 .. L-1 of r_b(h + 2k) * conj(p_k)

with r * conj(p) = (rI pI + rQ pQ) + j (rQ pI - rI pQ). The sum is exact in
17 bits for each of I and Q. Summing both samples of a symbol would make the
hypotheses h and h - 1 tie, so the off-time sample is never used.

The timing metric is exact and unsigned::

    M(h) = A_0I(h)^2 + A_0Q(h)^2 + A_1I(h)^2 + A_1Q(h)^2

The chosen hypothesis H is the one with the largest M. On equal metrics the
lower h wins. LOCK in the status is set when ``M(H) >> 16`` is at least the
THRESHOLD register.

The search uses samples 0 to N_HYP + 2L - 3.

Initial channel estimates
~~~~~~~~~~~~~~~~~~~~~~~~~

The payload constellations have the same average power as the QPSK preamble,
so their grid is smaller by 1, the square root of 5 and the square root of 21
for QPSK, 16-QAM and 64-QAM. The estimate of each branch is scaled once into
the units of the decision loop, with a constant per modulation that also
contains the gain of the derotator (511/256) and the factor 2L of the
correlation sum::

    h_b(0) = sat14(rnd(A_b(H) * K_MOD, 12 + log2(L)))     for I and Q alike

======== ======= ================================
MOD      K_MOD   Value
======== ======= ================================
QPSK     4088    4096 * (511/256) / 2
16-QAM   1828    4088 / sqrt(5), rounded
64-QAM   892     4088 / sqrt(21), rounded
======== ======= ================================

A reserved MOD uses the QPSK constant.

Payload samples
~~~~~~~~~~~~~~~

Payload symbol n, for n = 0 to N - 1, uses the on-time sample
j = H + 2L + 2n of each branch. The samples of the payload that came during
the search are replayed from the sample history, which holds the last N_HYP
sample pairs.

Derotator
---------

Each branch has its own numerically controlled oscillator with a 16-bit phase
theta_b (units of 2^-16 of a turn) and a 16-bit signed frequency f_b. Both are
zero at the start of the payload.

The sine table is::

    T(i) = floor(511 * sin(2 pi i / 256) + 0.5)        for i = 0 .. 255

and the table entries used for symbol n are, with the rounded phase index
i = ((theta_b(n) + 128) >> 8) mod 256::

    s = T(i)       c = T((i + 64) mod 256)

The derotated sample of symbol n is::

    d_bI = sat12(rnd(rI c + rQ s, 8))
    d_bQ = sat12(rnd(rQ c - rI s, 8))

which is r_b multiplied by exp(-j theta) and by 511/256.

The update from pd_b(n-1) (see "Phase tracking") is written before or after
symbol n is derotated, depending on when the sample of symbol n arrives. When
the loop runs back to back, the update is still in flight and the oscillator
holds theta_b(n). When gaps in the input make the loop wait for that sample,
the update has already been written and the oscillator holds theta_b(n+1).
Each derotator therefore keeps the phase from before the last update as well,
and takes that one in the second case. The output then does not depend on the
input timing, as "Outcomes where requests meet" in the interface page requires
for input starvation.

Phase tracking
~~~~~~~~~~~~~~

After the decision on symbol n the phase detector of each branch uses the
product t_b(n) = h_b(n) s(n) from the LMS::

    pd_b(n) = sat18(rnd(d_bQ tI - d_bI tQ, 4))           (0 when PLL_EN is 0)

It updates the oscillator state used from symbol n + 2, so that the loop
filter is outside the weight loop::

    f_b(n+2)     = sat16(f_b(n+1) + rnd(pd_b(n), KI))
    theta_b(n+2) = (theta_b(n+1) + f_b(n+2) + rnd(pd_b(n), KP)) mod 2^16

with theta_b(0) = theta_b(1) = 0 and f_b(0) = f_b(1) = 0. The sum for theta
is taken modulo 2^16 from the exact values.

Decision loop
-------------

The loop for symbol n uses the channel estimates h_b(n), 14-bit signed, and
the derotated samples d_b(n). Its four steps run in exactly ``SYM_CYCLES``
cycles, so that h_b(n+1) is ready in the first cycle of symbol n+1.

Combine
~~~~~~~::

    Y = sum over b of conj(h_b) d_b = sum of (hI dI + hQ dQ) + j (hI dQ - hQ dI)
    G = sum over b of (hI^2 + hQ^2)
    y = sat18(rnd(Y, 5))     for I and Q alike
    g = sat18(rnd(G, 5))     never negative

Slice
~~~~~

Each axis x (yI, then yQ) is sliced on its own against g. The levels of an
axis are {1, -1} for QPSK, {3, 1, -1, -3} for 16-QAM and
{7, 5, 3, 1, -1, -3, -5, -7} for 64-QAM, and K is the number of positive
levels (1, 2 or 4).

The hard decision of an axis is a = sigma (1 + 2c), where sigma is +1 for
x >= 0 and -1 otherwise, and c counts the k in 1 .. K-1 with ``|x| >= 2kg``. A
value exactly on a threshold therefore goes to the outer level. The decision
symbol is s(n) = aI + j aQ.

The LLR of each bit is the max-log difference of the metric
D(a) = g a^2 - 2 x a over the levels of the axis::

    lambda = (min of D over levels whose bit is 1 - min of D over levels whose bit is 0) / 4

The division is exact, because the differences of odd squares are multiples of
8 and the differences of odd levels are even. The bit labels of an axis are
Gray coded, most significant (bit 0, the sign) first:

=====  ====  ======  ======
Level  QPSK  16-QAM  64-QAM
=====  ====  ======  ======
+7                   000
+5                   001
+3           00      011
+1     0     01      010
-1     1     11      110
-3           10      111
-5                   101
-7                   100
=====  ====  ======  ======

The output LLR of a bit is ``sat6(rnd(lambda, LLR_SHIFT))``. The RTL may form
lambda by any means that gives the same value, such as the piecewise-linear
form that the thresholds 2g, 4g and 6g give.

Error and update
~~~~~~~~~~~~~~~~::

    t_b = h_b s = (hI aI - hQ aQ) + j (hI aQ + hQ aI)
    e_b = d_b - t_b
    u_b = e_b conj(s) = (eI aI + eQ aQ) + j (eQ aI - eI aQ)
    h_b(n+1) = sat14(h_b(n) + rnd(u_b, MU))     for I and Q alike

All but the last line are exact. Because ``|aI|`` and ``|aQ|`` are 1, 3, 5 or 7, the
products with s are shifts and adds.

Energy sums
~~~~~~~~~~~

Over the payload the block adds, per symbol,::

    signal energy += g
    error energy  += rnd(sum over b of (sat12(e_bI)^2 + sat12(e_bQ)^2), 8)

Both sums start at zero for each packet and are 32 bits wide, which they
cannot overflow at 4095 symbols. Their ratio is the SNR estimate: the signal
power of a symbol is about 32 g times the mean of ``|s|^2`` over the constellation, and
its error power about 256 times the error term. On the model and its channel
(QPSK, L = 16, branch gains of 1, 0.0005 turns per symbol, 400 symbols,
20,000 packets a point; model accuracy run, ``runs/model_accuracy.txt``) the
estimate held within 1.6 dB of the channel's SNR from 15 to 25 dB at a preamble
of 60 LSB per axis, and within 3.7 dB from 15 to 40 dB at 150 LSB; at each of
these points at least 99 packets in 100 were within 1.0 dB and 2.5 dB
respectively. Where the error term of a symbol rounds toward zero (small
signals at high SNR) it reads high: at 60 LSB it read 28.8 to 35.9 dB at
30 dB; at 35 dB 9,463 of the 20,000 packets had an error sum of zero and the
others read 41.7 to 49.6 dB, and at 40 dB 19,206 had an error sum of zero.

Status
~~~~~~

The status record holds h_0(N) and h_1(N), the chosen hypothesis H, LOCK, the
flags and the two sums. With N = 0 the channel estimates are h_b(0) and both
sums are zero.

Preamble pattern rule
---------------------

A hypothesis later than the true timing by m symbols (2m samples) sees L - m
preamble symbols and m payload symbols. With large payload symbols its metric
can beat the true one and the payload then starts m symbols late. The pattern
must therefore keep its autocorrelation small at every symbol lag that the
timing window spans. With::

    R(m) = sum over k = 0 .. L-1-m of p_(k+m) conj(p_k)

a pattern is valid for L when

* ``|R(1)| <= L/2``, so that the half-symbol hypotheses stay low under a
  band-limited pulse, and
* ``|R(m)| + 3.06 m <= 1.6 L`` for every m = 1 .. floor((N_HYP - 1) / 2).

The term 3.06 m bounds m payload symbols at the 64-QAM corner, whose magnitude
is 7 sqrt(2) / sqrt(21) of the unit grid, times ``|p| = sqrt(2)``. The bound 1.6 L
keeps every late hypothesis at most 0.8 of the on-time correlation in a
noiseless channel. The model's ``check_pattern`` applies the rule, and its
tests put corner payload symbols at the worst place. At N_HYP = 4 only lag 1
is bound, and every preamble length can meet the rule. An exhaustive search
shows that L = 8 meets it up to N_HYP = 10, and L = 16 and 32 up to 12.

Throughput
----------

With the input always valid and the output always ready, the block finishes
one payload symbol every ``SYM_CYCLES`` cycles in steady state. The figure
``cycles_per_ksym`` is the number of cycles from the first to the last payload
LLR beat of a packet, times 1000, divided by N - 1. It is at most 8000 on
ASAP7 and 6000 on IHP.

The input accepts up to one beat per cycle. At the third sample of each
packet it stalls for two cycles while the block sets up the packet, also from
idle with nothing else in flight. The search takes N_HYP + 2L - 2 samples, the
decision stalls the input for a few cycles, and the payload then needs two
samples per symbol, which the input provides with room to spare.

Size
----

The plan gave about 46,000 cells on ASAP7 and 30,000 on IHP, with N_HYP free
between 4 and 12 to reach them. The trial synthesis counted, with buffers and
ties left out:

=====  ============  ============
N_HYP  ASAP7 cells   IHP cells
=====  ============  ============
4      40,713        42,577
8      44,030        46,467
12     47,642        49,691
=====  ============  ============

N_HYP = 4 gives the smallest of the larger relative errors, so it was chosen.
IHP stays far above its plan at every N_HYP, because it has no full-adder,
half-adder or majority cell, and the multipliers and carry-save trees of the
decision loop, which hold most of the logic, are built from AND, OR and XOR
cells instead.

Closing the loop and the placed paths then added Kogge-Stone adders, pipeline
registers and per-consumer register copies. After that work the synthesized
counts are 48,205 cells on ASAP7 and 49,999 on IHP (commit 1e5b2e0), so the
planned sizes are restated as about 48,000 and 50,000 cells. The ASAP7 figure
lies 5% above the plan. The table of runs gives the current counts.

Clocking, reset and test
------------------------

There is one clock, ``clk``, with no generated clocks. The SDC names the
clock ``clk`` in both modes.

Every gated branch goes through ``mrc_clock_gate``, which has one file per PDK
and instantiates that PDK's integrated clock gate with its test enable on
``scan_en``. The gated groups are the correlator, the sample history, each
derotator, the decision loop and the status logic. In idle only the input
stage, the configuration and the output stage are clocked. Each group's enable
is high while the logic is in reset, so that the synchronous reset reaches
every flop.

``rst_n`` is registered once at the south edge, and that copy resets the logic
and opens the clock gates. The two handshake registers at the ports are cleared
from ``rst_n`` itself, as the interface page describes.

The modes are ``func`` and ``shift``. In ``func`` the SDC holds ``scan_en`` at
0 by case analysis and times capture at the functional period. In ``shift``
``scan_en`` is free and timed with 40% of the shift period, and the whole block
runs at the shift period. The flow's own SDC leaves ``scan_en`` free, so that
hold repair sees the paths from Q to scan input.

The clock tree is built by TritonCTS from the clock pin at the south edge,
with each clock gate as the root of its branch and the branches balanced
against the ungated one. ASAP7 uses the tool's defaults for cluster size and
buffer distance, with BUFx4 to BUFx12 and dummy loads. IHP's die is eleven
times wider than ASAP7's and its branches spread over it, so its tree puts a
buffer every 300 um, buf_8 at the leaves, clusters of 8 sinks (the Liberty
fanout limit of its clock buffers) and no dummy loads; buffers every 100 um
with buf_16 leaves and dummy loads took 2.2 ns of insertion and half of the
block's power (the record of the closure at the frozen outline). The IHP ECO
splits a clock buffer that drives more than 8 loads into two of the same
cell on the same input net, so that both halves keep the branch's depth.

Full scan uses 8 chains balanced to within one flop, stitched in placement
order. The chains of ASAP7's scan flops invert, and the scan shift simulation
accounts for it.

Clock gating of register banks
------------------------------

In payload the block carries one symbol every ``SYM_CYCLES`` cycles, yet most
pipeline registers of the loop, the derotators, the history and the output
FIFO load on every cycle and are read in one. Each such register bank has a
clock gate of its own, ``mrc_bank_gate``, which holds the bank's enable
register and an ``mrc_clock_gate``. The measurement of release 1.1 that
justifies the change is in ``runs/power_recovery.rst``.

- A bank is one register, or the registers of a unit that load on the same
  condition. A bank of at least eight flops gets a gate when its load
  condition is false on most payload cycles.
- The enable register is decoded one cycle ahead from stage valids, the
  packet phase or a write pointer, never from the loop's datapath. It runs on
  the root clock, so that it follows its condition while the unit's gate is
  closed, and it is placed beside its gate.
- The gate's clock is its unit's gated clock, so two gates are in series and
  idle still stops the clock at the six unit gates. Banks of the output stage
  take the root clock.
- The registered reset copy is ORed into every enable after the enable
  register, and each enable register resets to the value of its load
  condition in the reset state. The one reset edge of a one-cycle reset then
  reaches every gated flop, and no bank loads once more after the reset.
- ``scan_en`` is the test enable of every gate, so in ``shift`` every flop
  clocks on every edge and the chains are the same as without the gates.

A bank that loaded on every cycle is gated by its stage's valid only where no
reader uses its value in a cycle in which the gated and the ungated bank
differ. Its inputs, h, d and the derotator's table registers, change only at
edges that are followed by a load of the bank, so the two agree in every cycle
in which a later stage reads them.

The gated banks are listed below. Flops are from the synthesized netlists
(ASAP7 / IHP), and a unit's valids are named as in its RTL.

============================== =================================== ========= =================== =========================================
Gate                           Registers                           Flops     Loads when          Enable register takes
============================== =================================== ========= =================== =========================================
u_lms.u_gate_multiples         h3, h5, h7, d3                      236 / 236 loop_valid          sym_start
u_lms.u_gate_channel           h and its copy                      112 / 112 h_load or h_update  cut_valid, or the next phase is decision
u_lms.u_gate_decision          update_cut, t                       300 / 300 dec_valid           the demapper's cmp_valid
u_lms.u_gate_error             sum_stage, e_clipped, pd_cut        288 / 288 cut_valid           dec_valid
u_lms.u_gate_pd_sum            pd_sum                              56 / 56   e_valid             t_valid
u_lms.u_gate_pd_out            pd0, pd1                            36 / 36   pd_sum_valid        e_valid
u_combiner.u_gate_tree         yi_cut, yq_cut, g_cut               471 / 471 loop_valid          sym_start
u_combiner.u_gate_sum          sum pairs (ASAP7), sums (IHP)       161 / 64  tree_valid          loop_valid
u_combiner.u_gate_output       y_i, y_q, g (ASAP7 only)            53 / none sum_valid           tree_valid
u_demapper.u_gate_held         held_i, held_q, held_g, lane copies 86 / 86   cmp_valid           the combiner's next valid
u_demapper.u_gate_beat         llr_beat                            36 / 36   slots_done          the last lane's sum
u_derotatorN.u_gate_rows       i_rows, q_rows                      74 / 74   table_valid         rot_start
u_derotatorN.u_gate_step       step_f, step_p, rounding bits       36 / 36   pd_valid            the loop's pd_sum_valid
u_derotatorN.u_gate_oscillator theta, theta_prev, frequency        41 / 41   step_valid or clear pd_valid without clear, or decision phase
u_history.g_slot[k]            sample[k], 4 slots                  40 each   a write to slot k   the next write pointer is k
u_axis_out.g_slot[k]           slot[k], 6 slots                    38 each   a push to slot k    the next write pointer is k
============================== =================================== ========= =================== =========================================

The channel estimate h also takes the initial estimates in a cycle of the
decision phase that is known only in that cycle, so its gate opens for the
whole decision phase and h keeps its hold multiplexer. The oscillator clears
in the same cycle. Its gate also opens for the decision phase, in which the
derotator's unit gate passes only the clearing edge. The history and output
slots keep their write multiplexers and are clocked while the write pointer
rests on them. In all, 2,525 of 4,550 flops on ASAP7 and 2,375 of 4,389 on IHP
are behind a bank gate.

Banks left ungated, with the reason:

- ``d`` of the loop loads on ``sym_start``, which is decoded in its own cycle
  from the derotator's output valid and the symbol spacing count.
- The error queue loads or shifts on 5 of 8 (ASAP7) or 5 of 6 (IHP) cycles,
  and the squarer registers and the energy sum on 4 of them.
- The demapper's lane pipeline runs six cycles of every symbol. Its compare,
  sign and level registers are read in every lane cycle, and each LLR slot
  has six flops.
- The derotators' table registers load on ``rot_start``, which takes the
  history's output handshake of the same cycle, and the history's output
  register loads on a fetch that depends on that handshake.
- The output stage's skid and output registers load on ``m_axis_tready`` of
  the same cycle, and the input stage loads on the upstream handshake.
- The configuration registers load on configuration beats, a port transfer of
  the same cycle. The energy sums add in every payload cycle, and the decoded
  copies of ``mu`` have 16 and 15 flops that load a new value only after a
  configuration write.
- The correlator is stopped by its unit gate outside search, and in search it
  takes a sample every cycle.
- Counters, valids and the packet state load on most cycles or have fewer
  than eight flops.

The saving was predicted before the RTL changed, from the release 1.1 final
layouts with sign-off's workload activity (``runs/power_recovery.rst``). A
gate saves its banks' clock-pin power and the leaf buffers' share of the tree
in the cycles in which it is closed. The trunk above it keeps running, and
each gate and enable register costs about two flops' clock power. The logic
behind the banks that loaded on every cycle also switches less, which the
prediction leaves out.

========================== ============ ============
Release 1.1, workload      mrc_asap7    mrc_ihp
========================== ============ ============
Clock network              3.793 mW     19.825 mW
Flop clock pins            3.646 mW     22.049 mW
Total                      10.015 mW    54.934 mW
Predicted clock saving     3.318 mW     16.806 mW
Predicted total            6.697 mW     38.128 mW
Goal on the total          8.35 mW      46.53 mW
========================== ============ ============

The goal lies half of the predicted saving below the release 1.1 total.

On IHP the release 1.1 placement splits the derotators and the configuration
into islands (the LMS unit lies in one). The nets between islands of one unit
carry 0.11% (derotator 0), 0.01% (derotator 1) and 0.14% (configuration) of
the block's power, so no region guide is used.

Each gate's enable check is timed at the functional period at every corner.
The gate loses the insertion delay below it, so it is placed with its bank.
The clock tree takes each gate as the root of a branch and balances the
branches against the ungated flops, and the run records give insertion delay
and skew per branch.

Floorplan
---------

The data flow runs west to east. The sample pins are on the west edge, in bus
order from north to south (branch 0 I, branch 0 Q, branch 1 I, branch 1 Q),
with the handshake at mid-height. The LLR pins are on the east edge with lane
0 at the north. The clock enters at the middle of the south edge, with
``rst_n``, ``scan_en`` and the scan ports beside it. A Python script on OpenDB
places the pins from the port table of the interface page, so the two stay in
step.

The outline is frozen at 62% of the final standard cells, fill and decap
aside, with a 1.2:1 die. It was taken from the routed layouts of the clean
``make signoff`` of commit e4038eb (``scripts/area_breakdown.py``), whose
cores held the cells at 55.7% and 60.0%. IHP's outline was taken again once
the clock tree had been rebuilt with buffers every 300 um and buf_8 leaves,
which removed about 27,000 um2 of clock cells, from the cell area that global
route reached on that tree (about 848,000 um2). The level settings give the die
as ``DIE_SIZE``.

=========================  ====================  =========================
Quantity                   mrc_asap7             mrc_ihp
=========================  ====================  =========================
Cells taken for 62%        6,700.6 um2           about 848,000 um2
Core                       113.83 x 94.77 um     1,283.04 x 1,065.96 um
Core margin                1.08 um               7.56 um
Die                        116.04 x 97.06 um     1,298.20 x 1,081.10 um
Die area                   11,262.8 um2          1,403,484.0 um2
Locked die area, at most   11,264 um2            1,443,940 um2
=========================  ====================  =========================

The targets script holds the final utilization to 61 to 63%. The clean
rebuild of commit f613a39 grew the cells from global placement to the final
database by 4.2% on ASAP7 (59.5% to 62.0%) and by 6.2% on IHP (58.2% to
61.8%), the tree, its repair and the repair at global route making up most of
it. The placement window of the script, which CI applies to the global
placement, is 62% divided by that growth, 1% either way: 58.5 to 60.5% on
ASAP7 and 57.4 to 59.4% on IHP. The clean run of commit c031528 gave the
same figures at global placement and on the final databases.

The placer puts the correlator beside the west sample pins and the decision
loop (combiner, demapper and LMS) in the centre and east, with the output
stage at the east edge. Each derotator is placed as two parts: its phase
tracking sits by the LMS, which updates it, and its rotation by the sample
history, which it reads. Fences that held each derotator in one piece
between the history and the combiner cost 0.7 ns of WNS and 4.5% of wire
length at global placement, so no region guide is used. The configuration
unit lies mostly along the south edge, by the clock pin and the clock gates.
Its control signals reach every unit, so they leave it from registers.

The compares of the sample count are registered as flags one cycle ahead,
from the next count (``sample_following``). The flags mark the last search
sample, sample S - 1 and sample S, and ``payload_write`` is set while a
payload sample is still needed by a symbol. The valid strobes into the
correlator and the sample history then come from registers of the
configuration unit, ``beat_valid`` and the history's ready rather than from a
14-bit compare, and no port changes its timing. Throughout the decision the
count stands at N_HYP + 2L - 2, so the write flag is loaded there from
H + 2N >= N_HYP.

Power grid
~~~~~~~~~~

Each level has a single pdngen grid: the cell rails, straps on two layers, and
via stacks from the rails to the top straps. TopMetal2 is left to the chip on
IHP.

=======================  ==============================  ================================
Layer                    mrc_asap7                       mrc_ihp
=======================  ==============================  ================================
Rails (row height)       M1 and M2, 0.018 um (0.27 um)   Metal1, 0.44 um (3.78 um)
Lower straps             M8, 0.1 um, pitch 2.16 um       Metal5, 1.46 um, pitch 75.6 um
Top straps, block pins   M9, 0.8 um, pitch 10.8 um       TopMetal1, 2.2 um, pitch 75.6 um
Signal layers            M2 to M7                        Metal2 to Metal5
=======================  ==============================  ================================

A pitch holds one VDD and one VSS strap. Every rail is joined to each top strap
of its net by a via stack at the crossing. The lower straps run parallel to
the rails and cross the top straps, and each crossing of one net gets a via
array. On ASAP7 the stacks hold two cuts a level at a 0.114 um cut pitch, so
that they block few M3 to M7 tracks, and the M8 arrays (seven V8 cuts) keep
the same cut pitch. On IHP a Metal5 crossing has two TopVia1 cuts. The top
straps (M9, TopMetal1) run across the die to its north and south edges, and
the lower straps (M8, Metal5) end at the outermost top strap of their net.

The lower straps are joined to the top straps only. pdngen makes no via
between parallel shapes, so the rails reach the grid through the stacks to
the top straps, and the lower straps add paths between the crossings of the
top straps rather than feeding the rails.

The lower straps lie midway between two rails, half a row off both. A strap
laid over a rail leaves that rail and the rails of the other net next to it
without stacks, and pdngen then stops on a channel that it cannot repair
(PDN-0179). We saw this on both levels. The widths follow from the gap between
the stack pads on the strap layer:

* ASAP7: the M8 pads of the stacks are 0.04 um tall on rails 0.27 um apart,
  which leaves 0.23 um. A 0.1 um strap keeps 65 nm to the pads on either side,
  above the 40 to 60 nm M8 spacings of the deck. The V8 cuts of an array sit
  0.135 um from the nearest row of stack cuts, so V8 keeps 95 nm where the
  deck asks for 57 nm. VDD and VSS straps alternate every four rows (1.08 um)
  and take 9% of M8.
* IHP: the Metal5 pads are 0.62 um tall on rails 3.78 um apart, which leaves
  3.16 um. A 1.46 um strap keeps 0.85 um to the pads. One VDD and one VSS
  strap, 37.8 um apart, sit in each 75.6 um (20 rows, the TopMetal1 pitch).

Metal5 also carries signals. Its straps take 2.92 um of every 75.6 um, which
is 3.9% of the layer, and global route finds 4.0% less Metal5 capacity than
without them. M8 and M9 carry no signals.

The chip's grid meets the block on the top straps. The chip's straps of the
same layer and pitch continue across the north and south edges and join the
block's straps there, so each strap is fed at both ends. Sign-off is given one
feed point 1 um inside each end of every top strap, on M9 for ASAP7 (22 on
each rail) and on TopMetal1 for IHP (34 on each rail), and judges the static
drop of each rail against 3%. The points are written into the sign-off
configuration by a script from the floorplan database.

Timing sign-off
~~~~~~~~~~~~~~~

Each level is one flat block with no hardened partition, so its sign-off
timing is the flat timing of the whole layout, extracted afresh, in the
``func`` and ``shift`` modes at the slow and fast corners.

Leakage recovery
~~~~~~~~~~~~~~~~

The closed ASAP7 layout holds RVT cells only, so a swap to a slower Vt finds
nothing. Leakage is recovered by taking cells one drive step down, with the
same function and Vt, where their paths keep their slack. The recovery is an
ECO on a copy of the closed database (``6_final.odb``), and it writes its own
database (``7_leakage.odb``). The closed layout is rebuilt unchanged.

A step is allowed only if the smaller cell is no wider, has the same pins and
functions, is not on the flow's don't-use list, and leaks less at SS and at
TT. The list is built from the LEF and the Liberty before the run. For the 62
masters of the closed netlist it allows 17 steps and refuses three:

==============================  ============================================
Refused step                    Reason
==============================  ============================================
XOR2x2 to XOR2x1                XOR2x1 is 0.648 um wide, XOR2x2 0.594 um
XNOR2x2 to XNOR2x1              as wide as XOR2x1, and 3.324 nW at SS
                                against 3.280 nW
CKINVDCx10 to CKINVDCx9p33      CKINVDCx9p33 is 1.512 um wide, CKINVDCx10
                                1.296 um
==============================  ============================================

The other 42 masters are the smallest usable drive of their family (AND2x2,
SDFHx1 and AO21x1, for example).

These cells keep their masters: every cell with a pin on a clock net (tree
buffers, dummy loads, clock gates and flops), tie cells, the buffers on the
ports, the hold buffers (``hold*``) and the physical cells. ASAP7 has no
antenna diodes in this flow. No clock net is therefore rerouted.

No net is routed again either. A cell keeps its master when its step would
leave any wire off its pin: with the corner and orientation kept, the part of
every M1 shape of the cell's nets (a via's bottom, a wire or a router patch)
that lies on a pin of the old master must lie on the same pin of the new one.
The new cell's pins then take the wires where the old ones did, and every
other wire of the layout stays as it was, so that the ECO's timing moves only
through the resized cells. Three attempts that rerouted the nets of the
resized cells moved hold at FF on scan paths that no resized cell touches,
because the detailed router reroutes the whole die (see the run record of the
leakage recovery). The router's own check (``drt::check_drc``) runs over the
whole die on the closed layout and on every database of the ECO, and each of
its markers counts only when a second check in a window 1 um around it gives
it again, because the whole-die check reports gaps at the edges of its tiles
that the layout does not have (the record of the router check). A confirmed
marker that the closed layout lacks sends back the resized cells within 0.1 um of
it, as a guard failure does; the stage stops on one with no resized cell
near, and on any such marker in the filled final database.

The buffers of the scan-enable tree are no longer kept for their own sake:
with no rerouting, their nets keep their wires, and the guard judges them in
``shift`` like any other cell.

A resized cell keeps its lower-left corner and orientation. The swap keeps the
cell's origin, which for a mirrored cell is its right edge, so the ECO sets the
corner again, and it stops if any cell of the closed layout has moved.

Guard
^^^^^

The guard is timed on the ECO's own extraction, with the sign-off SDC, its
derates and uncertainty, in ``func`` and ``shift`` at SS, TT and FF:

* No check's worst slack falls below the closed layout's.
* No endpoint ends below the margin with less slack than it had in the closed
  layout. The margin is 20 ps for setup and 10 ps for hold. Endpoints are
  compared at a resolution of 0.01 ps, because a resized cell far up a path
  moves the slack at an endpoint by a few femtoseconds through the slews.
* No pin breaks a slew, capacitance or fanout limit that it met in the closed
  layout (it has no such violation).

In ``func`` the scan-enable tree has no timed path, because ``scan_en`` is
held at 0. Its cells are judged in ``shift``, where they are timed.

The setup margin lies above the largest change seen between two rebuilds of
the closed layout (setup at SS moved by 4.3 ps between two machines, and by
11.8 ps between the clean runs of release 1.0 and 1.1). The hold margin is
twice the closed layout's worst hold at FF (4.8 ps), which 153 endpoints lie
below.

The changes go in rounds. The selection resizes candidates on the closed
extraction, by falling setup slack in batches of 200, and sends back the
resized cells near any failure. Each round then starts from the closed
database with the cells still resized, reroutes the nets whose pins moved
(none, by the rule above), runs the router's check, extracts, and times
everything. A failure sends back the resized cells on its
path, on its nets and on its gates' side inputs, or, where none of those is
resized, those on the nets of the registers at its ends. The rounds end when
one sends back nothing. The stage stops if a round fails with no resized cell
near its failures, if four rounds do not converge, or if the router reports
any violation. Fill goes into
the gaps that the narrower cells leave, and the database is written before
the final extraction.

Predicted recovery
^^^^^^^^^^^^^^^^^^

Before the first ECO run we timed the closed layout on the ECO's extraction.
Of the 1,614 cells with an allowed step, 1,037 touch a clock net and one drives
a port. Of the other 576, 552 have at least 40 ps of setup slack and 10 ps of
hold slack through every pin, and we predict that these go one step down:

==========================  =====
Step                        Cells
==========================  =====
BUFx3 to BUFx2              179
BUFx5 to BUFx4              126
BUFx6f to BUFx5             120
BUFx24 to BUFx16f           108
INVx2 to INVx1              8
BUFx16f to BUFx12           6
other five steps            5
==========================  =====

Weighted by each cell's leakage in the sign-off power report of the closed
layout, this saves 0.0000693 mW of the 0.0063189 mW at TT (1.10%), which
predicts 0.0062496 mW. The Liberty averages give 0.93% at both SS and TT. The
ECO's sign-off goal is at most 0.006284 mW, which lies below the closed figure
by half of the predicted recovery.

Verification
------------

Test vectors
~~~~~~~~~~~~

The vector generator writes each case under ``tests/cases/`` as two files,
read by ``$readmemh`` into arrays of 64-bit words.

* ``NAME.in.hex``: the first word is the number of input beats, then one word
  per beat, ``{tlast, tuser, tdata[39:0]}`` in bits 41:0.
* ``NAME.out.hex``: the first word is the number of output beats, then one word
  per beat, ``{tlast, tuser, tdata[35:0]}`` in bits 37:0.

A case is a stream of whole packets sent back to back, and its expected output
is the concatenation of their outputs. The first packet of a case follows a
reset.

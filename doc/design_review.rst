Design review
=============

The plan was reviewed before design work by reading it against the
requirements, and a second reading later added two cases (C1 and C2).
Verification added a third (C3). The plan of the ASAP7 leakage recovery was
read against the same cases before its first run (L1 to L5), and the plan of
the clock gating of register banks before its RTL changed (P1 to P3). Each row gives the failing case, its
severity, the fix that was taken and the test or run that covers it. Runs are
named by the testbench run (``+test=NAME``), the model test (``model/tests``)
or the run record under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 28 31

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Hypothesis h summed both samples of each symbol, so hypotheses h and
       h - 1 shared every on-time sample and tied. About half of all packets
       would have picked the mid-symbol sample.
     - high
     - Hypothesis h accumulates only its on-time samples h, h + 2, and so on.
       The pattern must have a small lag-one sum.
     - Model test of the raised-cosine pulse with the true timing at every
       hypothesis. Testbench run ``timing`` (every hypothesis, the first and
       the last).
   * - R2
     - The preamble estimate is on the QPSK grid, while 16-QAM and 64-QAM data
       of equal average power are smaller by the square root of 5 and of 21.
       Every QAM symbol sliced to the inner ring.
     - high
     - One constant per modulation scales the estimates at the decision,
       folded with the derotator gain, rounded and saturated to 14 bits.
     - Model test of 16-QAM and 64-QAM against the floating-point reference
       at high SNR. Testbench runs ``qam16`` and ``qam64``.
   * - R3
     - A registered tready accepted a beat at the edge where the reset cleared
       the logic, and the rest of a packet cut by a reset arrived at an idle
       block.
     - high
     - The handshake registers are cleared from ``rst_n`` itself and reopen
       after the logic leaves reset. Idle drops beats up to tlast and flags
       them. The decoder is reset with the block.
     - Testbench run ``reset`` (reset in each phase, the first transfer after
       reset, a packet tail after reset) and its assertion that no port
       completes a transfer while the logic is in reset.
   * - R4
     - ``scan_en`` was held constant in both modes, so the scan-enable network
       was never timed and Q-to-scan-input hold was never repaired.
     - high
     - ``func`` holds ``scan_en`` at 0, ``shift`` leaves it free with 40% of
       the shift period, and the flow's own SDC leaves it free.
     - The full signoff runs of the rebuilt layouts in both modes at every
       corner (runs/signoff.rst): shift-mode hold is met on both levels,
       +0.005 ns at ASAP7 FF and +0.032 ns at IHP fast. The first sign-off
       found 30 ps misses on the scan-enable paths, which the flow had left
       untimed because a func-mode case analysis persisted between modes
       (runs/first_route.rst); every stage now switches mode through one
       procedure that lifts it, the clock-tree stage's hold repair included
       (runs/closure.rst). The scan shift simulation passes through every
       chain of both final netlists.
   * - R5
     - The IHP decision loop at six cycles of 5.464 ns needs about 20 to 24 ns
       of logic against about 25 ns usable.
     - high
     - The six-cycle stage table comes first, carry-propagate adders leave the
       loop, and the loop is synthesized alone at IHP slow.
     - Loop-alone synthesis at IHP slow (runs/loop_timing.rst: worst loop
       stage from -1.43 ns to +0.15 ns) and the routed block at sign-off
       (runs/signoff.rst). The first routed layout missed by 0.197 ns inside
       the loop, and a later one by 0.305 ns on a path from the
       configuration counters into the correlator (R9). In the clean run of
       commit c031528 at the frozen outline the worst setup path of IHP lies
       in the loop, inside the combiner, and meets timing by +0.154 ns at
       the slow corner (2.8% of the period); ASAP7's worst path also lies in
       the loop (+0.007 ns at SS). Closed.
   * - R6
     - Neither starting outline held its cells at 62% utilization, and IHP maps
       the same RTL to more cells since it has no adder cells.
     - medium
     - The core is sized from the synthesized area times the measured growth
       over 0.62, and the planned size is restated after trial synthesis.
     - Cells by unit (trial synthesis record) and the routed utilization,
       fill and decap aside: 55.7% on ASAP7 and 60.0% on IHP on the rebuilt
       layouts (runs/signoff.rst). The specification gives the 1.2:1 outline
       that holds each level's final cells at 62%.
   * - R7
     - With 2(L + N) samples a packet timed at the last hypothesis lost its
       last symbols, and padding for it flagged every other packet as late.
     - medium
     - A packet has N_HYP - 1 + 2L + 2N samples. Samples after the last one
       needed are drained to tlast, and early or late is judged against S.
     - Testbench runs ``timing`` and ``framing`` (tlast one sample early and
       one late), and the model tests.
   * - R8
     - The stitched ``scan_out`` carries chain data while the RTL ties it low,
       so the RTL-to-netlist comparison would differ.
     - low
     - No change to the logic. The scan ports are listed as inserted.
     - The full signoff runs with the scan ports listed as inserted: equiv
       and rtl pass on both levels (runs/signoff.rst). The rtl check first
       failed on the register names of synthesis; synthesis now keeps them
       (runs/closure.rst), and bit 0 of ``total`` and ``last_search``, which
       synthesis tied, is written as a constant (R9).
   * - R9
     - At the IHP slow corner the worst setup path (-0.305 ns, 131 endpoints)
       ran from ``u_config.sample_index[4]`` through the 14-bit compare of
       ``payload_write`` and the input handshake into
       ``u_correlator.issue_hyp[1]``, with 15 cells in the configuration unit
       and 10 in the correlator. The same compare fed the write port of the
       sample history.
     - high
     - The compares of the sample count against S - 1, S, the last search
       sample and the last sample needed are registered one cycle ahead from
       ``sample_following``, and ``corr_valid`` is formed from the state,
       ``beat_valid`` and ``ended`` alone. Every port keeps its cycle
       behaviour at both values of ``SYM_CYCLES``.
     - Testbench runs ``framing`` and ``timing`` and the coverage and mutant
       runs on both levels. Timed at the IHP slow corner with an ideal clock,
       the worst path of the synthesized netlist from the configuration unit
       into the correlator went from 25 cells and 4.95 ns to 13 cells and
       2.38 ns, and the worst path overall moved into the LMS (+0.77 ns). In
       the clean runs of commits f613a39 and c031528 no path from the configuration
       unit into the correlator is among the worst (runs/outline_closure.rst).
       The change was
       read against the specification and the interface, and the old and new
       configuration units, simulated side by side for N_HYP 4 to 12 at both
       values of ``SYM_CYCLES``, matched at every port through early and late
       tlast, zero fill, history stalls, resets in every phase and the
       largest packet.
   * - C1
     - A pattern with a small lag-one sum can still lose to a late
       hypothesis. With N_HYP = 8, L = 8 and the signs ++--++-- times
       (1 + j), hypothesis 4 sees six preamble symbols and two payload
       symbols, and with two 16-QAM corners its metric beats the true one.
       The payload then starts two symbols late.
     - high
     - The specification bounds the pattern's autocorrelation at every
       symbol lag that the timing window spans, with room for the largest
       payload symbols, and the model checks it.
     - Model tests of the pattern rule and the counter-example. Testbench run
       ``pattern_worst``.
   * - C2
     - A reset during the configuration beats left a packet that ran with
       missing settings. The tail still began with a configuration beat, so
       idle took it as a new packet with reset values.
     - high
     - Every packet starts with the header at address 0. Idle drops any
       packet that does not, up to tlast, and flags it in the next status.
       A tail whose first beat is a configuration beat at address 0 (a
       repeated header, or such a beat among the samples) is still taken as
       a new packet, since a reset leaves no record of the cut packet; the
       interface's Reset section therefore has an upstream that repeats the
       header drop the rest of a packet cut by a reset of the block.
     - Testbench runs ``reset`` (reset after the header beat) and
       ``idle_drop``, and the model tests.
   * - C3
     - A one-cycle reset while the output stage holds LLR beats and
       ``m_axis_tready`` is low. ``m_axis_tvalid`` is cleared from ``rst_n``
       and the output buffer one edge later from the registered copy, so in
       the cycle between, the port register can load a beat of the cut packet
       again, and the stale beat then waits on the port.
     - high
     - ``m_axis_tvalid`` stays low until one edge after the logic leaves
       reset, as the interface's reset rules require, so it can rise only
       once the buffer is empty. The RTL met the case without a change.
     - Testbench run ``reset`` (both seeds) on the RTL and on both netlists
       of each level: its held-output event and the check of every beat while
       it waits on the port.
   * - L1
     - A drive step down that is wider or leaks more. XOR2x2 to XOR2x1 needs
       more width at the same origin, XNOR2x1 leaks more than XNOR2x2 at SS,
       and the ECO's own library read does not apply the flow's don't-use
       list (the xp33, xp5, xp67 and x1p5 cells).
     - high
     - The allowed steps are listed before the run from the LEF and the
       Liberty: same pins and functions, no wider, not don't-use, less
       leakage at SS and TT. The ECO takes steps from that list only.
     - The list in ``runs/leakage_recovery.rst`` (17 allowed, 3 refused), and
       ``scripts/drive_steps.py --check`` failing on a list that holds
       XOR2x2 to XOR2x1 and XNOR2x2 to XNOR2x1 (``doc/verification.rst``).
   * - L2
     - Timing judged before rerouting. A resized cell's pins move and its
       nets are rerouted after its batch passed, so the 7 ps of setup at SS
       and 4.8 ps of hold at FF can be lost. The ECO also read sign-off's
       SPEF or its own depending on what ran before it, so one database could
       give two results.
     - high
     - Rounds of resize, reroute, own extraction and full timing, with the
       cells on failing paths sent back until a round sends back nothing.
       The stage stops if the rounds do not converge. It reads no SPEF that
       another target wrote. Flops keep their masters, so no clock net is
       rerouted.
     - The ECO's record in ``runs/leakage_recovery.rst``: worst slack per
       corner and mode after every round. Attempts 1 to 3 rerouted the
       resized cells' nets and never met the guard, because the detailed
       router routed the whole die again; attempt 4 takes only steps whose
       new pins keep every wire, so nothing is rerouted and its rounds' timing
       equals the selection's. Its sign-off in the release run passed
       (frozen: 0 nets rerouted, 0 cells moved). Two runs at THREADS=8 from
       the release run's closed database gave the same round databases and
       ECO database byte for byte.
   * - L3
     - The scan-enable tree has no timed path in ``func`` (``scan_en`` at
       0), so it looks like slack and is resized first. The guard named only
       setup and hold, and hold at SS and TT was missing.
     - high
     - The guard covers setup, hold, slew, capacitance and fanout at SS, TT
       and FF in both ``func`` and ``shift``, and a cell's slack is its worst
       over both modes.
     - The ECO's own timing of every round in both modes at every corner
       (``runs/leakage_recovery.rst``), and the ECO's sign-off in the release
       run, which met setup and hold in both modes at every corner. The
       resized scan-enable buffers made shift setup better, not worse.
   * - L4
     - A mirrored cell resized in place. The swap keeps the origin, which for
       MY or R180 is the right edge, so the lower-left corner moves and the
       frozen placement item fails.
     - high
     - The ECO sets the lower-left corner and orientation again after each
       swap, and stops if any cell of the closed layout differs.
     - The ECO's own check of every start cell's corner and orientation,
       which passed in every round of the four attempts, and the frozen
       check's placement item in the ECO's sign-off of the release run (0
       changes). The closed layout has no MY or R180 cell to resize, so the
       restoring of a mirrored cell's corner was not exercised there.
   * - L5
     - Freezing every layer fails on the first rerouted net, and the rails
       and via stacks share M1 to M7 with the signals. Writing the database
       after extraction drops the router's patches.
     - medium
     - The frozen layers are V7 and above. The ECO's sign-off judges grid,
       IR drop and LVS. The database is written before extraction, in a
       session that never extracts, and the stage stops on any router
       violation.
     - The frozen check in the ECO's sign-off of the release run (V7 to Pad,
       0 changes each), with its DRC (36 windows), LVS and IR drop passing.
       The router does not run in attempt 4; its check over the whole die
       finds no marker that the closed layout lacks.
   * - P1
     - The output register loads once per symbol, so the rule would give it a
       gate, but it loads on ``m_axis_tready`` of the same cycle. An enable
       registered from the cycle before either overwrites beat k when tready
       drops (a lost beat) or holds it while tvalid stays high (a beat sent
       twice).
     - high
     - A bank whose load condition is known only in its own cycle keeps its
       enable multiplexer: the output and skid registers, the input stage,
       the loop's ``d``, the derotators' table registers and the history's
       output register. The history and output slots keep their write
       multiplexers and are gated by the write pointer, which is known one
       cycle ahead.
     - The specification's list of gated and ungated banks (Clock gating of
       register banks). The bench's output backpressure runs (``qpsk``,
       ``qam64`` and the others with ``out_stall``) at RTL and gate level in
       sign-off's bench and gatesim checks of the release run of release 1.2
       (commit d15d77b, runs/signoff.rst): 12 of 12 runs and 24 of 24 on
       both levels.
   * - P2
     - One-cycle reset in payload: the registered enable of the cycle after
       the reset was decoded while the reset copy was high, so a closed bank
       misses the only reset edge, keeps its contents and loads once after
       the reset ends.
     - high
     - The registered reset copy is ORed into each gate's enable after the
       enable register (``mrc_bank_gate``), inside the timed enable check, and
       each enable register resets to its load condition's value in the reset
       state.
     - The bench's ``reset`` runs (seeds 7 and 8: resets of one cycle and
       longer in mid-traffic, and a transfer in the first cycle after each
       reset), compared bit for bit with the model at RTL and gate level in
       sign-off's bench and gatesim checks of the release run of release 1.2
       (commit d15d77b), and the four-state run of the same run (the xcheck
       script, passing on both levels).
   * - P3
     - The outline would be kept or changed from the final utilization, a
       figure that exists only after routing, so a result outside 61 to 63%
       would change a frozen outline after hand-off. The ASAP7 leakage ECO
       lowers the cell area again after the layout on which it was judged.
     - medium
     - The new netlist was placed and its tree built at the release 1.1
       outline before the RTL was frozen, and the outline was decided there
       with the growth that release 1.1 measured from the tree to the
       hand-off database. The window is judged on the hand-off databases.
     - The placement and tree run in ``runs/power_recovery.rst`` (62.5% and
       62.3% after the tree, against 61.9% and 61.4% in release 1.1), and the
       targets script on the hand-off databases in the release run of release
       1.2 (commit d15d77b): 61.9% on IHP and 61.8% on ASAP7's leakage ECO
       database.

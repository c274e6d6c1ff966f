Interface
=========

Chiavari-MRC has one clock, a synchronous reset, an AXI4-Stream sample input,
an AXI4-Stream output of LLR and status beats, and scan ports. This page gives
everything that is seen at the ports: the packet format, the configuration
map, the status record and the outcome of every case where requests meet. The
arithmetic behind the LLRs and the status fields is in the specification.

Ports
-----

=================  ====  =====  =====  =================================================
Port               Dir   Width  Edge   Description
=================  ====  =====  =====  =================================================
clk                in    1      south  core clock
rst_n              in    1      south  synchronous reset, active low
scan_en            in    1      south  scan shift enable, test enable of every clock gate
scan_in            in    8      south  scan chain inputs
scan_out           out   8      south  scan chain outputs, tied low in the RTL
s_axis_tdata       in    40     west   sample or configuration beat
s_axis_tvalid      in    1      west   input beat valid
s_axis_tready      out   1      west   input beat accepted, registered
s_axis_tuser       in    1      west   beat is a configuration beat
s_axis_tlast       in    1      west   last beat of the input packet
m_axis_tdata       out   36     east   six LLRs or one status word
m_axis_tvalid      out   1      east   output beat valid, registered
m_axis_tready      in    1      east   output beat accepted
m_axis_tuser       out   1      east   beat is a status beat
m_axis_tlast       out   1      east   last status beat of the packet
=================  ====  =====  =====  =================================================

A beat is transferred on a rising edge of ``clk`` where both tvalid and tready
are high. Every output port is driven by a register, and every input port goes
into a register or into at most one gate ahead of one.

Sample beats carry two complex samples, one per antenna branch, as 10-bit
two's-complement fields.

=========  ===============
Bits       Field
=========  ===============
9:0        branch 0, I
19:10      branch 0, Q
29:20      branch 1, I
39:30      branch 1, Q
=========  ===============

Packet format
-------------

An input packet is a header beat, any number of further configuration beats,
and then its sample beats, with ``s_axis_tlast`` on the last sample beat.
Configuration beats have ``s_axis_tuser`` high, and sample beats have it low.
The first beat with ``s_axis_tuser`` low ends the configuration part of the
packet.

A configuration beat carries an address in ``s_axis_tdata[39:32]`` and a
value in ``s_axis_tdata[31:0]``. The header is the configuration beat at
address 0, and every packet must start with it.

Samples come at two per symbol. A packet of L preamble symbols and N payload
symbols has exactly

    S = N_HYP - 1 + 2L + 2N

sample beats, where N_HYP is the number of timing hypotheses (given in the
specification). The first sample beat is sample 0. The preamble's first
on-time sample may be any of the samples 0 to N_HYP - 1.

The output of an input packet is exactly N LLR beats (``m_axis_tuser`` low,
``m_axis_tlast`` low), one per payload symbol in order, followed by four
status beats (``m_axis_tuser`` high) with ``m_axis_tlast`` on the fourth.
Output packets leave in the order of their input packets.

LLR beats
~~~~~~~~~

LLR lane k occupies ``m_axis_tdata[6k+5:6k]`` as a 6-bit two's-complement
value. A positive LLR means that the bit is more likely 0. Unused lanes are
zero.

==========  ====================  ====================  ====================
Lane        QPSK                  16-QAM                64-QAM
==========  ====================  ====================  ====================
0           I, bit 0              I, bit 0              I, bit 0
1           Q, bit 0              I, bit 1              I, bit 1
2           0                     Q, bit 0              I, bit 2
3           0                     Q, bit 1              Q, bit 0
4           0                     0                     Q, bit 1
5           0                     0                     Q, bit 2
==========  ====================  ====================  ====================

Bit 0 of each axis is the sign bit. The bit labels of each axis are Gray coded
as given in the specification.

Configuration map
-----------------

Registers keep their values from packet to packet, so a packet needs to send
only the header and the registers that change. Addresses not listed are
reserved: a beat to a reserved address is accepted and has no effect.

=======  ==========  =======  =================================================  ===========
Address  Register    Bits     Field                                              Reset value
=======  ==========  =======  =================================================  ===========
0x00     HEADER      1:0      MOD: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 reserved        0
0x00     HEADER      3:2      PLEN: preamble length L, 0 for 8, 1 for 16,        0
                              2 for 32, 3 reserved
0x00     HEADER      27:16    NSYM: payload symbols N, 0 to 4095                 0
0x01     PATTERN0    31:0     preamble symbols 0 to 15                           0
0x02     PATTERN1    31:0     preamble symbols 16 to 31                          0
0x03     LOOP        3:0      MU: LMS step, a right shift of 0 to 15             5
0x03     LOOP        7:4      KP: phase gain, a right shift of 0 to 15           6
0x03     LOOP        11:8     KI: frequency gain, a right shift of 0 to 15       12
0x03     LOOP        12       PLL_EN: phase tracking on                          1
0x03     LOOP        19:16    LLR_SHIFT: output scaling, a right shift           4
0x04     LOCK        15:0     THRESHOLD: lock threshold on the timing metric     0
=======  ==========  =======  =================================================  ===========

Bits of a register that the table does not list are ignored. Preamble symbol k
is given by pattern bits 2k (I) and 2k+1 (Q), where a 0 bit means +1 and a 1
bit means -1 on that axis. A packet with L = 8 or 16 uses only the first L
symbols. The specification states the rule that a pattern must meet.

A reserved MOD code is taken as QPSK, and a reserved PLEN code as L = 8. Both
set an error flag in the status.

Status record
-------------

=====  =======  ============================================================
Beat   Bits     Field
=====  =======  ============================================================
0      13:0     final channel estimate of branch 0, I
0      27:14    final channel estimate of branch 0, Q
0      31:28    chosen timing hypothesis
0      32       LOCK: best timing metric at or above the threshold
1      13:0     final channel estimate of branch 1, I
1      27:14    final channel estimate of branch 1, Q
1      35:28    error flags, below
2      31:0     signal energy sum
3      31:0     error energy sum
=====  =======  ============================================================

Bits not listed are zero. The channel estimates are 14-bit two's-complement
values in the units of the decision loop, after the update by the last
payload symbol. The two energy sums are unsigned and together give the SNR
estimate. The specification defines both.

=====  ==============  =========================================================
Flag   Name            Set when
=====  ==============  =========================================================
0      CFG_IN_SAMPLES  a beat with ``s_axis_tuser`` high came among the samples
1      TLAST_EARLY     ``s_axis_tlast`` came before sample S - 1
2      TLAST_LATE      sample S - 1 came without ``s_axis_tlast``
3      MOD_RESERVED    the header held MOD = 3
4      PLEN_RESERVED   the header held PLEN = 3
5      DROPPED         beats were dropped in idle before this packet's header
6, 7   (none)          always zero
=====  ==============  =========================================================

Outcomes where requests meet
----------------------------

Every case below still consumes the input packet up to ``s_axis_tlast`` and
still gives the full output of N LLR beats and four status beats, so the
decoder never loses alignment.

====================================  ====================================================
Case                                  Outcome
====================================  ====================================================
Configuration beat among the samples  It counts as a sample beat and its ``s_axis_tdata``
                                      is used as sample data. No register is written.
                                      CFG_IN_SAMPLES is set.
``s_axis_tlast`` early                Samples from the missing index on are taken as zero.
                                      TLAST_EARLY is set.
``s_axis_tlast`` on a configuration   The beat is written like any other. The packet has
beat                                  no samples, all are taken as zero, and TLAST_EARLY
                                      is set.
``s_axis_tlast`` late                 Beats after sample S - 1 are accepted and dropped
                                      up to ``s_axis_tlast``, whatever they hold.
                                      TLAST_LATE is set.
Reserved MOD or PLEN                  Processed as QPSK or L = 8, with the flag set.
Header sent twice in one packet       The later value holds, also for MOD_RESERVED and
                                      PLEN_RESERVED.
Beat in idle that is not a header     Dropped, with every beat up to and including the
                                      next ``s_axis_tlast``. DROPPED is set in the status
                                      record of the next packet.
Output backpressure                   Any phase may stall on ``m_axis_tready`` low. The
                                      block then stops accepting input once its buffers
                                      are full, and LLRs and status are unchanged.
Input starvation                      Processing waits for the samples it needs. LLRs
                                      and status are unchanged.
====================================  ====================================================

The status record of a packet is sent after its last LLR beat, and only once
the input has reached sample S - 1 or an early ``s_axis_tlast``, because both
tlast flags are known only then. A late packet's extra beats are accepted and
dropped once its four status beats are in the output buffer, whether or not the
decoder has taken them.

Reset
-----

``rst_n`` is synchronous, active low, and sampled on every rising edge of
``clk``. The block registers it once and resets its logic from that copy, one
edge after the ports see it. The port handshake registers are cleared from
``rst_n`` itself.

* ``s_axis_tready`` and ``m_axis_tvalid`` are low after the first edge at which
  ``rst_n`` is sampled low.
* The logic is in reset in every cycle that follows an edge at which ``rst_n``
  was sampled low, and leaves reset at the first edge at which ``rst_n`` is
  sampled high.
* ``s_axis_tready`` and ``m_axis_tvalid`` can rise at the earliest one edge
  later, so no port completes a transfer while the logic is in reset.
* A transfer offered in the first cycle after reset ends (``s_axis_tvalid``
  high with ``rst_n`` high) is held by the upstream until ``s_axis_tready``
  rises. It is not lost.

Reset clears every register, the configuration to the values above. A reset in
mid-packet ends the output packet where it stands, without ``m_axis_tlast``, and
the decoder is expected to be reset with the block. Beats that the output holds
when the reset comes are discarded, also while ``m_axis_tready`` is low and for
a reset of one cycle, so no beat of the cut packet appears on ``m_axis`` after
the reset. The upstream buffer is not
reset, so it can go on sending the rest of the cut packet. That tail is
dropped up to its ``s_axis_tlast`` and the next status record sets DROPPED,
for a reset in any phase. A tail whose first beat is a configuration beat at
address 0 (a repeated header, or such a beat among the samples) is taken as a
new packet instead, with the registers it does not write at their reset values
and no flag; with a beat from among the samples, its N comes from that beat's
sample data, up to 4,095 LLR beats. So an upstream that repeats the header
must drop the rest of a packet cut by a reset of the block.

Scan
----

``scan_en`` high selects scan shift in every scan flop and opens every clock
gate. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``. In the RTL
``scan_out`` is tied low and ``scan_in`` is unread; the chains are stitched in
the layout. With ``scan_en`` low the block works as described above.

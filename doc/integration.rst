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
  up to its ``s_axis_tlast`` and reported in the next status record.
* The block drains the buffer in bursts of up to one beat per cycle, and
  stalls it during the timing decision and when its own buffers are full.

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

// Shifts known streams through every scan chain of a gate-level netlist and checks scan_out.
`timescale 1ns/1ps

`ifndef SCAN_CHAINS
`define SCAN_CHAINS 8
`endif

`ifndef SCAN_TOP
`define SCAN_TOP chiavari_mrc
`endif

module scan_shift_tb;

  localparam int Chains    = `SCAN_CHAINS;
  localparam int Phases    = 6;
  localparam int MaxErrors = 4;   // printed per chain

  // PORTS AND DUT
  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;
  logic [39:0]       s_axis_tdata = '0;
  logic              s_axis_tvalid = 1'b0;
  wire               s_axis_tready;
  logic              s_axis_tuser = 1'b0;
  logic              s_axis_tlast = 1'b0;
  wire  [35:0]       m_axis_tdata;
  wire               m_axis_tvalid;
  logic              m_axis_tready = 1'b0;
  wire               m_axis_tuser;
  wire               m_axis_tlast;

  `SCAN_TOP dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

  // CHAIN SETTINGS
  int length [Chains];
  bit invert [Chains];
  int phase_cycles;
  int cycles;
  bit stream [];   // chain * cycles + cycle

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN ERROR no valid +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN ERROR no +invert%0d", chain);
        $finish;
      end
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end

    // A phase outlasts every chain, so each pattern starts from a chain full of the previous one.
    phase_cycles = longest + 16;
    cycles = Phases * phase_cycles;

    // Phases: zeros, walking one, ones, walking zero, pseudo-random, zeros.
    // Each chain has its own random seed, so swapped or shorted chains differ.
    stream = new[Chains * cycles];
    for (int chain = 0; chain < Chains; chain++) begin
      bit [15:0] lfsr;
      lfsr = 16'hACE1 ^ (16'h1D0B * (chain + 1));
      for (int cycle = 0; cycle < cycles; cycle++) begin
        int step;
        step = cycle % phase_cycles;
        case (cycle / phase_cycles)
          0: stream[chain * cycles + cycle] = 1'b0;
          1: stream[chain * cycles + cycle] = step == 0;
          2: stream[chain * cycles + cycle] = 1'b1;
          3: stream[chain * cycles + cycle] = step != 0;
          4: stream[chain * cycles + cycle] = lfsr[0];
          default: stream[chain * cycles + cycle] = 1'b0;
        endcase
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  end

  // SHIFT AND COMPARE
  // Cycle t ends with rising edge t. After that edge the last flop of a chain holds
  // stream[t - length + 1], which is what scan_out shows until the next edge.
  int errors [Chains];
  int compared [Chains];
  int measured [Chains];
  logic baseline [Chains];

  initial begin
    int failures;
    failures = 0;
    #1;

    for (int chain = 0; chain < Chains; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
      measured[chain] = -1;
      scan_in[chain] = stream[chain * cycles];
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;

      for (int chain = 0; chain < Chains; chain++) begin
        logic seen;
        int source;
        seen = scan_out[chain];
        source = cycle - length[chain] + 1;

        // Effective length from the arrival of the walking one
        if (cycle == phase_cycles - 1) baseline[chain] = seen;
        if (cycle >= phase_cycles && cycle < 2 * phase_cycles && measured[chain] < 0
            && (baseline[chain] === 1'b0 || baseline[chain] === 1'b1)
            && (seen === 1'b0 || seen === 1'b1) && seen !== baseline[chain])
          measured[chain] = cycle - phase_cycles + 1;

        if (source >= 0) begin
          logic expected;
          expected = stream[chain * cycles + source] ^ invert[chain];
          compared[chain]++;
          if (seen !== expected) begin
            errors[chain]++;
            if (errors[chain] <= MaxErrors) begin
              if (seen !== 1'b0 && seen !== 1'b1)
                $display("SCAN MISMATCH chain %0d cycle %0d: scan_out is %b after the chain is full", chain, cycle, seen);
              else
                $display("SCAN MISMATCH chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, seen, expected);
            end
          end
        end
      end

      if (cycle + 1 < cycles)
        for (int chain = 0; chain < Chains; chain++) scan_in[chain] = stream[chain * cycles + cycle + 1];
    end

    // SUMMARY
    for (int chain = 0; chain < Chains; chain++) begin
      $display("SCAN CHAIN %0d length %0d invert %0d measured %0d compared %0d mismatches %0d",
               chain, length[chain], invert[chain], measured[chain], compared[chain], errors[chain]);
      if (measured[chain] < 0)
        $display("SCAN MISMATCH chain %0d: the walking one never reached scan_out", chain);
      else if (measured[chain] != length[chain])
        $display("SCAN MISMATCH chain %0d: the walking one took %0d cycles, the report gives %0d flops",
                 chain, measured[chain], length[chain]);
      if (errors[chain] > 0 || measured[chain] != length[chain]) failures++;
    end
    $display("SCAN CYCLES %0d", cycles);
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d of %0d chains", failures, Chains);
    $finish;
  end

endmodule

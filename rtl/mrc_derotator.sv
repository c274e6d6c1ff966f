// Per-branch oscillator and derotation of the on-time sample.
module mrc_derotator (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,                 // payload start, oscillator to zero
  input  logic        decide_next,           // the packet enters or stays in the decision phase
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,

  // Phase detector of the last decided symbol
  input  logic        pd_next,
  input  logic        pd_valid,
  input  logic [17:0] pd,
  output logic        theta_valid,

  // Sample of the next symbol
  input  logic        start,
  input  logic        phase_select,          // use_previous one cycle ahead
  input  logic [9:0]  r_i,
  input  logic [9:0]  r_q,
  output logic        d_valid,
  output logic [11:0] d_i,
  output logic [11:0] d_q
);

  import mrc_pkg::*;

  localparam int W = 24;

  // BANK CLOCKS
  // The oscillator steps on step_valid and clears at the end of the decision
  // phase, in a cycle known only in that cycle. Its gate opens for the whole
  // decision phase, in which the unit's own gate passes only the clearing edge.
  logic step_clk;
  logic oscillator_clk;
  logic rows_clk;

  mrc_bank_gate u_gate_step (
    .clk       (root_clk),
    .unit_clk  (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load_next (pd_next),
    .gated_clk (step_clk)
  );

  mrc_bank_gate u_gate_oscillator (
    .clk       (root_clk),
    .unit_clk  (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load_next ((pd_valid & ~clear) | decide_next),
    .gated_clk (oscillator_clk)
  );

  mrc_bank_gate u_gate_rows (
    .clk       (root_clk),
    .unit_clk  (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load_next (start),
    .gated_clk (rows_clk)
  );

  // SINE TABLE
  // floor(511 sin(2 pi k / 256) + 0.5) for the first quarter turn
  function automatic logic [8:0] quarter_sine(input logic [6:0] k);
    case (k)
      7'd0: return 9'd0;
      7'd1: return 9'd13;
      7'd2: return 9'd25;
      7'd3: return 9'd38;
      7'd4: return 9'd50;
      7'd5: return 9'd63;
      7'd6: return 9'd75;
      7'd7: return 9'd87;
      7'd8: return 9'd100;
      7'd9: return 9'd112;
      7'd10: return 9'd124;
      7'd11: return 9'd136;
      7'd12: return 9'd148;
      7'd13: return 9'd160;
      7'd14: return 9'd172;
      7'd15: return 9'd184;
      7'd16: return 9'd196;
      7'd17: return 9'd207;
      7'd18: return 9'd218;
      7'd19: return 9'd230;
      7'd20: return 9'd241;
      7'd21: return 9'd252;
      7'd22: return 9'd263;
      7'd23: return 9'd273;
      7'd24: return 9'd284;
      7'd25: return 9'd294;
      7'd26: return 9'd304;
      7'd27: return 9'd314;
      7'd28: return 9'd324;
      7'd29: return 9'd334;
      7'd30: return 9'd343;
      7'd31: return 9'd352;
      7'd32: return 9'd361;
      7'd33: return 9'd370;
      7'd34: return 9'd379;
      7'd35: return 9'd387;
      7'd36: return 9'd395;
      7'd37: return 9'd403;
      7'd38: return 9'd410;
      7'd39: return 9'd418;
      7'd40: return 9'd425;
      7'd41: return 9'd432;
      7'd42: return 9'd438;
      7'd43: return 9'd445;
      7'd44: return 9'd451;
      7'd45: return 9'd456;
      7'd46: return 9'd462;
      7'd47: return 9'd467;
      7'd48: return 9'd472;
      7'd49: return 9'd477;
      7'd50: return 9'd481;
      7'd51: return 9'd485;
      7'd52: return 9'd489;
      7'd53: return 9'd492;
      7'd54: return 9'd496;
      7'd55: return 9'd499;
      7'd56: return 9'd501;
      7'd57: return 9'd503;
      7'd58: return 9'd505;
      7'd59: return 9'd507;
      7'd60: return 9'd509;
      7'd61: return 9'd510;
      7'd62: return 9'd510;
      7'd63: return 9'd511;
      7'd64: return 9'd511;
      default: return 9'd0;
    endcase
  endfunction

  // OSCILLATOR
  // The phase detector is shifted by KI and KP in its own cycle. rnd(x, k) is
  // (x >>> k) plus bit k - 1 of x, so the rounding enters the adders as a carry.
  logic [15:0] theta;
  logic [15:0] theta_prev;
  logic [15:0] frequency;
  logic [17:0] step_f;
  logic [15:0] step_p;
  logic        round_f;
  logic        round_p;
  logic        step_valid;

  always_ff @(posedge step_clk) begin
    logic [17:0] shifted;
    shifted = 18'(signed'(pd) >>> ki);
    step_f <= shifted;
    round_f <= (ki != 4'd0) && pd[ki - 4'd1];
    shifted = 18'(signed'(pd) >>> kp);
    step_p <= shifted[15:0];
    round_p <= (kp != 4'd0) && pd[kp - 4'd1];
  end

  always_ff @(posedge clk) begin
    if (rst || clear)
      step_valid <= 1'b0;
    else
      step_valid <= pd_valid;
  end

  // The phase sum is formed for the plain frequency sum and for both saturated
  // values at once, and the overflow of the frequency sum picks one of them.
  logic [18:0] f_sum;
  logic [15:0] f_next;
  logic [1:0]  overflow;                     // {negative, positive}
  logic [2:0][1:0][15:0] phase_rows;         // plain, 7fff, 8000
  logic [2:0][15:0] phase_sum;
  logic [15:0] theta_next;

  mrc_adder #(
    .W (19)
  ) u_frequency (
    .a   (19'(signed'(frequency))),
    .b   (19'(signed'(step_f))),
    .cin (round_f),
    .sum (f_sum)
  );

  always_comb begin
    logic [15:0] sum;
    logic [15:0] carry;
    overflow = (f_sum[18:15] == {4{f_sum[15]}}) ? 2'b00 : (f_sum[18] ? 2'b10 : 2'b01);
    case (overflow)
      2'b01:   f_next = 16'h7fff;
      2'b10:   f_next = 16'h8000;
      default: f_next = f_sum[15:0];
    endcase

    // theta + frequency + step_f + step_p, with round_f as the low bit of the carry row
    sum = theta ^ frequency ^ step_f[15:0];
    carry = ((theta & frequency) | (theta & step_f[15:0]) | (frequency & step_f[15:0])) << 1 | {15'd0, round_f};
    phase_rows[0] = {((sum & carry) | (sum & step_p) | (carry & step_p)) << 1, sum ^ carry ^ step_p};

    phase_rows[1] = {((theta & step_p) | ((theta | step_p) & 16'h7fff)) << 1, theta ^ step_p ^ 16'h7fff};
    phase_rows[2] = {theta, step_p ^ 16'h8000};
  end

  for (genvar k = 0; k < 3; k++) begin : g_phase
    mrc_adder #(
      .W (16)
    ) u_phase (
      .a   (phase_rows[k][0]),
      .b   (phase_rows[k][1]),
      .cin (round_p),
      .sum (phase_sum[k])
    );
  end

  always_comb begin
    case (overflow)
      2'b01:   theta_next = phase_sum[1];
      2'b10:   theta_next = phase_sum[2];
      default: theta_next = phase_sum[0];
    endcase
  end

  always_ff @(posedge oscillator_clk) begin
    if (rst || clear) begin
      theta <= '0;
      theta_prev <= '0;
      frequency <= '0;
    end else begin
      frequency <= f_next;
      theta_prev <= theta;
      theta <= theta_next;
    end
  end

  // Counted in the cycle of the write, so that the next derotation can start on the following edge
  assign theta_valid = step_valid & ~clear;

  // TABLE LOOKUP
  // Only the first quarter of the sine is stored. The quadrant sets the
  // signs and whether the entry at k or at 64 - k is used.
  logic        use_previous;
  logic [15:0] phase;
  logic [7:0]  index;
  logic [8:0]  near;
  logic [8:0]  far;

  // Each branch holds its own copy of the select next to the phase mux
  always_ff @(posedge clk) begin
    use_previous <= phase_select;
  end

  assign phase = use_previous ? theta_prev : theta;
  assign index = phase[15:8] + {7'd0, phase[7]};
  assign near = quarter_sine({1'b0, index[5:0]});
  assign far = quarter_sine(7'd64 - {1'b0, index[5:0]});

  logic [8:0] sin_mag;
  logic [8:0] cos_mag;
  logic       sin_neg;
  logic       cos_neg;
  logic [9:0] sample_i;
  logic [9:0] sample_q;
  logic       table_valid;

  always_ff @(posedge clk) begin
    if (start) begin
      sin_mag <= index[6] ? far : near;
      cos_mag <= index[6] ? near : far;
      sin_neg <= index[7];
      cos_neg <= index[7] ^ index[6];
      sample_i <= r_i;
      sample_q <= r_q;
    end
  end

  // PRODUCTS
  // dI = rI c + rQ s and dQ = rQ c - rI s, each with the rounding constant of the shift by 8
  logic [1:0][W-1:0] i_rows;
  logic [1:0][W-1:0] q_rows;
  logic              rows_valid;

  always_ff @(posedge rows_clk) begin
    rows_t               rows;
    logic [ROW_BITS-1:0] cos_w;
    logic [ROW_BITS-1:0] sin_w;
    cos_w = ROW_BITS'(cos_mag);
    sin_w = ROW_BITS'(sin_mag);
    rows = '0;
    rows = add_product(rows, 0, cos_w, 10, ROW_BITS'(signed'(sample_i)), 10, cos_neg, ROW_BITS'(128));
    rows = add_product(rows, 6, sin_w, 10, ROW_BITS'(signed'(sample_q)), 10, sin_neg, '0);
    rows = reduce(rows, 12, 5);
    i_rows <= {rows[1][W-1:0], rows[0][W-1:0]};
    rows = '0;
    rows = add_product(rows, 0, cos_w, 10, ROW_BITS'(signed'(sample_q)), 10, cos_neg, ROW_BITS'(128));
    rows = add_product(rows, 6, sin_w, 10, ROW_BITS'(signed'(sample_i)), 10, ~sin_neg, '0);
    rows = reduce(rows, 12, 5);
    q_rows <= {rows[1][W-1:0], rows[0][W-1:0]};
  end

  // ROUND AND SATURATE
  // The sum is left to the loop's sample register, which is loaded in the cycle
  // that d_valid is high.
  function automatic logic [11:0] sat_sample(input logic [W-1:0] sum);
    if (sum[W-1:19] == {(W-19){sum[19]}})
      return sum[19:8];
    else
      return sum[W-1] ? 12'h800 : 12'h7ff;
  endfunction

  logic [W-1:0] i_sum;
  logic [W-1:0] q_sum;

  mrc_adder #(.W(W)) u_i_sum (.a(i_rows[0]), .b(i_rows[1]), .cin(1'b0), .sum(i_sum));
  mrc_adder #(.W(W)) u_q_sum (.a(q_rows[0]), .b(q_rows[1]), .cin(1'b0), .sum(q_sum));

  assign d_i = sat_sample(i_sum);
  assign d_q = sat_sample(q_sum);
  assign d_valid = rows_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= 1'b0;
      rows_valid <= 1'b0;
    end else begin
      table_valid <= start;
      rows_valid <= table_valid;
    end
  end

endmodule

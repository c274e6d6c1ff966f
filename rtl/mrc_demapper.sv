// Hard decisions and max-log LLRs of the combined symbol.
module mrc_demapper #(
  parameter int SYM_CYCLES = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  modulation,            // 0 QPSK, 1 16-QAM, 2 64-QAM
  input  logic [3:0]  llr_shift,
  input  logic        in_valid,
  input  logic [17:0] y_i,                   // held for SYM_CYCLES cycles
  input  logic [17:0] y_q,
  input  logic [17:0] g,
  output logic        dec_valid,
  output logic        sign_i,                // decision level is sign * (1 + 2 * thermometer count)
  output logic [2:0]  therm_i,
  output logic        sign_q,
  output logic [2:0]  therm_q,
  output logic        llr_valid,
  output logic [35:0] llr_beat
);

  // STAGE TABLE
  // The 8-cycle table registers the comparisons ahead of the decision register.
  localparam bit REG_COMPARE = (SYM_CYCLES == 8);

  localparam int W = 22;

  function automatic logic [W-1:0] add_fast(input logic [W-1:0] a, input logic [W-1:0] b, input logic cin);
    logic [W-1:0] gen;
    logic [W-1:0] prop;
    gen = (a & b) | {{(W-1){1'b0}}, (a[0] ^ b[0]) & cin};
    prop = a ^ b;
    for (int span = 1; span < W; span = span * 2) begin
      gen = gen | (prop & (gen << span));
      prop = prop & (prop << span);
    end
    return a ^ b ^ {gen[W-2:0], cin};
  endfunction

  // |x| >= t, with t never negative. A negative x is tested as x + t - 1 < 0.
  function automatic logic at_least(input logic [17:0] x, input logic [W-1:0] t);
    logic [W-1:0] xs;
    logic [W-1:0] above;
    logic [W-1:0] below;
    xs = {{(W-18){x[17]}}, x};
    above = add_fast(xs, ~t, 1'b1);
    below = add_fast(~(xs ^ t), (xs | t) << 1, 1'b0);
    return x[17] ? below[W-1] : ~above[W-1];
  endfunction

  // THRESHOLDS
  logic [W-1:0] g2;
  logic [W-1:0] g4;
  logic [W-1:0] g6;

  assign g2 = {{(W-19){1'b0}}, g, 1'b0};
  assign g4 = {{(W-20){1'b0}}, g, 2'b00};
  assign g6 = add_fast(g4, g2, 1'b0);

  // COMPARE
  logic [2:0] raw_i;
  logic [2:0] raw_q;

  assign raw_i = {at_least(y_i, g6), at_least(y_i, g4), at_least(y_i, g2)};
  assign raw_q = {at_least(y_q, g6), at_least(y_q, g4), at_least(y_q, g2)};

  logic [2:0] cmp_i;
  logic [2:0] cmp_q;
  logic       cmp_sign_i;
  logic       cmp_sign_q;
  logic       cmp_valid;

  if (REG_COMPARE) begin : g_compare_reg
    always_ff @(posedge clk) begin
      cmp_i <= raw_i;
      cmp_q <= raw_q;
      cmp_sign_i <= y_i[17];
      cmp_sign_q <= y_q[17];
    end

    always_ff @(posedge clk) begin
      if (rst)
        cmp_valid <= 1'b0;
      else
        cmp_valid <= in_valid;
    end
  end else begin : g_compare_wire
    assign cmp_i = raw_i;
    assign cmp_q = raw_q;
    assign cmp_sign_i = y_i[17];
    assign cmp_sign_q = y_q[17];
    assign cmp_valid = in_valid;
  end

  // DECIDE
  // QPSK keeps the inner level only, 16-QAM uses the 2g threshold only
  logic [2:0] level_mask;

  always_comb begin
    case (modulation)
      2'd1:    level_mask = 3'b001;
      2'd2:    level_mask = 3'b111;
      default: level_mask = 3'b000;
    endcase
  end

  always_ff @(posedge clk) begin
    sign_i <= cmp_sign_i;
    sign_q <= cmp_sign_q;
    therm_i <= cmp_i & level_mask;
    therm_q <= cmp_q & level_mask;
  end

  always_ff @(posedge clk) begin
    if (rst)
      dec_valid <= 1'b0;
    else
      dec_valid <= cmp_valid;
  end

  // LLR OF ONE AXIS
  // Every LLR is p x + q g with small integer p and q that depend on the region
  // of |x| (the thermometer code) and on the sign of x. Both products are split
  // into two rows of shifted copies, and the rounding constant of the output
  // shift joins the negation carries in a fifth row.
  localparam int LW = 23;

  function automatic logic [LW-1:0] llr_sum(
    input logic [17:0] x,
    input logic [17:0] gain,
    input logic [2:0]  x_weight,             // |p|: 1 to 4
    input logic        x_negate,
    input logic [3:0]  g_weight,             // |q|: 0, 2, 4, 6, 10 or 12
    input logic        g_negate,
    input logic [LW-1:0] half
  );
    logic [LW-1:0] xs;
    logic [LW-1:0] gs;
    logic [LW-1:0] x_one;
    logic [LW-1:0] x_two;
    logic [LW-1:0] g_one;
    logic [LW-1:0] g_two;
    xs = LW'(signed'(x));
    gs = {{(LW-18){1'b0}}, gain};
    x_one = x_weight[0] ? xs : '0;
    x_two = x_weight[2] ? (xs << 2) : (x_weight[1] ? (xs << 1) : '0);
    case (g_weight)
      4'd2:    {g_one, g_two} = {gs << 1, LW'(0)};
      4'd4:    {g_one, g_two} = {LW'(0), gs << 2};
      4'd6:    {g_one, g_two} = {gs << 1, gs << 2};
      4'd10:   {g_one, g_two} = {gs << 1, gs << 3};
      4'd12:   {g_one, g_two} = {gs << 2, gs << 3};
      default: {g_one, g_two} = {LW'(0), LW'(0)};
    endcase
    return (x_one ^ {LW{x_negate}}) + (x_two ^ {LW{x_negate}}) + (g_one ^ {LW{g_negate}}) + (g_two ^ {LW{g_negate}})
           + half + {{(LW-2){1'b0}}, x_negate, 1'b0} + {{(LW-2){1'b0}}, g_negate, 1'b0};
  endfunction

  // Sign bit first, then the inner bits of 16-QAM and 64-QAM
  function automatic logic [3*LW-1:0] axis_llr(
    input logic [17:0] x,
    input logic [17:0] gain,
    input logic        negative,
    input logic [2:0]  therm,
    input logic [1:0]  mod,
    input logic [3:0]  shift
  );
    logic [LW-1:0] half;
    logic [2:0]    weight;
    logic [3:0]    offset;
    logic [LW-1:0] sign_bit;
    logic [LW-1:0] bit1;
    logic [LW-1:0] bit2;
    half = (shift == 4'd0) ? '0 : (LW'(1) << (shift - 4'd1));

    // Sign bit: x, then 2x, 3x and 4x less 2g, 6g and 12g towards zero
    case (therm)
      3'b001:  {weight, offset} = {3'd2, 4'd2};
      3'b011:  {weight, offset} = {3'd3, 4'd6};
      3'b111:  {weight, offset} = {3'd4, 4'd12};
      default: {weight, offset} = {3'd1, 4'd0};
    endcase
    sign_bit = llr_sum(x, gain, weight, 1'b0, offset, ~negative, half);

    // Bit 1: |x| - 2g for 16-QAM, and 2|x| - 6g, |x| - 4g or 2|x| - 10g for 64-QAM
    if (mod == 2'd2) begin
      case (therm)
        3'b000:  {weight, offset} = {3'd2, 4'd6};
        3'b111:  {weight, offset} = {3'd2, 4'd10};
        default: {weight, offset} = {3'd1, 4'd4};
      endcase
    end else begin
      weight = 3'd1;
      offset = 4'd2;
    end
    bit1 = llr_sum(x, gain, weight, negative, offset, 1'b1, half);

    // Bit 2 of 64-QAM: 2g - |x| below 4g and |x| - 6g from there
    if (therm[1])
      bit2 = llr_sum(x, gain, 3'd1, negative, 4'd6, 1'b1, half);
    else
      bit2 = llr_sum(x, gain, 3'd1, ~negative, 4'd2, 1'b0, half);

    return {bit2, bit1, sign_bit};
  endfunction

  // LLR TAIL
  logic [3*LW-1:0] llr_sum_i;
  logic [3*LW-1:0] llr_sum_q;
  logic            sum_valid;

  always_ff @(posedge clk) begin
    llr_sum_i <= axis_llr(y_i, g, sign_i, therm_i, modulation, llr_shift);
    llr_sum_q <= axis_llr(y_q, g, sign_q, therm_q, modulation, llr_shift);
  end

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= dec_valid;
  end

  function automatic logic [5:0] sat_llr(input logic [LW-1:0] sum, input logic [3:0] shift);
    logic [LW-1:0] scaled;
    scaled = LW'(signed'(sum) >>> shift);
    if (scaled[LW-1:5] == {(LW-5){scaled[LW-1]}})
      return scaled[5:0];
    else
      return scaled[LW-1] ? 6'h20 : 6'h1f;
  endfunction

  logic [5:0] lane_i [3];
  logic [5:0] lane_q [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      lane_i[k] = sat_llr(llr_sum_i[k*LW +: LW], llr_shift);
      lane_q[k] = sat_llr(llr_sum_q[k*LW +: LW], llr_shift);
    end
  end

  always_ff @(posedge clk) begin
    case (modulation)
      2'd1:    llr_beat <= {12'd0, lane_q[1], lane_q[0], lane_i[1], lane_i[0]};
      2'd2:    llr_beat <= {lane_q[2], lane_q[1], lane_q[0], lane_i[2], lane_i[1], lane_i[0]};
      default: llr_beat <= {24'd0, lane_q[0], lane_i[0]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      llr_valid <= 1'b0;
    else
      llr_valid <= sum_valid;
  end

endmodule

// Hard decisions and max-log LLRs of the combined symbol.
module mrc_demapper #(
  parameter int SYM_CYCLES = 6
) (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  modulation,            // 0 QPSK, 1 16-QAM, 2 64-QAM
  input  logic [3:0]  llr_shift,
  input  logic        in_next,               // in_valid of the next cycle
  input  logic        in_valid,
  input  logic [17:0] y_i,
  input  logic [17:0] y_q,
  input  logic [17:0] g,
  output logic        dec_next,
  output logic        dec_valid,
  output logic [3:0]  lane_sign_i,           // decision of each LMS component lane
  output logic [3:0][2:0] lane_therm_i,
  output logic [3:0]  lane_sign_q,
  output logic [3:0][2:0] lane_therm_q,
  output logic        llr_valid,
  output logic [35:0] llr_beat
);

  // CONFIGURATION COPY
  // The loop takes its own copy of the settings, because the registers that hold
  // them are far away and fan out widely. They are written only between packets,
  // and the loop clock runs from the load of the first estimate.
  logic [1:0] loop_modulation;
  logic [3:0] loop_llr_shift;

  always_ff @(posedge clk) begin
    loop_modulation <= modulation;
    loop_llr_shift <= llr_shift;
  end

  // STAGE TABLE
  // The 8-cycle table registers the comparisons ahead of the decision register.
  localparam bit REG_COMPARE = (SYM_CYCLES == 8);

  localparam int W = 22;

  // |x| >= t is tested as x' + s - t >= 0, where s is the sign of x and x' is x
  // with its bits inverted when s is set. The threshold 6g enters as 4g and 2g, so
  // each test is at most two carry-save levels and one carry tree.
  function automatic logic [1:0][W-1:0] test_rows(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c,
                                                  input logic [W-1:0] d);
    logic [W-1:0] sum1;
    logic [W-1:0] carry1;
    sum1 = a ^ b ^ c;
    carry1 = ((a & b) | (a & c) | (b & c)) << 1;
    return {((sum1 & carry1) | (sum1 & d) | (carry1 & d)) << 1, sum1 ^ carry1 ^ d};
  endfunction

  // THRESHOLDS
  logic [W-1:0] g2;
  logic [W-1:0] g4;

  assign g2 = {{(W-19){1'b0}}, g, 1'b0};
  assign g4 = {{(W-20){1'b0}}, g, 2'b00};

  // COMPARE
  // Tests 0 to 2 are 2g, 4g and 6g on yI, tests 3 to 5 the same on yQ
  logic [5:0][1:0][W-1:0] tests;
  logic [5:0]             test_carry;
  logic [5:0]             reached;

  always_comb begin
    logic [W-1:0] folded;
    logic         s;
    for (int axis = 0; axis < 2; axis++) begin
      s = (axis == 0) ? y_i[17] : y_q[17];
      folded = {{(W-18){1'b0}}, ((axis == 0) ? y_i : y_q) ^ {18{s}}};
      tests[3*axis] = test_rows(folded, ~g2, {{(W-2){1'b0}}, s, ~s}, '0);
      tests[3*axis+1] = test_rows(folded, ~g4, {{(W-2){1'b0}}, s, ~s}, '0);
      tests[3*axis+2] = test_rows(folded, ~g4, ~g2, {{(W-2){1'b0}}, 1'b1, s});
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_test
    mrc_carry_out #(
      .W (W - 1)
    ) u_carry (
      .a     (tests[k][0][W-2:0]),
      .b     (tests[k][1][W-2:0]),
      .carry (test_carry[k])
    );

    assign reached[k] = ~(tests[k][0][W-1] ^ tests[k][1][W-1] ^ test_carry[k]);
  end

  logic [2:0] raw_i;
  logic [2:0] raw_q;

  assign raw_i = reached[2:0];
  assign raw_q = reached[5:3];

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

  // BANK CLOCKS
  // The held operands and the lane copies of the decision load once a symbol,
  // with the compare stage. The LLR beat loads when the last slot is written.
  logic held_clk;
  logic beat_clk;
  logic cmp_next;
  logic sum_run;
  logic [2:0] sum_lane;

  assign cmp_next = REG_COMPARE ? in_valid : in_next;

  mrc_bank_gate u_gate_held (
    .clk       (root_clk),
    .unit_clk  (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load_next (cmp_next),
    .gated_clk (held_clk)
  );

  mrc_bank_gate u_gate_beat (
    .clk       (root_clk),
    .unit_clk  (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load_next (sum_run && sum_lane == 3'd5),
    .gated_clk (beat_clk)
  );

  // DECIDE
  // QPSK keeps the inner level only, 16-QAM uses the 2g threshold only
  logic [2:0] level_mask;

  always_comb begin
    case (loop_modulation)
      2'd1:    level_mask = 3'b001;
      2'd2:    level_mask = 3'b111;
      default: level_mask = 3'b000;
    endcase
  end

  // Decision level is sign * (1 + 2 * thermometer count)
  logic       sign_i;
  logic [2:0] therm_i;
  logic       sign_q;
  logic [2:0] therm_q;

  always_ff @(posedge clk) begin
    sign_i <= cmp_sign_i;
    sign_q <= cmp_sign_q;
    therm_i <= cmp_i & level_mask;
    therm_q <= cmp_q & level_mask;
  end

  // Each component lane of the LMS gets a copy of its own, because a single
  // register cannot reach every update row within the cycle.
  for (genvar c = 0; c < 4; c++) begin : g_lane
    mrc_register #(
      .W (8)
    ) u_decision (
      .clk (held_clk),
      .d   ({cmp_sign_q, cmp_q & level_mask, cmp_sign_i, cmp_i & level_mask}),
      .q   ({lane_sign_q[c], lane_therm_q[c], lane_sign_i[c], lane_therm_i[c]})
    );
  end

  always_ff @(posedge clk) begin
    if (rst)
      dec_valid <= 1'b0;
    else
      dec_valid <= cmp_valid;
  end

  assign dec_next = cmp_valid;

  // LLR OF ONE AXIS
  // Every LLR is p x + q g with small integer p and q that depend on the region
  // of |x| (the thermometer code) and on the sign of x. Both products are split
  // into two rows of shifted copies, and the rounding constant of the output
  // shift joins the negation carries in a fifth row.
  localparam int LW = 23;

  function automatic logic [1:0][LW-1:0] compress(input logic [LW-1:0] a, input logic [LW-1:0] b, input logic [LW-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [1:0][LW-1:0] llr_sum(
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
    logic [5:0][LW-1:0] rows;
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
    rows = {x_one ^ {LW{x_negate}}, x_two ^ {LW{x_negate}}, g_one ^ {LW{g_negate}}, g_two ^ {LW{g_negate}},
            half, {{(LW-3){1'b0}}, x_negate & g_negate, x_negate ^ g_negate, 1'b0}};

    // Three carry-save levels take the six rows to two
    rows[1:0] = compress(rows[0], rows[1], rows[2]);
    rows[3:2] = compress(rows[3], rows[4], rows[5]);
    rows[1:0] = compress(rows[0], rows[1], rows[2]);
    rows[1:0] = compress(rows[0], rows[1], rows[3]);
    return {rows[1], rows[0]};
  endfunction

  // Bit 0 is the sign bit, bits 1 and 2 are the inner bits of 16-QAM and 64-QAM
  function automatic logic [1:0][LW-1:0] bit_llr(
    input logic [17:0] x,
    input logic [17:0] gain,
    input logic        negative,
    input logic [2:0]  therm,
    input logic [1:0]  mod,
    input logic [1:0]  index,
    input logic [LW-1:0] half
  );
    logic [2:0] weight;
    logic [3:0] offset;
    case (index)
      // x, then 2x, 3x and 4x less 2g, 6g and 12g towards zero
      2'd0: begin
        case (therm)
          3'b001:  {weight, offset} = {3'd2, 4'd2};
          3'b011:  {weight, offset} = {3'd3, 4'd6};
          3'b111:  {weight, offset} = {3'd4, 4'd12};
          default: {weight, offset} = {3'd1, 4'd0};
        endcase
        return llr_sum(x, gain, weight, 1'b0, offset, ~negative, half);
      end

      // |x| - 2g for 16-QAM, and 2|x| - 6g, |x| - 4g or 2|x| - 10g for 64-QAM
      2'd1: begin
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
        return llr_sum(x, gain, weight, negative, offset, 1'b1, half);
      end

      // 2g - |x| below 4g and |x| - 6g from there
      default: begin
        if (therm[1])
          return llr_sum(x, gain, 3'd1, negative, 4'd6, 1'b1, half);
        else
          return llr_sum(x, gain, 3'd1, ~negative, 4'd2, 1'b0, half);
      end
    endcase
  endfunction

  // LLR TAIL
  // One lane unit serves the six lanes in turn, I bits 0 to 2 then Q bits 0 to 2,
  // starting in the cycle of the decision. The next decision comes at least
  // SYM_CYCLES (6 or more) cycles later, so the combined symbol is held for it.
  // Each lane takes four cycles: operands, carry-save rows, sum, and scaling.
  logic [17:0]   held_i;
  logic [17:0]   held_q;
  logic [17:0]   held_g;
  logic [2:0]    lane;
  logic          lane_run;
  logic [17:0]   op_x;
  logic [17:0]   op_g;
  logic          op_negative;
  logic [2:0]    op_therm;
  logic [1:0]    op_index;
  logic [2:0]    op_lane;
  logic          op_run;
  logic [1:0][LW-1:0] lane_rows;
  logic [2:0]    rows_lane;
  logic          rows_run;
  logic [LW-1:0] lane_sum;
  logic [5:0][5:0] slots;                    // {Q2, Q1, Q0, I2, I1, I0}
  logic          slots_done;

  always_ff @(posedge held_clk) begin
    held_i <= y_i;
    held_q <= y_q;
    held_g <= g;
  end

  assign lane_run = dec_valid || lane != 3'd0;

  always_ff @(posedge clk) begin
    if (rst)
      lane <= '0;
    else if (lane_run)
      lane <= (lane == 3'd5) ? 3'd0 : lane + 3'd1;
  end

  always_ff @(posedge clk) begin
    logic q_axis;
    q_axis = lane >= 3'd3;
    op_x <= q_axis ? held_q : held_i;
    op_g <= held_g;
    op_negative <= q_axis ? sign_q : sign_i;
    op_therm <= q_axis ? therm_q : therm_i;
    op_index <= q_axis ? 2'(lane - 3'd3) : lane[1:0];
    op_lane <= lane;
  end

  always_ff @(posedge clk) begin
    logic [LW-1:0] half;
    half = (loop_llr_shift == 4'd0) ? '0 : (LW'(1) << (loop_llr_shift - 4'd1));
    lane_rows <= bit_llr(op_x, op_g, op_negative, op_therm, loop_modulation, op_index, half);
    rows_lane <= op_lane;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_run <= 1'b0;
      rows_run <= 1'b0;
      sum_run <= 1'b0;
    end else begin
      op_run <= lane_run;
      rows_run <= op_run;
      sum_run <= rows_run;
    end
  end

  function automatic logic [5:0] sat_llr(input logic [LW-1:0] sum, input logic [3:0] shift);
    logic [LW-1:0] scaled;
    scaled = LW'(signed'(sum) >>> shift);
    if (scaled[LW-1:5] == {(LW-5){scaled[LW-1]}})
      return scaled[5:0];
    else
      return scaled[LW-1] ? 6'h20 : 6'h1f;
  endfunction

  logic [LW-1:0] lane_total;

  mrc_adder #(
    .W (LW)
  ) u_lane_sum (
    .a   (lane_rows[0]),
    .b   (lane_rows[1]),
    .cin (1'b0),
    .sum (lane_total)
  );

  always_ff @(posedge clk) begin
    lane_sum <= lane_total;
    sum_lane <= rows_lane;
  end

  always_ff @(posedge clk) begin
    if (sum_run)
      slots[sum_lane] <= sat_llr(lane_sum, loop_llr_shift);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_done <= 1'b0;
      llr_valid <= 1'b0;
    end else begin
      slots_done <= sum_run && sum_lane == 3'd5;
      llr_valid <= slots_done;
    end
  end

  always_ff @(posedge beat_clk) begin
    case (loop_modulation)
      2'd1:    llr_beat <= {12'd0, slots[4], slots[3], slots[1], slots[0]};
      2'd2:    llr_beat <= slots;
      default: llr_beat <= {24'd0, slots[3], slots[0]};
    endcase
  end

endmodule

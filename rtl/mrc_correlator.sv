// Preamble correlator with the timing decision and the initial channel estimates.
module mrc_correlator #(
  parameter int N_HYP = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [63:0] pattern,
  input  logic [1:0]  plen,
  input  logic [1:0]  mode,
  input  logic [15:0] threshold,
  input  logic        in_valid,
  input  logic [39:0] in_data,
  output logic        done,
  output logic [3:0]  best_hyp,
  output logic        lock,
  output logic [13:0] h0_i,
  output logic [13:0] h0_q,
  output logic [13:0] h1_i,
  output logic [13:0] h1_q
);

  localparam int GROUP_SIZE = 2;
  localparam int GROUPS = (N_HYP + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int HYP_W = $clog2(N_HYP);

  // SEARCH CONTROL
  logic       searching;
  logic [6:0] sample_count;
  logic [6:0] last_index;
  logic       tap_in_active;
  logic       last_sample;

  always_comb begin
    case (plen)
      2'd1: begin
        last_index = 7'(N_HYP + 29);
        tap_in_active = sample_count < 7'd32;
      end
      2'd2: begin
        last_index = 7'(N_HYP + 61);
        tap_in_active = sample_count < 7'd64;
      end
      default: begin
        last_index = 7'(N_HYP + 13);
        tap_in_active = sample_count < 7'd16;
      end
    endcase
  end

  assign last_sample = in_valid && searching && sample_count == last_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      searching <= 1'b0;
    end else if (start) begin
      searching <= 1'b1;
    end else if (last_sample) begin
      searching <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sample_count <= '0;
    end else if (in_valid && searching) begin
      sample_count <= sample_count + 1'b1;
    end
  end

  // SAMPLE REGISTER
  logic [39:0] sample;
  logic        sample_valid;
  logic        entry_active;
  logic        entry_i;
  logic        entry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid & searching;
    end
    sample <= in_data;
    entry_active <= tap_in_active & ~sample_count[0];
    entry_i <= pattern[{sample_count[5:1], 1'b0}];
    entry_q <= pattern[{sample_count[5:1], 1'b1}];
  end

  // BRANCH SUMS, ONE COPY PER GROUP
  // Each axis of r conj(p) is rI + rQ or rI - rQ with either sign. The sums are
  // registered once per hypothesis group so that the placer can spread the broadcast,
  // and synthesis must keep the copies apart.
  logic signed [10:0] sum_0 [GROUPS];
  logic signed [10:0] difference_0 [GROUPS];
  logic signed [10:0] sum_1 [GROUPS];
  logic signed [10:0] difference_1 [GROUPS];
  logic               copy_valid [GROUPS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (rst) begin
        copy_valid[g] <= 1'b0;
      end else begin
        copy_valid[g] <= sample_valid;
      end
      sum_0[g] <= 11'(signed'(sample[9:0])) + 11'(signed'(sample[19:10]));
      difference_0[g] <= 11'(signed'(sample[9:0])) - 11'(signed'(sample[19:10]));
      sum_1[g] <= 11'(signed'(sample[29:20])) + 11'(signed'(sample[39:30]));
      difference_1[g] <= 11'(signed'(sample[29:20])) - 11'(signed'(sample[39:30]));
    end
  end

  // PATTERN TAPS
  // Tap h holds the symbol that sample s - h carried, so that hypothesis h sees
  // symbol k at sample h + 2k. A set bit stands for -1.
  logic tap_active [N_HYP];
  logic tap_i [N_HYP];
  logic tap_q [N_HYP];

  always_ff @(posedge clk) begin
    if (start) begin
      for (int h = 0; h < N_HYP; h++) begin
        tap_active[h] <= 1'b0;
      end
    end else if (sample_valid) begin
      tap_active[0] <= entry_active;
      tap_i[0] <= entry_i;
      tap_q[0] <= entry_q;
      for (int h = 1; h < N_HYP; h++) begin
        tap_active[h] <= tap_active[h - 1];
        tap_i[h] <= tap_i[h - 1];
        tap_q[h] <= tap_q[h - 1];
      end
    end
  end

  // OPERANDS
  // The selected and inverted term of each accumulator is registered, so that the
  // select and the broadcast of the copies are out of the accumulate path. The
  // extra cycle is covered by the read order of the decision sequence.
  logic signed [10:0] term_0i [N_HYP];
  logic signed [10:0] term_0q [N_HYP];
  logic signed [10:0] term_1i [N_HYP];
  logic signed [10:0] term_1q [N_HYP];

  for (genvar h = 0; h < N_HYP; h++) begin : gen_term
    assign term_0i[h] = (tap_i[h] == tap_q[h]) ? sum_0[h / GROUP_SIZE] : difference_0[h / GROUP_SIZE];
    assign term_0q[h] = (tap_i[h] == tap_q[h]) ? difference_0[h / GROUP_SIZE] : sum_0[h / GROUP_SIZE];
    assign term_1i[h] = (tap_i[h] == tap_q[h]) ? sum_1[h / GROUP_SIZE] : difference_1[h / GROUP_SIZE];
    assign term_1q[h] = (tap_i[h] == tap_q[h]) ? difference_1[h / GROUP_SIZE] : sum_1[h / GROUP_SIZE];
  end

  logic [10:0] operand [4 * N_HYP];         // term with the sign applied, less the carry
  logic        operand_carry [4 * N_HYP];
  logic        operand_valid [N_HYP];

  always_ff @(posedge clk) begin
    for (int h = 0; h < N_HYP; h++) begin
      if (rst || start) begin
        operand_valid[h] <= 1'b0;
      end else begin
        operand_valid[h] <= copy_valid[h / GROUP_SIZE] && tap_active[h];
      end
      operand[4 * h] <= term_0i[h] ^ {11{tap_i[h]}};
      operand[4 * h + 1] <= term_0q[h] ^ {11{~tap_q[h]}};
      operand[4 * h + 2] <= term_1i[h] ^ {11{tap_i[h]}};
      operand[4 * h + 3] <= term_1q[h] ^ {11{~tap_q[h]}};
      operand_carry[4 * h] <= tap_i[h];
      operand_carry[4 * h + 1] <= ~tap_q[h];
      operand_carry[4 * h + 2] <= tap_i[h];
      operand_carry[4 * h + 3] <= ~tap_q[h];
    end
  end

  // ACCUMULATORS
  logic signed [16:0] accumulator [4 * N_HYP];   // A_0I, A_0Q, A_1I, A_1Q of hypothesis h at 4h and up

  always_ff @(posedge clk) begin
    for (int h = 0; h < N_HYP; h++) begin
      for (int c = 0; c < 4; c++) begin
        if (start) begin
          accumulator[4 * h + c] <= '0;
        end else if (operand_valid[h]) begin
          accumulator[4 * h + c] <= accumulator[4 * h + c] + 17'(signed'(operand[4 * h + c]))
                                    + 17'(operand_carry[4 * h + c]);
        end
      end
    end
  end

  // DECISION SEQUENCE
  // The components are read one per cycle, squared and summed per hypothesis, and
  // then the four components of the winner are scaled by K_MOD in the same pipeline.
  // Reading starts while the last sample is still on its way to the accumulators,
  // because only hypothesis N_HYP - 1 uses it and that one is read 4 (N_HYP - 1)
  // cycles later.
  logic             issue_valid;
  logic             issue_scale;
  logic [HYP_W-1:0] issue_hyp;
  logic [1:0]       issue_component;
  logic [HYP_W-1:0] read_hyp;
  logic [HYP_W-1:0] best;
  logic             metric_done;
  logic             metric_end;
  logic             scale_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      if (last_sample || metric_end) begin
        issue_valid <= 1'b1;
        issue_scale <= metric_end;
        issue_hyp <= '0;
        issue_component <= '0;
      end else if (issue_valid) begin
        issue_component <= issue_component + 1'b1;
        if (issue_component == 2'd3) begin
          issue_hyp <= issue_hyp + 1'b1;
          if (issue_scale || issue_hyp == HYP_W'(N_HYP - 1)) begin
            issue_valid <= 1'b0;
          end
        end
      end
    end
  end

  assign read_hyp = issue_scale ? best : issue_hyp;

  // STAGE 1: READ
  logic               s1_valid;
  logic               s1_scale;
  logic [1:0]         s1_component;
  logic signed [16:0] s1_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
    end
    s1_scale <= issue_scale;
    s1_component <= issue_component;
    s1_value <= accumulator[{read_hyp, issue_component}];
  end

  // STAGE 2: MAGNITUDE AND MULTIPLIER
  logic        s2_valid;
  logic        s2_scale;
  logic [1:0]  s2_component;
  logic        s2_negative;
  logic [15:0] s2_magnitude;    // at most 0x8000
  logic [15:0] s2_multiplier;   // the magnitude again, or K_MOD
  logic [15:0] magnitude;
  logic [11:0] k_mod;

  assign magnitude = 16'(s1_value[16] ? -s1_value : s1_value);

  always_comb begin
    case (mode)
      2'd1: k_mod = 12'd1828;
      2'd2: k_mod = 12'd892;
      default: k_mod = 12'd4088;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_scale <= s1_scale;
    s2_component <= s1_component;
    s2_negative <= s1_value[16];
    s2_magnitude <= magnitude;
    s2_multiplier <= s1_scale ? 16'(k_mod) : magnitude;
  end

  // STAGE 3: PARTIAL PRODUCTS
  // Each byte of the magnitude is multiplied by each nibble of the multiplier. The
  // upper byte is at most 0x80, so its products fit in 11 bits.
  logic        s3_valid;
  logic        s3_scale;
  logic [1:0]  s3_component;
  logic        s3_negative;
  logic [11:0] s3_low [4];
  logic [10:0] s3_high [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    s3_scale <= s2_scale;
    s3_component <= s2_component;
    s3_negative <= s2_negative;
    for (int j = 0; j < 4; j++) begin
      s3_low[j] <= s2_magnitude[7:0] * s2_multiplier[4 * j +: 4];
      s3_high[j] <= 11'(s2_magnitude[15:8] * s2_multiplier[4 * j +: 4]);
    end
  end

  // STAGE 4: PRODUCT
  logic        s4_valid;
  logic        s4_scale;
  logic [1:0]  s4_component;
  logic        s4_negative;
  logic [30:0] s4_product;   // at most 2^30
  logic [30:0] product;
  logic [1:0][30:0] product_rows;

  function automatic logic [1:0][30:0] compress(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // The eight partial products go through four carry-save levels to two rows,
  // because a chain of adders is too slow for the cycle.
  always_comb begin
    logic [7:0][30:0] rows;
    logic [5:0][30:0] level1;
    logic [3:0][30:0] level2;
    logic [2:0][30:0] level3;
    for (int j = 0; j < 4; j++) begin
      rows[2 * j] = 31'(s3_low[j]) << (4 * j);
      rows[2 * j + 1] = 31'(s3_high[j]) << (8 + 4 * j);
    end
    level1[1:0] = compress(rows[0], rows[1], rows[2]);
    level1[3:2] = compress(rows[3], rows[4], rows[5]);
    level1[5:4] = rows[7:6];
    level2[1:0] = compress(level1[0], level1[1], level1[2]);
    level2[3:2] = compress(level1[3], level1[4], level1[5]);
    level3[1:0] = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    product_rows = compress(level3[0], level3[1], level3[2]);
  end

  mrc_adder #(
    .W (31)
  ) u_product (
    .a   (product_rows[0]),
    .b   (product_rows[1]),
    .cin (1'b0),
    .sum (product)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
    s4_scale <= s3_scale;
    s4_component <= s3_component;
    s4_negative <= s3_negative;
    s4_product <= product;
  end

  // STAGE 5: METRIC SUM OR SIGNED PRODUCT
  // One adder serves both, with the product inverted and a carry in for the sign.
  logic        s5_valid;
  logic        s5_scale;
  logic [1:0]  s5_component;
  logic [31:0] s5_word;   // M(h) as it is summed, or A K_MOD
  logic        keep_sum;
  logic        flip;
  logic [31:0] word_sum;

  assign keep_sum = !s4_scale && s4_component != 2'd0;
  assign flip = s4_scale && s4_negative;

  mrc_adder #(
    .W (32)
  ) u_word (
    .a   (keep_sum ? s5_word : 32'd0),
    .b   (32'(s4_product) ^ {32{flip}}),
    .cin (flip),
    .sum (word_sum)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
    s5_scale <= s4_scale;
    s5_component <= s4_component;
    s5_word <= word_sum;
  end

  // STAGE 6: BEST HYPOTHESIS
  // The finished metric is compared one cycle after its last sum. The strict
  // compare keeps the lower hypothesis on equal metrics.
  logic             s6_done;
  logic [31:0]      s6_metric;
  logic [HYP_W-1:0] metric_hyp;
  logic [31:0]      best_metric;

  assign metric_done = s5_valid && !s5_scale && s5_component == 2'd3;
  assign metric_end = s6_done && metric_hyp == HYP_W'(N_HYP - 1);
  assign scale_end = s5_valid && s5_scale && s5_component == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_done <= 1'b0;
    end else begin
      s6_done <= metric_done;
    end
    s6_metric <= s5_word;
  end

  always_ff @(posedge clk) begin
    if (last_sample) begin
      metric_hyp <= '0;
    end else if (s6_done) begin
      metric_hyp <= metric_hyp + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      best_metric <= '0;
      best <= '0;
    end else if (s6_done && s6_metric > best_metric) begin
      best_metric <= s6_metric;
      best <= metric_hyp;
    end
  end

  assign best_hyp = 4'(best);

  // INITIAL ESTIMATES
  // |A| is at most 1024 L, so no estimate exceeds 1022 in magnitude and sat14 is left
  // out. The estimates are held in 11 bits and sign-extended.
  logic        [11:0] upper;      // from bit s - 1, s = 12 + log2(L)
  logic signed [10:0] estimate [4];   // h0_i, h0_q, h1_i, h1_q

  assign upper = (plen == 2'd1) ? s5_word[26:15] : (plen == 2'd2) ? s5_word[27:16] : s5_word[25:14];

  always_ff @(posedge clk) begin
    if (s5_valid && s5_scale) begin
      estimate[s5_component] <= 11'((upper + 12'd1) >> 1);
    end
  end

  assign h0_i = 14'(estimate[0]);
  assign h0_q = 14'(estimate[1]);
  assign h1_i = 14'(estimate[2]);
  assign h1_q = 14'(estimate[3]);

  // LOCK AND DONE
  always_ff @(posedge clk) begin
    if (scale_end) begin
      lock <= best_metric[31:16] >= threshold;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= scale_end;
    end
  end

endmodule

// Decision-directed channel update, phase detector and error energy of each branch.
module mrc_lms #(
  parameter int SYM_CYCLES = 6
) (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  mu,
  input  logic        pll_en,
  input  logic        decide_next,           // the packet enters or stays in the decision phase

  // Initial estimates from the correlator
  input  logic        load,
  input  logic [13:0] init0_i,
  input  logic [13:0] init0_q,
  input  logic [13:0] init1_i,
  input  logic [13:0] init1_q,

  // Derotated samples, taken when start is high
  input  logic        start,
  input  logic [11:0] rot0_i,
  input  logic [11:0] rot0_q,
  input  logic [11:0] rot1_i,
  input  logic [11:0] rot1_q,

  // Estimates and samples of the symbol in the loop
  output logic        loop_valid,
  output logic [13:0] h0_i,
  output logic [13:0] h0_q,
  output logic [13:0] h1_i,
  output logic [13:0] h1_q,
  output logic [11:0] d0_i,
  output logic [11:0] d0_q,
  output logic [11:0] d1_i,
  output logic [11:0] d1_q,

  // Decisions from the demapper
  input  logic        dec_next,
  input  logic        dec_valid,
  input  logic [3:0]  lane_sign_i,           // one copy per component
  input  logic [3:0][2:0] lane_therm_i,
  input  logic [3:0]  lane_sign_q,
  input  logic [3:0][2:0] lane_therm_q,

  output logic        pd_next,
  output logic        pd_valid,
  output logic [17:0] pd0,
  output logic [17:0] pd1,
  output logic        err_valid,
  output logic [16:0] err_term
);

  import mrc_pkg::*;

  localparam int W = 30;

  // ARITHMETIC HELPERS
  // A signed row of the given width with its sign bit flipped, so that it needs
  // no sign extension. The weight of the flip goes into the constant row.
  function automatic logic [W-1:0] flip_sign(input logic [W-1:0] x, input int bits);
    return (x & ((W'(1) << bits) - 1)) ^ (W'(1) << (bits - 1));
  endfunction

  // |a| x as two rows: x or 3x, plus 4x for the outer half of the levels
  function automatic logic [1:0][16:0] odd_rows(input logic [2:0] therm, input logic [16:0] x1, input logic [16:0] x3);
    logic [1:0][16:0] rows;
    rows[0] = (therm[2] || (therm[0] && !therm[1])) ? x3 : x1;
    rows[1] = therm[1] ? (x1 << 2) : '0;
    return rows;
  endfunction

  // |a| x from the registered multiples
  function automatic logic [16:0] pick_odd(input logic [2:0] therm, input logic [16:0] x1, input logic [16:0] x3,
                                           input logic [16:0] x5, input logic [16:0] x7);
    if (therm[2])
      return x7;
    else if (therm[1])
      return x5;
    else if (therm[0])
      return x3;
    else
      return x1;
  endfunction

  // (a^2 - 1) / 8 is 0, 1, 3 or 6
  function automatic logic [16:0] pick_square(input logic [2:0] therm, input logic [16:0] x1, input logic [16:0] x3);
    if (therm[2])
      return x3 << 1;
    else if (therm[1])
      return x3;
    else if (therm[0])
      return x1;
    else
      return '0;
  endfunction

  // BANK CLOCKS
  // Each bank is clocked only in the cycles in which a later stage reads what
  // it loads. The enables come from the stage valids one cycle ahead.
  logic multiples_clk;
  logic channel_clk;
  logic decision_clk;
  logic error_clk;
  logic pd_sum_clk;
  logic pd_out_clk;
  logic cut_valid;
  logic t_valid;
  logic e_valid;
  logic pd_sum_valid;

  mrc_bank_gate u_gate_multiples (
    .clk       (root_clk),
    .unit_clk  (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load_next (start),
    .gated_clk (multiples_clk)
  );

  // h also loads the initial estimates, in a cycle of the decision phase that
  // is known only in that cycle, so it keeps its hold multiplexer.
  mrc_bank_gate u_gate_channel (
    .clk       (root_clk),
    .unit_clk  (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load_next (cut_valid | decide_next),
    .gated_clk (channel_clk)
  );

  mrc_bank_gate u_gate_decision (
    .clk       (root_clk),
    .unit_clk  (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load_next (dec_next),
    .gated_clk (decision_clk)
  );

  mrc_bank_gate u_gate_error (
    .clk       (root_clk),
    .unit_clk  (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load_next (dec_valid),
    .gated_clk (error_clk)
  );

  mrc_bank_gate u_gate_pd_sum (
    .clk       (root_clk),
    .unit_clk  (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load_next (t_valid),
    .gated_clk (pd_sum_clk)
  );

  mrc_bank_gate u_gate_pd_out (
    .clk       (root_clk),
    .unit_clk  (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load_next (e_valid),
    .gated_clk (pd_out_clk)
  );

  // SYMBOL REGISTERS
  logic [3:0][13:0] h;                       // {1Q, 1I, 0Q, 0I}
  logic [3:0][11:0] d;
  logic [3:0][13:0] d3;                      // 3d, formed from d a cycle later
  logic [3:0][15:0] h3;                      // 3h, 5h and 7h of the symbol in the loop
  logic [3:0][16:0] h5;
  logic [3:0][16:0] h7;
  logic [3:0][13:0] h_next;
  logic             h_update;

  logic [3:0][11:0] rot;
  logic [3:0][13:0] triple;

  assign rot = {rot1_q, rot1_i, rot0_q, rot0_i};

  always_ff @(posedge clk) begin
    if (start)
      d <= rot;
  end

  // 3d is formed from the register rather than from the derotator outputs, which
  // arrive late across the block. The update rows first use it after the decision.
  for (genvar c = 0; c < 4; c++) begin : g_triple
    mrc_adder #(
      .W (14)
    ) u_triple (
      .a   (14'(signed'(d[c]))),
      .b   ({d[c][11], d[c], 1'b0}),
      .cin (1'b0),
      .sum (triple[c])
    );
  end

  always_ff @(posedge multiples_clk) begin
    d3 <= triple;
  end

  logic [3:0][13:0] h_incoming;
  logic [3:0][13:0] h_copy;

  assign h_incoming = load ? {init1_q, init1_i, init0_q, init0_i} : (h_update ? h_next : h);

  always_ff @(posedge channel_clk) begin
    h <= h_incoming;
  end

  // The combiner and the status record read a copy of h, so that the product
  // trees there and the update rows here each have a register of their own.
  mrc_register #(
    .W (56)
  ) u_h_copy (
    .clk (channel_clk),
    .d   (h_incoming),
    .q   (h_copy)
  );

  always_ff @(posedge multiples_clk) begin
    for (int c = 0; c < 4; c++) begin
      h3[c] <= 16'(signed'(h[c])) * 16'sd3;
      h5[c] <= 17'(signed'(h[c])) * 17'sd5;
      h7[c] <= 17'(signed'(h[c])) * 17'sd7;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      loop_valid <= 1'b0;
    else
      loop_valid <= start;
  end

  assign {h1_q, h1_i, h0_q, h0_i} = h_copy;
  assign {d1_q, d1_i, d0_q, d0_i} = d;

  // LEVEL MULTIPLES
  logic [3:0][16:0] hx1;
  logic [3:0][16:0] hx3;
  logic [3:0][16:0] dx1;
  logic [3:0][16:0] dx3;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      hx1[c] = 17'(signed'(h[c]));
      hx3[c] = 17'(signed'(h3[c]));
      dx1[c] = 17'(signed'(d[c]));
      dx3[c] = 17'(signed'(d3[c]));
    end
  end

  // UPDATE TREE
  // u = d conj(s) - h |s|^2 equals e conj(s), so every row is a multiple of d or h
  // held in a register before the decision. h |s|^2 is split as 2h + 8h (aI^2 - 1) / 8
  // + 8h (aQ^2 - 1) / 8. h << MU carries the rounding bit. The carries of the negated
  // d rows sit in the three free low bits of the first square row, and the other
  // negation carries and sign-bit flips are in the constant row.
  localparam logic [W-1:0] UPDATE_CONST = W'(17) - (W'(1) << 15) - (W'(1) << 15) - (W'(1) << 15) - (W'(1) << 15)
                                          - (W'(1) << 19) - (W'(1) << 19)
                                          - (W'(1) << 14);

  logic [3:0][1:0][W-1:0] update_rows;

  always_comb begin
    logic [8:0][W-1:0] terms;
    rows_t             rows;
    logic [1:0][16:0]  part;
    logic [W-1:0]      round_bit;
    logic [2:0]        carries;
    logic              sign_a;
    logic              sign_b;
    int                other;
    round_bit = (mu == 4'd0) ? '0 : (W'(1) << (mu - 4'd1));
    for (int c = 0; c < 4; c++) begin
      // I rows use dI aI + dQ aQ, Q rows use dQ aI - dI aQ
      other = (c % 2 == 0) ? c + 1 : c - 1;
      sign_a = lane_sign_i[c];
      sign_b = (c % 2 == 0) ? lane_sign_q[c] : ~lane_sign_q[c];
      carries = {sign_a & sign_b, sign_a ^ sign_b, 1'b0};
      part = odd_rows(lane_therm_i[c], dx1[c], dx3[c]);
      terms[0] = flip_sign(W'(signed'(part[0] ^ {17{sign_a}})), 16);
      terms[1] = flip_sign(W'(signed'(part[1] ^ {17{sign_a}})), 16);
      part = odd_rows(lane_therm_q[c], dx1[other], dx3[other]);
      terms[2] = flip_sign(W'(signed'(part[0] ^ {17{sign_b}})), 16);
      terms[3] = flip_sign(W'(signed'(part[1] ^ {17{sign_b}})), 16);
      terms[4] = flip_sign((W'(signed'(~pick_square(lane_therm_i[c], hx1[c], hx3[c]))) << 3) | W'(carries), 20);
      terms[5] = flip_sign(W'(signed'(~pick_square(lane_therm_q[c], hx1[c], hx3[c]))) << 3, 20);
      terms[6] = (W'(signed'(h[c])) << mu) | round_bit;
      terms[7] = flip_sign(~(W'(signed'(h[c])) << 1), 15);
      terms[8] = UPDATE_CONST;
      rows = '0;
      for (int i = 0; i < 9; i++)
        rows[i] = ROW_BITS'(terms[i]);
      rows = reduce(rows, 9, 4);
      update_rows[c] = {rows[1][W-1:0], rows[0][W-1:0]};
    end
  end

  // UPDATE CUT
  logic [3:0][1:0][W-1:0] update_cut;

  always_ff @(posedge decision_clk) begin
    update_cut <= update_rows;
  end

  always_ff @(posedge clk) begin
    if (rst)
      cut_valid <= 1'b0;
    else
      cut_valid <= dec_valid;
  end

  // UPDATE SUM
  logic [3:0][W-1:0] update_sum;
  logic [3:0][W-1:0] sum_stage;
  logic              sum_valid;

  for (genvar c = 0; c < 4; c++) begin : g_update_sum
    mrc_adder #(
      .W (W)
    ) u_sum (
      .a   (update_cut[c][0]),
      .b   (update_cut[c][1]),
      .cin (1'b0),
      .sum (update_sum[c])
    );
  end

  always_ff @(posedge error_clk) begin
    sum_stage <= update_sum;
  end

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= cut_valid;
  end

  // SHIFT AND SATURATE
  // MU is decoded once into a one-hot select and an overflow mask, so that the
  // shift is a single AND-OR level behind the sum register.
  logic [15:0]  shift_select;
  logic [W-2:0] overflow_mask;               // bits that must repeat the sign

  always_ff @(posedge clk) begin
    shift_select <= 16'd1 << mu;
    for (int i = 0; i < W - 1; i++)
      overflow_mask[i] <= i >= 13 + int'(mu);
  end

  always_comb begin
    logic [13:0]  picked;
    logic         overflow;
    logic [W-1:0] sum;
    for (int c = 0; c < 4; c++) begin
      sum = sum_stage[c];
      picked = '0;
      for (int k = 0; k < 16; k++)
        for (int i = 0; i < 14; i++)
          if (i + k < W)
            picked[i] = picked[i] | (shift_select[k] & sum[i+k]);
      overflow = |(overflow_mask & (sum[W-2:0] ^ sum[W-1:1]));
      if (overflow)
        h_next[c] = sum[W-1] ? 14'h2000 : 14'h1fff;
      else
        h_next[c] = picked;
    end
  end

  assign h_update = sum_valid;

  // PRODUCT T = H S
  // tI = hI aI - hQ aQ and tQ = hI aQ + hQ aI
  logic [3:0][17:0] t;

  logic [3:0][1:0][17:0] t_rows;
  logic [3:0][17:0]      t_next;

  for (genvar c = 0; c < 4; c++) begin : g_t_rows
    logic [17:0] first;
    logic [17:0] second;
    logic [17:0] carries;
    logic        sign_b;

    // Own component times aI, the other one times -aQ (I) or aQ (Q)
    always_comb begin
      sign_b = (c % 2 == 0) ? ~lane_sign_q[c] : lane_sign_q[c];
      first = 18'(signed'(pick_odd(lane_therm_i[c], hx1[c], hx3[c], h5[c], h7[c]) ^ {17{lane_sign_i[c]}}));
      second = 18'(signed'(pick_odd(lane_therm_q[c], hx1[c ^ 1], hx3[c ^ 1], h5[c ^ 1], h7[c ^ 1]) ^ {17{sign_b}}));
      carries = {16'd0, lane_sign_i[c] & sign_b, lane_sign_i[c] ^ sign_b};
      t_rows[c][0] = first ^ second ^ carries;
      t_rows[c][1] = ((first & second) | (first & carries) | (second & carries)) << 1;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_t_sum
    mrc_adder #(
      .W (18)
    ) u_sum (
      .a   (t_rows[c][0]),
      .b   (t_rows[c][1]),
      .cin (1'b0),
      .sum (t_next[c])
    );
  end

  always_ff @(posedge decision_clk) begin
    t <= t_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      t_valid <= 1'b0;
    else
      t_valid <= dec_valid;
  end

  // ERROR AND PHASE DETECTOR ROWS
  logic [3:0][11:0]       e_clipped;
  logic [1:0][1:0][31:0]  pd_cut;

  logic [3:0][18:0] e_full;

  for (genvar c = 0; c < 4; c++) begin : g_error
    mrc_adder #(
      .W (19)
    ) u_difference (
      .a   (19'(signed'(d[c]))),
      .b   (~19'(signed'(t[c]))),
      .cin (1'b1),
      .sum (e_full[c])
    );
  end

  always_ff @(posedge error_clk) begin
    logic [18:0] e;
    for (int c = 0; c < 4; c++) begin
      e = e_full[c];
      if (e[18:11] == {8{e[11]}})
        e_clipped[c] <= e[11:0];
      else
        e_clipped[c] <= e[18] ? 12'h800 : 12'h7ff;
    end
  end

  always_ff @(posedge error_clk) begin
    rows_t rows;
    for (int b = 0; b < 2; b++) begin
      // dQ tI - dI tQ, with the rounding constant of the shift by 4
      rows = '0;
      rows = add_product(rows, 0, 32'(signed'(t[2*b])), 18, 32'(signed'(d[2*b+1])), 12, 1'b0, 32'd8);
      rows = add_product(rows, 7, 32'(signed'(t[2*b+1])), 18, 32'(signed'(d[2*b])), 12, 1'b1, '0);
      rows = reduce(rows, 14, 6);
      pd_cut[b] <= {rows[1], rows[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      e_valid <= 1'b0;
    else
      e_valid <= t_valid;
  end

  // PHASE DETECTOR
  logic [1:0][31:0] pd_sum;

  logic [1:0][31:0] pd_total;

  for (genvar b = 0; b < 2; b++) begin : g_pd_sum
    mrc_adder #(
      .W (32)
    ) u_sum (
      .a   (pd_cut[b][0]),
      .b   (pd_cut[b][1]),
      .cin (1'b0),
      .sum (pd_total[b])
    );
  end

  always_ff @(posedge pd_sum_clk) begin
    pd_sum <= pd_total;
  end

  always_ff @(posedge pd_out_clk) begin
    logic [17:0] value [2];
    logic [31:0] sum;
    for (int b = 0; b < 2; b++) begin
      sum = pd_sum[b];
      if (sum[31:21] == {11{sum[21]}})
        value[b] = sum[21:4];
      else
        value[b] = sum[31] ? 18'h20000 : 18'h1ffff;
    end
    pd0 <= pll_en ? value[0] : '0;
    pd1 <= pll_en ? value[1] : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pd_sum_valid <= 1'b0;
      pd_valid <= 1'b0;
    end else begin
      pd_sum_valid <= e_valid;
      pd_valid <= pd_sum_valid;
    end
  end

  assign pd_next = pd_sum_valid;

  // ERROR ENERGY
  // One squarer serves the four error components in turn. The next symbol's
  // errors come at least SYM_CYCLES cycles later. The square is split at bit 6
  // into three small products, which are added in the following cycle.
  logic [3:0][11:0] queue;
  logic [2:0]       pending;
  logic [10:0]      high_square;
  logic signed [11:0] mixed_product;
  logic [11:0]      low_square;
  logic             parts_valid;
  logic [22:0]      square;
  logic             square_valid;
  logic [24:0]      energy;
  logic             parts_first;
  logic             parts_last;
  logic             square_first;
  logic             square_last;

  always_ff @(posedge clk) begin
    if (e_valid)
      queue <= e_clipped;
    else
      queue <= {12'd0, queue[3:1]};
  end

  always_ff @(posedge clk) begin
    logic signed [11:0] high;
    logic signed [11:0] low;
    high = signed'(queue[0][11:6]);
    low = signed'({6'd0, queue[0][5:0]});
    high_square <= 11'(high * high);
    mixed_product <= high * low;
    low_square <= 12'(low * low);
  end

  logic [22:0] square_sum;
  logic [22:0] square_carry;
  logic [22:0] square_next;

  always_comb begin
    logic [22:0] high;
    logic [22:0] mixed;
    logic [22:0] low;
    high = {high_square, 12'd0};
    mixed = 23'({{11{mixed_product[11]}}, mixed_product} << 7);
    low = {11'd0, low_square};
    square_sum = high ^ mixed ^ low;
    square_carry = ((high & mixed) | (high & low) | (mixed & low)) << 1;
  end

  mrc_adder #(
    .W (23)
  ) u_square (
    .a   (square_sum),
    .b   (square_carry),
    .cin (1'b0),
    .sum (square_next)
  );

  always_ff @(posedge clk) begin
    square <= square_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      parts_valid <= 1'b0;
      parts_first <= 1'b0;
      parts_last <= 1'b0;
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      if (e_valid)
        pending <= 3'd4;
      else if (pending != '0)
        pending <= pending - 3'd1;
      parts_valid <= pending != '0;
      parts_first <= pending == 3'd4;
      parts_last <= pending == 3'd1;
      square_valid <= parts_valid;
      square_first <= parts_first;
      square_last <= parts_last;
      err_valid <= square_last;
    end
  end

  // The first square of a symbol starts the sum from the rounding constant, so
  // that the last add of one symbol can meet the first square of the next.
  logic [24:0] energy_next;

  mrc_adder #(
    .W (25)
  ) u_energy (
    .a   (square_first ? 25'd128 : energy),
    .b   ({2'd0, square}),
    .cin (1'b0),
    .sum (energy_next)
  );

  always_ff @(posedge clk) begin
    if (square_valid)
      energy <= energy_next;
  end

  assign err_term = energy[24:8];

endmodule

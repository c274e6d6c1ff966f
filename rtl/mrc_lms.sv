// Decision-directed channel update, phase detector and error energy of each branch.
module mrc_lms #(
  parameter int SYM_CYCLES = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  mu,
  input  logic        pll_en,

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
  input  logic        dec_valid,
  input  logic        sign_i,
  input  logic [2:0]  therm_i,
  input  logic        sign_q,
  input  logic [2:0]  therm_q,

  output logic        pd_valid,
  output logic [17:0] pd0,
  output logic [17:0] pd1,
  output logic        err_valid,
  output logic [16:0] err_term
);

  // STAGE TABLE
  // Both tables register the update tree. The 8-cycle table also registers the
  // sum ahead of the shift and saturation.
  localparam bit REG_SUM = (SYM_CYCLES == 8);

  localparam int W = 30;
  localparam int MAXR = 16;

  // ARITHMETIC HELPERS
  function automatic logic [MAXR-1:0][31:0] add_product(
    input logic [MAXR-1:0][31:0] rows,
    input int                    first,
    input logic [31:0]           a,          // multiplicand, sign-extended
    input int                    a_bits,
    input logic [31:0]           b,          // multiplier, sign-extended
    input int                    b_bits,     // even
    input logic                  negate,
    input logic [31:0]           extra       // constant added to the sum
  );
    logic [31:0] mag;
    logic [31:0] r;
    logic [31:0] correction;
    logic        one;
    logic        two;
    logic        neg;
    logic        neg_prev;
    logic        low;
    correction = extra;
    neg_prev = 1'b0;
    for (int k = 0; k < b_bits / 2; k++) begin
      low = (k == 0) ? 1'b0 : b[2*k-1];
      one = b[2*k] ^ low;
      two = (b[2*k+1] & ~b[2*k] & ~low) | (~b[2*k+1] & b[2*k] & low);
      neg = b[2*k+1] ^ negate;
      mag = one ? a : (two ? (a << 1) : '0);
      r = mag ^ {32{neg}};
      rows[first+k] = ((r & ((32'd1 << (a_bits + 2)) - 1)) ^ (32'd1 << (a_bits + 1))) << (2 * k);
      if (k > 0)
        rows[first+k] = rows[first+k] | (32'(neg_prev) << (2 * k - 2));
      correction = correction - (32'd1 << (a_bits + 1 + 2 * k));
      neg_prev = neg;
    end
    rows[first+b_bits/2] = correction | (32'(neg_prev) << (b_bits - 2));
    return rows;
  endfunction

  function automatic logic [MAXR-1:0][31:0] reduce_wide(
    input logic [MAXR-1:0][31:0] rows,
    input int                    count,
    input int                    levels
  );
    logic [MAXR-1:0][31:0] work;
    logic [MAXR-1:0][31:0] next;
    int n;
    int groups;
    int rest;
    work = rows;
    n = count;
    for (int level = 0; level < levels; level++) begin
      groups = n / 3;
      rest = n % 3;
      next = '0;
      for (int i = 0; i < MAXR / 3; i++) begin
        if (i < groups) begin
          next[2*i] = work[3*i] ^ work[3*i+1] ^ work[3*i+2];
          next[2*i+1] = ((work[3*i] & work[3*i+1]) | (work[3*i] & work[3*i+2]) | (work[3*i+1] & work[3*i+2])) << 1;
        end
      end
      for (int i = 0; i < 2; i++)
        if (i < rest)
          next[2*groups+i] = work[3*groups+i];
      work = next;
      n = 2 * groups + rest;
    end
    return work;
  endfunction

  function automatic logic [MAXR-1:0][W-1:0] reduce(
    input logic [MAXR-1:0][W-1:0] rows,
    input int                     count,
    input int                     levels
  );
    logic [MAXR-1:0][31:0] wide;
    logic [MAXR-1:0][W-1:0] narrow;
    logic [31:0]            word;
    for (int i = 0; i < MAXR; i++)
      wide[i] = 32'(rows[i]);
    wide = reduce_wide(wide, count, levels);
    for (int i = 0; i < MAXR; i++) begin
      word = wide[i];
      narrow[i] = word[W-1:0];
    end
    return narrow;
  endfunction

  // Kogge-Stone adders, written out so that synthesis cannot fall back to a ripple carry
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

  function automatic logic [31:0] add_wide(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] gen;
    logic [31:0] prop;
    gen = a & b;
    prop = a ^ b;
    for (int span = 1; span < 32; span = span * 2) begin
      gen = gen | (prop & (gen << span));
      prop = prop & (prop << span);
    end
    return a ^ b ^ {gen[30:0], 1'b0};
  endfunction

  // A signed row of the given width with its sign bit flipped, so that it needs
  // no sign extension. The weight of the flip goes into the constant row.
  function automatic logic [W-1:0] flip_sign(input logic [W-1:0] x, input int bits);
    return (x & ((W'(1) << bits) - 1)) ^ (W'(1) << (bits - 1));
  endfunction

  // Magnitude 1, 3, 5 or 7 from the thermometer code
  function automatic logic [16:0] pick_odd(input logic [2:0] therm, input logic [16:0] v1, input logic [16:0] v3,
                                           input logic [16:0] v5, input logic [16:0] v7);
    if (therm[2])
      return v7;
    else if (therm[1])
      return v5;
    else if (therm[0])
      return v3;
    else
      return v1;
  endfunction

  // (a^2 - 1) / 8 is 0, 1, 3 or 6
  function automatic logic [16:0] pick_square(input logic [2:0] therm, input logic [16:0] v1, input logic [16:0] v3);
    if (therm[2])
      return {v3[15:0], 1'b0};
    else if (therm[1])
      return v3;
    else if (therm[0])
      return v1;
    else
      return '0;
  endfunction

  // SYMBOL REGISTERS
  logic [3:0][13:0] h;                       // {1Q, 1I, 0Q, 0I}
  logic [3:0][11:0] d;
  logic [3:0][13:0] h_next;
  logic             h_update;

  always_ff @(posedge clk) begin
    if (start)
      d <= {rot1_q, rot1_i, rot0_q, rot0_i};
  end

  always_ff @(posedge clk) begin
    if (load)
      h <= {init1_q, init1_i, init0_q, init0_i};
    else if (h_update)
      h <= h_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      loop_valid <= 1'b0;
    else
      loop_valid <= start;
  end

  assign {h1_q, h1_i, h0_q, h0_i} = h;
  assign {d1_q, d1_i, d0_q, d0_i} = d;

  // LEVEL MULTIPLES
  logic [3:0][16:0] h1;
  logic [3:0][16:0] h3;
  logic [3:0][16:0] h5;
  logic [3:0][16:0] h7;
  logic [3:0][16:0] d1;
  logic [3:0][16:0] d3;
  logic [3:0][16:0] d5;
  logic [3:0][16:0] d7;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      h1[c] = 17'(signed'(h[c]));
      h3[c] = (h1[c] << 1) + h1[c];
      h5[c] = (h1[c] << 2) + h1[c];
      h7[c] = (h1[c] << 3) - h1[c];
      d1[c] = 17'(signed'(d[c]));
      d3[c] = (d1[c] << 1) + d1[c];
      d5[c] = (d1[c] << 2) + d1[c];
      d7[c] = (d1[c] << 3) - d1[c];
    end
  end

  // UPDATE TREE
  // u = d conj(s) - h |s|^2 equals e conj(s), so every row is a multiple of d or h
  // that is ready before the decision. h |s|^2 is split as 2h + 8h (aI^2 - 1) / 8
  // + 8h (aQ^2 - 1) / 8. h << MU carries the rounding bit, and the carries of the
  // five negations go into the constant row.
  localparam logic [W-1:0] UPDATE_CONST = -(W'(1) << 14) - (W'(1) << 14) - (W'(1) << 19) - (W'(1) << 19)
                                          - (W'(1) << 14);

  logic [3:0][1:0][W-1:0] update_rows;

  always_comb begin
    logic [MAXR-1:0][W-1:0] rows;
    logic [W-1:0]           round_bit;
    logic [W-1:0]           level;
    logic                   sign_a;
    logic                   sign_b;
    logic                   any;
    int                     other;
    round_bit = (mu == 4'd0) ? '0 : (W'(1) << (mu - 4'd1));
    for (int c = 0; c < 4; c++) begin
      // I rows use dI aI + dQ aQ, Q rows use dQ aI - dI aQ
      other = (c % 2 == 0) ? c + 1 : c - 1;
      sign_a = sign_i;
      sign_b = (c % 2 == 0) ? sign_q : ~sign_q;
      any = sign_a | sign_b;
      rows = '0;
      level = W'(signed'(pick_odd(therm_i, d1[c], d3[c], d5[c], d7[c]) ^ {17{sign_a}}));
      rows[0] = flip_sign(level, 15);
      level = W'(signed'(pick_odd(therm_q, d1[other], d3[other], d5[other], d7[other]) ^ {17{sign_b}}));
      rows[1] = flip_sign(level, 15);
      level = ~(W'(signed'(pick_square(therm_i, h1[c], h3[c]))) << 3);
      rows[2] = flip_sign(level, 20);
      level = ~(W'(signed'(pick_square(therm_q, h1[c], h3[c]))) << 3);
      rows[3] = flip_sign(level, 20);
      rows[4] = (W'(signed'(h[c])) << mu) | round_bit;
      rows[5] = flip_sign(~(W'(signed'(h[c])) << 1), 15);
      rows[6] = UPDATE_CONST | {{(W-3){1'b0}}, any, ~any, ~(sign_a ^ sign_b)};
      rows = reduce(rows, 7, 4);
      update_rows[c] = {rows[1], rows[0]};
    end
  end

  // UPDATE CUT
  logic [3:0][1:0][W-1:0] update_cut;
  logic                   cut_valid;

  always_ff @(posedge clk) begin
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

  always_comb begin
    logic [1:0][W-1:0] pair;
    for (int c = 0; c < 4; c++) begin
      pair = update_cut[c];
      update_sum[c] = add_fast(pair[0], pair[1], 1'b0);
    end
  end

  if (REG_SUM) begin : g_sum_reg
    always_ff @(posedge clk) begin
      sum_stage <= update_sum;
    end

    always_ff @(posedge clk) begin
      if (rst)
        sum_valid <= 1'b0;
      else
        sum_valid <= cut_valid;
    end
  end else begin : g_sum_wire
    assign sum_stage = update_sum;
    assign sum_valid = cut_valid;
  end

  // SHIFT AND SATURATE
  // MU is decoded once into a one-hot select and an overflow mask, so that the
  // shift is a single AND-OR level behind the adder.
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
  logic             t_valid;

  always_ff @(posedge clk) begin
    logic [17:0] first;
    logic [17:0] second;
    for (int b = 0; b < 2; b++) begin
      first = 18'(signed'(pick_odd(therm_i, h1[2*b], h3[2*b], h5[2*b], h7[2*b]) ^ {17{sign_i}}));
      second = 18'(signed'(pick_odd(therm_q, h1[2*b+1], h3[2*b+1], h5[2*b+1], h7[2*b+1]) ^ {17{~sign_q}}));
      t[2*b] <= first + second + {17'd0, sign_i} + {17'd0, ~sign_q};
      first = 18'(signed'(pick_odd(therm_q, h1[2*b], h3[2*b], h5[2*b], h7[2*b]) ^ {17{sign_q}}));
      second = 18'(signed'(pick_odd(therm_i, h1[2*b+1], h3[2*b+1], h5[2*b+1], h7[2*b+1]) ^ {17{sign_i}}));
      t[2*b+1] <= first + second + {17'd0, sign_q} + {17'd0, sign_i};
    end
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
  logic                   e_valid;

  always_ff @(posedge clk) begin
    logic [18:0] e;
    for (int c = 0; c < 4; c++) begin
      e = 19'(signed'(d[c])) - 19'(signed'(t[c]));
      if (e[18:11] == {8{e[11]}})
        e_clipped[c] <= e[11:0];
      else
        e_clipped[c] <= e[18] ? 12'h800 : 12'h7ff;
    end
  end

  always_ff @(posedge clk) begin
    logic [MAXR-1:0][31:0] rows;
    for (int b = 0; b < 2; b++) begin
      // dQ tI - dI tQ, with the rounding constant of the shift by 4
      rows = '0;
      rows = add_product(rows, 0, 32'(signed'(t[2*b])), 18, 32'(signed'(d[2*b+1])), 12, 1'b0, 32'd8);
      rows = add_product(rows, 7, 32'(signed'(t[2*b+1])), 18, 32'(signed'(d[2*b])), 12, 1'b1, '0);
      rows = reduce_wide(rows, 14, 6);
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
  always_ff @(posedge clk) begin
    logic [31:0]       sum;
    logic [31:0]       shifted;
    logic [17:0]       value [2];
    logic [1:0][31:0]  pair;
    for (int b = 0; b < 2; b++) begin
      pair = pd_cut[b];
      sum = add_wide(pair[0], pair[1]);
      shifted = 32'(signed'(sum) >>> 4);
      if (shifted[31:17] == {15{shifted[31]}})
        value[b] = shifted[17:0];
      else
        value[b] = shifted[31] ? 18'h20000 : 18'h1ffff;
    end
    pd0 <= pll_en ? value[0] : '0;
    pd1 <= pll_en ? value[1] : '0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      pd_valid <= 1'b0;
    else
      pd_valid <= e_valid;
  end

  // ERROR ENERGY
  // One squarer serves the four error components in turn. The next symbol's
  // errors come at least SYM_CYCLES cycles later.
  logic [3:0][11:0] queue;
  logic [2:0]       pending;
  logic [22:0]      square;
  logic             square_valid;
  logic [24:0]      energy;
  logic             energy_last;

  always_ff @(posedge clk) begin
    if (e_valid)
      queue <= e_clipped;
    else
      queue <= {12'd0, queue[3:1]};
  end

  always_ff @(posedge clk) begin
    square <= 23'(signed'(queue[0]) * signed'(queue[0]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      square_valid <= 1'b0;
      energy_last <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      if (e_valid)
        pending <= 3'd4;
      else if (pending != '0)
        pending <= pending - 3'd1;
      square_valid <= pending != '0;
      energy_last <= pending == 3'd1;
      err_valid <= energy_last;
    end
  end

  always_ff @(posedge clk) begin
    if (e_valid)
      energy <= 25'd128;
    else if (square_valid)
      energy <= energy + 25'(square);
  end

  assign err_term = energy[24:8];

endmodule

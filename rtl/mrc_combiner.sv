// Maximum-ratio combining of the two derotated branches with the channel estimates.
module mrc_combiner #(
  parameter int SYM_CYCLES = 6
) (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_next,               // in_valid of the next cycle
  input  logic        in_valid,              // cycle 0 of a symbol, h and d stable
  input  logic [13:0] h0_i,
  input  logic [13:0] h0_q,
  input  logic [13:0] h1_i,
  input  logic [13:0] h1_q,
  input  logic [11:0] d0_i,
  input  logic [11:0] d0_q,
  input  logic [11:0] d1_i,
  input  logic [11:0] d1_q,
  output logic        out_next,
  output logic        out_valid,
  output logic [17:0] y_i,
  output logic [17:0] y_q,
  output logic [17:0] g
);

  import mrc_pkg::*;

  // STAGE TABLE
  // Both tables cut the product trees after four levels. The 6-cycle table
  // registers the sums and leaves the saturation to the slicer's compare stage.
  // The 8-cycle table registers the last two rows, and adds and saturates in a
  // third stage.
  localparam int TREE_LEVELS = 4;
  localparam bit REG_OUTPUT = (SYM_CYCLES == 8);

  localparam int W = ROW_BITS;

  // ARITHMETIC HELPERS
  // Square of a 14-bit signed x in nine rows of plain AND terms. With u = x[12:0]
  // and s = x[13], x^2 = u^2 + s (~u) 2^14 + s 2^14 - s 2^26. The cross terms
  // u_i u_j (i < j) of u^2 are paired by the parity of j - i so that each row
  // holds two interleaved diagonals.
  function automatic rows_t add_square(
    input rows_t        rows,
    input int           first,
    input logic [13:0]  x,
    input logic [W-1:0] extra                // constant below bit 14
  );
    logic [12:0]         u;
    logic                s;
    logic [8:0][W-1:0]   square;
    u = x[12:0];
    s = x[13];
    square = '0;
    for (int i = 0; i < 13; i++)
      square[0] = square[0] | (W'(u[i]) << (2 * i));
    for (int r = 1; r < 13; r++)
      for (int i = 0; i + r < 13; i++)
        square[(r % 2 == 1) ? (r + 1) / 2 : r / 2 - 1] = square[(r % 2 == 1) ? (r + 1) / 2 : r / 2 - 1]
                                                          | (W'(u[i] & u[i+r]) << (2 * i + r + 1));
    for (int i = 0; i < 13; i++)
      square[7] = square[7] | ({{(W-1){1'b0}}, s & ~u[i]} << (i + 14));
    square[8] = extra | (W'(s) << 14) | ({W{s}} << 26);
    for (int r = 0; r < 9; r++)
      rows[first+r] = square[r];
    return rows;
  endfunction

  function automatic int rows_left(input int count, input int levels);
    int n;
    n = count;
    for (int level = 0; level < levels; level++)
      n = 2 * (n / 3) + n % 3;
    return n;
  endfunction

  function automatic logic [W-1:0] sext14(input logic [13:0] x);
    return {{(W-14){x[13]}}, x};
  endfunction

  function automatic logic [W-1:0] sext12(input logic [11:0] x);
    return {{(W-12){x[11]}}, x};
  endfunction

  // BANK CLOCKS
  // The tree cut, the sum stage and the output registers load once a symbol.
  // Their readers take the value in the cycle after the load or hold it, and h
  // and d stay unchanged until the next symbol's sums are loaded.
  logic tree_clk;
  logic sum_clk;
  logic tree_valid;
  logic sum_valid;

  mrc_bank_gate u_gate_tree (
    .clk       (root_clk),
    .unit_clk  (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load_next (in_next),
    .gated_clk (tree_clk)
  );

  mrc_bank_gate u_gate_sum (
    .clk       (root_clk),
    .unit_clk  (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load_next (in_valid),
    .gated_clk (sum_clk)
  );

  // PARTIAL PRODUCTS
  localparam int Y_ROWS = 28;
  localparam int G_ROWS = 36;
  localparam int Y_CUT = rows_left(Y_ROWS, TREE_LEVELS);
  localparam int G_CUT = rows_left(G_ROWS, TREE_LEVELS);
  localparam logic [W-1:0] ROUND = W'(16);

  rows_t yi_rows;
  rows_t yq_rows;
  rows_t g_rows;

  always_comb begin
    yi_rows = '0;
    yi_rows = add_product(yi_rows, 0, sext14(h0_i), 14, sext12(d0_i), 12, 1'b0, ROUND);
    yi_rows = add_product(yi_rows, 7, sext14(h0_q), 14, sext12(d0_q), 12, 1'b0, '0);
    yi_rows = add_product(yi_rows, 14, sext14(h1_i), 14, sext12(d1_i), 12, 1'b0, '0);
    yi_rows = add_product(yi_rows, 21, sext14(h1_q), 14, sext12(d1_q), 12, 1'b0, '0);
    yi_rows = reduce(yi_rows, Y_ROWS, TREE_LEVELS);
  end

  always_comb begin
    yq_rows = '0;
    yq_rows = add_product(yq_rows, 0, sext14(h0_i), 14, sext12(d0_q), 12, 1'b0, ROUND);
    yq_rows = add_product(yq_rows, 7, sext14(h0_q), 14, sext12(d0_i), 12, 1'b1, '0);
    yq_rows = add_product(yq_rows, 14, sext14(h1_i), 14, sext12(d1_q), 12, 1'b0, '0);
    yq_rows = add_product(yq_rows, 21, sext14(h1_q), 14, sext12(d1_i), 12, 1'b1, '0);
    yq_rows = reduce(yq_rows, Y_ROWS, TREE_LEVELS);
  end

  always_comb begin
    g_rows = '0;
    g_rows = add_square(g_rows, 0, h0_i, ROUND);
    g_rows = add_square(g_rows, 9, h0_q, '0);
    g_rows = add_square(g_rows, 18, h1_i, '0);
    g_rows = add_square(g_rows, 27, h1_q, '0);
    g_rows = reduce(g_rows, G_ROWS, TREE_LEVELS);
  end

  // TREE CUT
  logic [Y_CUT-1:0][W-1:0] yi_cut;
  logic [Y_CUT-1:0][W-1:0] yq_cut;
  logic [G_CUT-1:0][W-1:0] g_cut;

  always_ff @(posedge tree_clk) begin
    yi_cut <= yi_rows[Y_CUT-1:0];
    yq_cut <= yq_rows[Y_CUT-1:0];
    g_cut <= g_rows[G_CUT-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      tree_valid <= 1'b0;
    else
      tree_valid <= in_valid;
  end

  // FINAL SUMS
  rows_t       yi_last;
  rows_t       yq_last;
  rows_t       g_last;
  logic [27:0] yi_sum;
  logic [27:0] yq_sum;
  logic [28:0] g_sum;

  always_comb begin
    yi_last = '0;
    yq_last = '0;
    g_last = '0;
    yi_last[Y_CUT-1:0] = yi_cut;
    yq_last[Y_CUT-1:0] = yq_cut;
    g_last[G_CUT-1:0] = g_cut;
    yi_last = reduce(yi_last, Y_CUT, 4);
    yq_last = reduce(yq_last, Y_CUT, 4);
    g_last = reduce(g_last, G_CUT, 4);
  end

  // Y plus rounding fits 28 bits and G plus rounding 29 bits. The bits below
  // the shift by 5 are dropped after the adders, the rounding constant being in
  // the sum. The 8-cycle table registers the two rows and adds them in the
  // saturation stage.
  logic [22:0] yi_q;
  logic [22:0] yq_q;
  logic [23:0] g_q;
  logic        g_over;                       // g saturates, registered in the 6-cycle table

  if (REG_OUTPUT) begin : g_rows_reg
    logic [1:0][27:0] yi_pair;
    logic [1:0][27:0] yq_pair;
    logic [1:0][28:0] g_pair;

    always_ff @(posedge sum_clk) begin
      yi_pair <= {yi_last[1][27:0], yi_last[0][27:0]};
      yq_pair <= {yq_last[1][27:0], yq_last[0][27:0]};
      g_pair <= {g_last[1][28:0], g_last[0][28:0]};
    end

    mrc_adder #(.W(28)) u_yi_sum (.a(yi_pair[0]), .b(yi_pair[1]), .cin(1'b0), .sum(yi_sum));
    mrc_adder #(.W(28)) u_yq_sum (.a(yq_pair[0]), .b(yq_pair[1]), .cin(1'b0), .sum(yq_sum));
    mrc_adder #(.W(29)) u_g_sum (.a(g_pair[0]), .b(g_pair[1]), .cin(1'b0), .sum(g_sum));

    assign yi_q = yi_sum[27:5];
    assign yq_q = yq_sum[27:5];
    assign g_q = g_sum[28:5];
    assign g_over = g_q[23:17] != '0;
  end else begin : g_sum_reg
    mrc_adder #(.W(28)) u_yi_sum (.a(yi_last[0][27:0]), .b(yi_last[1][27:0]), .cin(1'b0), .sum(yi_sum));
    mrc_adder #(.W(28)) u_yq_sum (.a(yq_last[0][27:0]), .b(yq_last[1][27:0]), .cin(1'b0), .sum(yq_sum));
    mrc_adder #(.W(29)) u_g_sum (.a(g_last[0][28:0]), .b(g_last[1][28:0]), .cin(1'b0), .sum(g_sum));

    always_ff @(posedge sum_clk) begin
      yi_q <= yi_sum[27:5];
      yq_q <= yq_sum[27:5];
      g_q <= g_sum[28:5];
      g_over <= g_sum[28:22] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= tree_valid;
  end

  // ROUND AND SATURATE
  function automatic logic [17:0] sat_signed(input logic [22:0] x);
    if (x[22:17] == {6{x[17]}})
      return x[17:0];
    else
      return x[22] ? 18'h20000 : 18'h1ffff;
  endfunction

  if (REG_OUTPUT) begin : g_output_reg
    logic output_clk;

    mrc_bank_gate u_gate_output (
      .clk       (root_clk),
      .unit_clk  (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .load_next (tree_valid),
      .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
      y_i <= sat_signed(yi_q);
      y_q <= sat_signed(yq_q);
      g <= g_over ? 18'h1ffff : {1'b0, g_q[16:0]};
    end

    always_ff @(posedge clk) begin
      if (rst)
        out_valid <= 1'b0;
      else
        out_valid <= sum_valid;
    end

    assign out_next = sum_valid;
  end else begin : g_output_wire
    assign y_i = sat_signed(yi_q);
    assign y_q = sat_signed(yq_q);
    assign g = g_over ? 18'h1ffff : {1'b0, g_q[16:0]};
    assign out_valid = sum_valid;
    assign out_next = tree_valid;
  end

endmodule

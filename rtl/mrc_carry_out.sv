// Carry out of a W-bit sum of two rows, as a tree with one module per level.
module mrc_carry_out #(
  parameter int W = 32
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  output logic         carry
);

  localparam int LEVELS = $clog2(W);

  function automatic int width_at(input int level);
    int n;
    n = W;
    for (int k = 0; k < level; k++)
      n = (n + 1) / 2;
    return n;
  endfunction

  logic [LEVELS:0][W-1:0] gen;
  logic [LEVELS:0][W-1:0] prop;

  assign gen[0] = a & b;
  assign prop[0] = a ^ b;

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    mrc_carry_pairs #(
      .N (width_at(k))
    ) u_pairs (
      .gen_in   (gen[k][width_at(k)-1:0]),
      .prop_in  (prop[k][width_at(k)-1:0]),
      .gen_out  (gen[k+1][width_at(k+1)-1:0]),
      .prop_out (prop[k+1][width_at(k+1)-1:0])
    );
    if (width_at(k + 1) < W) begin : g_unused
      assign gen[k+1][W-1:width_at(k+1)] = '0;
      assign prop[k+1][W-1:width_at(k+1)] = '0;
    end
  end

  assign carry = gen[LEVELS][0];

endmodule

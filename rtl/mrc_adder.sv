// Kogge-Stone adder with carry input.
module mrc_adder #(
  parameter int W = 32
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic         cin,
  output logic [W-1:0] sum
);

  // Each carry level is its own module. Logic synthesis maps one module at a
  // time, so it cannot fold the levels back into a ripple chain, which its
  // delay model rates as fast enough.
  localparam int LEVELS = $clog2(W);

  logic [LEVELS:0][W-1:0] gen;
  logic [LEVELS:0][W-1:0] prop;

  assign gen[0] = (a & b) | {{(W-1){1'b0}}, (a[0] ^ b[0]) & cin};
  assign prop[0] = a ^ b;

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    mrc_carry_level #(
      .W    (W),
      .SPAN (1 << k)
    ) u_level (
      .gen_in   (gen[k]),
      .prop_in  (prop[k]),
      .gen_out  (gen[k+1]),
      .prop_out (prop[k+1])
    );
  end

  assign sum = a ^ b ^ {gen[LEVELS][W-2:0], cin};

endmodule

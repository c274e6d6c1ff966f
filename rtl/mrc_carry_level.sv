// One level of a Kogge-Stone carry network.
module mrc_carry_level #(
  parameter int W = 32,
  parameter int SPAN = 1
) (
  input  logic [W-1:0] gen_in,
  input  logic [W-1:0] prop_in,
  output logic [W-1:0] gen_out,
  output logic [W-1:0] prop_out
);

  assign gen_out = gen_in | (prop_in & (gen_in << SPAN));
  assign prop_out = prop_in & (prop_in << SPAN);

endmodule

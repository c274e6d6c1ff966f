// Pairs of generate and propagate signals merged into one.
module mrc_carry_pairs #(
  parameter int N = 2
) (
  input  logic [N-1:0]         gen_in,
  input  logic [N-1:0]         prop_in,
  output logic [(N+1)/2-1:0]   gen_out,
  output logic [(N+1)/2-1:0]   prop_out
);

  always_comb begin
    for (int i = 0; i < (N + 1) / 2; i++) begin
      if (2 * i + 1 < N) begin
        gen_out[i] = gen_in[2*i+1] | (prop_in[2*i+1] & gen_in[2*i]);
        prop_out[i] = prop_in[2*i+1] & prop_in[2*i];
      end else begin
        gen_out[i] = gen_in[2*i];
        prop_out[i] = prop_in[2*i];
      end
    end
  end

endmodule

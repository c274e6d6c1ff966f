// Clock gate of one register bank, with its load condition registered beside it.
module mrc_bank_gate #(
  parameter bit RESET_LOAD = 1'b0            // load condition in the reset state
) (
  input  logic clk,                          // root clock, for the enable register
  input  logic unit_clk,                     // clock of the bank's unit
  input  logic rst,
  input  logic scan_en,
  input  logic load_next,                    // load condition of the next cycle
  output logic gated_clk
);

  logic load;

  // The enable register runs on the root clock, so that it follows its
  // condition while the unit's own gate is closed.
  always_ff @(posedge clk) begin
    if (rst)
      load <= RESET_LOAD;
    else
      load <= load_next;
  end

  // The registered enable lags the reset copy by one edge at entry and at
  // exit. The reset copy is added here, so the reset edges reach every flop.
  mrc_clock_gate u_clock_gate (
    .clk         (unit_clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule

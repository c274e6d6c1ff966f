`timescale 1ns/1ps

module xcheck_tb;

  localparam int Symbols  = 6;
  localparam int Preamble = 8;
  localparam int Samples  = 2 * Preamble + 2 * Symbols + 15;   // long enough for any N_HYP up to 16
  localparam int Timeout  = 5000;

  // PORTS AND DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic [39:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [35:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tuser;
  logic        m_axis_tlast;

  chiavari_mrc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

  always #2 clk = ~clk;

  // CHECKS
  int  errors = 0;
  int  edges_after_reset = -1;
  int  beats_out = 0;
  bit  done = 1'b0;

  always @(posedge clk) begin
    if (edges_after_reset >= 0) edges_after_reset++;
    else if (rst_n === 1'b0) edges_after_reset = 0;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats_out++;
      if (m_axis_tuser === 1'b1 && m_axis_tlast === 1'b1) done = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (edges_after_reset >= 2) begin
      // Icarus gives a wrong $isunknown on a concatenation, so the X test is a reduction
      if ((^{s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, scan_out}) === 1'bx) begin
        errors++;
        if (errors <= 10)
          $display("XCHECK FAIL %0t: s_axis_tready %b m_axis_tvalid %b m_axis_tuser %b m_axis_tlast %b scan_out %b",
                   $time, s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, scan_out);
      end
      if (m_axis_tvalid === 1'b1 && (^m_axis_tdata) === 1'bx) begin
        errors++;
        if (errors <= 10) $display("XCHECK FAIL %0t: m_axis_tdata %h while valid", $time, m_axis_tdata);
      end
    end
  end

  // STIMULUS
  task automatic send(input logic tuser, input logic tlast, input logic [39:0] data);
    s_axis_tvalid <= 1'b1;
    s_axis_tuser  <= tuser;
    s_axis_tlast  <= tlast;
    s_axis_tdata  <= data;
    @(posedge clk);
    while (s_axis_tready !== 1'b1) @(posedge clk);
    s_axis_tvalid <= 1'b0;
    s_axis_tdata  <= '0;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    send(1'b1, 1'b0, {8'h00, 4'h0, 12'(Symbols), 16'h0000});
    send(1'b1, 1'b0, {8'h01, 32'hB4E2_71C8});
    send(1'b1, 1'b0, {8'h04, 32'h0000_0001});
    for (int i = 0; i < Samples; i++)
      send(1'b0, i == Samples - 1, {8'($urandom), $urandom});
  end

  // BACKPRESSURE AND END
  initial begin
    for (int cycle = 0; cycle < Timeout; cycle++) begin
      @(posedge clk);
      m_axis_tready <= (cycle % 3) != 0;
      if (done) break;
    end
    repeat (8) @(posedge clk);
    if (!done) begin
      errors++;
      $display("XCHECK FAIL no status record within %0d cycles, %0d beats out", Timeout, beats_out);
    end
    if (beats_out != Symbols + 4) begin
      errors++;
      $display("XCHECK FAIL %0d output beats, expected %0d", beats_out, Symbols + 4);
    end
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d errors", errors);
    $finish;
  end

endmodule

// Two-slot skid buffer behind the sample input port.
module mrc_axis_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst,
  input  logic [39:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic [39:0] beat_data,
  output logic        beat_user,
  output logic        beat_last,
  output logic        beat_valid,
  input  logic        beat_ready
);

  logic [41:0] slot [2];   // {tlast, tuser, tdata}
  logic        accepted;   // port transfer at the last edge
  logic [1:0]  stored;     // beats held, not counting the one just accepted
  logic [1:0]  stored_next;
  logic        write_base;
  logic        write_ptr;
  logic        read_ptr;
  logic        pop;

  // SLOT WRITE
  // A slot is loaded whenever s_axis_tready is high, with or without a beat, to keep
  // s_axis_tvalid out of the data path. The slot at write_ptr is free in that case.
  assign write_ptr = write_base ^ accepted;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (s_axis_tready && write_ptr == i[0]) begin
        slot[i] <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
      end
    end
  end

  // accepted needs no reset because s_axis_tready is low throughout reset.
  always_ff @(posedge clk) begin
    accepted <= s_axis_tvalid & s_axis_tready;
  end

  // READ SIDE
  assign beat_valid = (stored != 2'd0 || accepted) && !rst;
  assign {beat_last, beat_user, beat_data} = slot[read_ptr];
  assign pop = beat_valid & beat_ready;

  // OCCUPANCY
  assign stored_next = stored + {1'b0, accepted} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= 2'd0;
      write_base <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      stored <= stored_next;
      write_base <= write_ptr;
      read_ptr <= read_ptr ^ pop;
    end
  end

  // READY
  // A beat may arrive in every cycle that s_axis_tready is high, so the current
  // s_axis_tready stands in for the next accepted bit.
  always_ff @(posedge clk) begin
    s_axis_tready <= rst_n & ~rst & (stored_next + {1'b0, s_axis_tready} <= 2'd1);
  end

endmodule

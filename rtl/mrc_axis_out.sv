// Output FIFO with a registered stream port and a skid stage.
module mrc_axis_out #(
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [35:0]                push_data,
  input  logic                       push_user,
  input  logic                       push_last,
  input  logic                       push_valid,
  output logic [$clog2(DEPTH+1)-1:0] free_count,
  output logic [35:0]                m_axis_tdata,
  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready,
  output logic                       m_axis_tuser,
  output logic                       m_axis_tlast
);

  localparam int SLOTS = DEPTH - 2;   // the skid and output registers hold the other two
  localparam int PTR_W = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [SLOTS-1:0][37:0] slot;     // {last, user, data}, one register per slot
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   write_ptr_next;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] held;           // entries in slot
  logic [37:0]        head;
  logic               pop;
  logic [37:0]        skid;
  logic               skid_valid;
  logic [37:0]        next_beat;
  logic               next_valid;
  logic [37:0]        out_beat;
  logic [37:0]        ready_beat;
  logic [37:0]        stall_beat;
  logic               sent;

  // FIFO
  // Entries move on as long as the skid register is empty, which does not depend on
  // m_axis_tready.
  assign head = slot[read_ptr];
  assign pop = held != '0 && !skid_valid;

  always_comb begin
    write_ptr_next = write_ptr;
    if (rst)
      write_ptr_next = '0;
    else if (push_valid)
      write_ptr_next = (write_ptr == PTR_W'(SLOTS - 1)) ? '0 : write_ptr + 1'b1;
  end

  always_ff @(posedge clk) begin
    write_ptr <= write_ptr_next;
  end

  // Each slot is clocked while the write pointer rests on it, and keeps its
  // write multiplexer, because a push is known only in its own cycle.
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic slot_clk;

    mrc_bank_gate #(
      .RESET_LOAD (k == 0)
    ) u_gate_slot (
      .clk       (clk),
      .unit_clk  (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .load_next (write_ptr_next == PTR_W'(k)),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (push_valid && write_ptr == PTR_W'(k)) begin
        slot[k] <= {push_last, push_user, push_data};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      held <= '0;
    end else begin
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(SLOTS - 1)) ? '0 : read_ptr + 1'b1;
      end
      held <= held + COUNT_W'(push_valid) - COUNT_W'(pop);
    end
  end

  // SKID STAGE
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= ~m_axis_tready & (skid_valid | (pop & m_axis_tvalid));
    end
  end

  // OUTPUT REGISTER
  // Both candidates are formed from registers, so m_axis_tready only selects one.
  assign next_valid = skid_valid | pop;
  assign next_beat = skid_valid ? skid : head;
  assign ready_beat = next_valid ? next_beat : out_beat;
  assign stall_beat = (next_valid && !m_axis_tvalid) ? next_beat : out_beat;

  always_ff @(posedge clk) begin
    out_beat[35:0] <= m_axis_tready ? ready_beat[35:0] : stall_beat[35:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_beat[37:36] <= 2'b00;
    end else begin
      out_beat[37:36] <= m_axis_tready ? ready_beat[37:36] : stall_beat[37:36];
    end
  end

  always_ff @(posedge clk) begin
    m_axis_tvalid <= m_axis_tready ? (rst_n & ~rst & next_valid) : (rst_n & ~rst & (m_axis_tvalid | next_valid));
  end

  assign {m_axis_tlast, m_axis_tuser, m_axis_tdata} = out_beat;

  // FREE COUNT
  // An output transfer is counted one cycle late, from a register, to keep
  // m_axis_tready out of the counter.
  always_ff @(posedge clk) begin
    sent <= m_axis_tvalid & m_axis_tready;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= COUNT_W'(DEPTH);
    end else begin
      free_count <= free_count - COUNT_W'(push_valid) + COUNT_W'(sent);
    end
  end

endmodule

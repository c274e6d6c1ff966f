// Sample ring that replays the on-time samples of the payload.
module mrc_history #(
  parameter int N_HYP = 8,
  parameter int DEPTH = N_HYP
) (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        wr_valid,
  input  logic [39:0] wr_data,
  output logic        wr_ready,
  input  logic        seek_valid,
  input  logic [6:0]  seek_index,
  output logic        rd_valid,
  output logic [39:0] rd_data,
  input  logic        rd_ready
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [DEPTH-1:0][39:0]   sample;      // one register per slot, each on its own gated clock
  logic [PTR_W-1:0]         write_ptr;
  logic [PTR_W-1:0]         write_ptr_next;
  logic [PTR_W-1:0]         read_ptr;
  logic [6:0]               written;     // samples since clear, used up to the seek
  logic                     replaying;
  logic signed [6:0]        distance;    // samples written minus index of the next sample to fetch
  logic signed [6:0]        seek_back;
  logic signed [6:0]        seek_slot;
  logic signed [6:0]        step_slot;
  logic                     write;
  logic                     fetch;
  logic                     pop;

  // RING WRITE
  assign wr_ready = !replaying || distance < 7'(DEPTH);
  assign write = wr_valid & wr_ready;

  always_comb begin
    write_ptr_next = write_ptr;
    if (rst || clear)
      write_ptr_next = '0;
    else if (write)
      write_ptr_next = (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
  end

  always_ff @(posedge clk) begin
    write_ptr <= write_ptr_next;
  end

  // Each slot is clocked while the write pointer rests on it, and keeps its
  // write multiplexer, because a write is known only in its own cycle.
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic slot_clk;

    mrc_bank_gate #(
      .RESET_LOAD (k == 0)
    ) u_gate_slot (
      .clk       (root_clk),
      .unit_clk  (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .load_next (write_ptr_next == PTR_W'(k)),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (write && write_ptr == PTR_W'(k)) begin
        sample[k] <= wr_data;
      end
    end
  end

  // SEEK
  // The slot of sample j lies seek_back slots behind write_ptr. seek_back is -1 when
  // j is the sample after next.
  assign seek_back = signed'(written - seek_index);
  assign seek_slot = 7'(write_ptr) - seek_back;
  assign step_slot = 7'(read_ptr) + 7'(2);

  // FETCH INTO THE OUTPUT REGISTER
  assign pop = rd_valid & rd_ready;
  assign fetch = replaying && distance > 0 && (!rd_valid || rd_ready);

  always_ff @(posedge clk) begin
    if (fetch) begin
      rd_data <= sample[read_ptr];
    end
  end

  // POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      written <= '0;
      replaying <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      if (write) begin
        written <= written + 1'b1;
      end

      if (seek_valid) begin
        replaying <= 1'b1;
        distance <= seek_back + 7'(write);
        if (seek_slot < 0) begin
          read_ptr <= PTR_W'(seek_slot + 7'(DEPTH));
        end else if (seek_slot >= 7'(DEPTH)) begin
          read_ptr <= PTR_W'(seek_slot - 7'(DEPTH));
        end else begin
          read_ptr <= PTR_W'(seek_slot);
        end
      end else if (replaying) begin
        distance <= distance + 7'(write) - (fetch ? 7'(2) : 7'(0));
        if (fetch) begin
          read_ptr <= (step_slot >= 7'(DEPTH)) ? PTR_W'(step_slot - 7'(DEPTH)) : PTR_W'(step_slot);
        end
      end

      if (fetch) begin
        rd_valid <= 1'b1;
      end else if (pop) begin
        rd_valid <= 1'b0;
      end
    end
  end

endmodule

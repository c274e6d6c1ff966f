// Configuration registers, packet control, symbol schedule and status record.
module mrc_config #(
  parameter int N_HYP = 8,
  parameter int SYM_CYCLES = 6,
  parameter int OUT_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        status_clk,            // gated clock of the energy sums

  // Input beats
  input  logic [39:0] beat_data,
  input  logic        beat_user,
  input  logic        beat_last,
  input  logic        beat_valid,
  output logic        beat_ready,

  // Register fields
  output logic [1:0]  modulation,            // reserved code mapped to QPSK
  output logic [3:0]  llr_shift,
  output logic [3:0]  mu,
  output logic [3:0]  kp,
  output logic [3:0]  ki,
  output logic        pll_en,

  // Correlator
  output logic        corr_start,
  output logic [63:0] pattern,
  output logic [1:0]  plen,                  // reserved code mapped to L = 8
  output logic [15:0] threshold,
  output logic        corr_valid,
  input  logic        corr_done,
  input  logic [3:0]  best_hyp,
  input  logic        lock,

  // Sample history
  output logic        hist_clear,
  output logic        hist_wr_valid,
  input  logic        hist_wr_ready,
  output logic [39:0] sample_data,           // to the correlator and the history
  output logic        hist_seek_valid,
  output logic [6:0]  hist_seek_index,
  input  logic        hist_rd_valid,
  output logic        hist_rd_ready,

  // Derotators
  output logic        rot_clear,
  output logic        rot_start,
  output logic        rot_phase_select,      // use_previous one cycle ahead
  input  logic        rot_theta_valid,
  input  logic        rot_d_valid,

  // Decision loop
  output logic        h_load,
  output logic        decide_next,
  output logic        sym_start,
  input  logic        dec_valid,
  input  logic [17:0] g,
  input  logic        err_valid,
  input  logic [16:0] err_term,
  input  logic        llr_valid,
  input  logic [35:0] llr_beat,
  input  logic [13:0] h0_i,
  input  logic [13:0] h0_q,
  input  logic [13:0] h1_i,
  input  logic [13:0] h1_q,

  // Output FIFO
  output logic [35:0] push_data,
  output logic        push_user,
  output logic        push_last,
  output logic        push_valid,
  input  logic [$clog2(OUT_DEPTH+1)-1:0] free_count,

  // Clock gate enables
  output logic        en_correlator,
  output logic        en_history,
  output logic        en_derotator,
  output logic        en_loop,
  output logic        en_status
);

  localparam int COUNT_W = $clog2(OUT_DEPTH + 1);

  // CONFIGURATION REGISTERS
  logic [1:0]  reg_mod;
  logic [1:0]  reg_plen;
  logic [11:0] reg_nsym;
  logic [31:0] reg_pattern0;
  logic [31:0] reg_pattern1;
  logic [3:0]  reg_mu;
  logic [3:0]  reg_kp;
  logic [3:0]  reg_ki;
  logic        reg_pll_en;
  logic [3:0]  reg_llr_shift;
  logic [15:0] reg_threshold;
  logic        write_enable;
  logic [7:0]  write_address;

  assign write_address = beat_data[39:32];

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_mod <= 2'd0;
      reg_plen <= 2'd0;
      reg_nsym <= 12'd0;
      reg_pattern0 <= 32'd0;
      reg_pattern1 <= 32'd0;
      reg_mu <= 4'd5;
      reg_kp <= 4'd6;
      reg_ki <= 4'd12;
      reg_pll_en <= 1'b1;
      reg_llr_shift <= 4'd4;
      reg_threshold <= 16'd0;
    end else if (write_enable) begin
      case (write_address)
        8'h00: begin
          reg_mod <= beat_data[1:0];
          reg_plen <= beat_data[3:2];
          reg_nsym <= beat_data[27:16];
        end
        8'h01: reg_pattern0 <= beat_data[31:0];
        8'h02: reg_pattern1 <= beat_data[31:0];
        8'h03: begin
          reg_mu <= beat_data[3:0];
          reg_kp <= beat_data[7:4];
          reg_ki <= beat_data[11:8];
          reg_pll_en <= beat_data[12];
          reg_llr_shift <= beat_data[19:16];
        end
        8'h04: reg_threshold <= beat_data[15:0];
        default: ;
      endcase
    end
  end

  assign modulation = (reg_mod == 2'd3) ? 2'd0 : reg_mod;
  assign plen = (reg_plen == 2'd3) ? 2'd0 : reg_plen;
  assign pattern = {reg_pattern1, reg_pattern0};
  assign threshold = reg_threshold;
  assign mu = reg_mu;
  assign kp = reg_kp;
  assign ki = reg_ki;
  assign pll_en = reg_pll_en;
  assign llr_shift = reg_llr_shift;

  // PACKET STATE
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] DROP = 4'd1;
  localparam logic [3:0] CONFIG = 4'd2;
  localparam logic [3:0] SETUP = 4'd3;
  localparam logic [3:0] SEARCH = 4'd4;
  localparam logic [3:0] DECIDE = 4'd5;
  localparam logic [3:0] PAYLOAD = 4'd6;
  localparam logic [3:0] STATUS = 4'd7;
  localparam logic [3:0] DRAIN = 4'd8;

  logic [3:0] state;
  logic [3:0] state_next;

  // S and the last search sample differ from N_HYP - 1 by even amounts, so bit 0 of
  // both is a constant and only the upper bits are stored.
  localparam logic SIZE_BIT0 = 1'((N_HYP - 1) % 2);

  // Packet sizes, fixed in SETUP
  logic [13:1] total;                        // S without bit 0
  logic [13:1] last_search;                  // N_HYP + 2L - 3 without bit 0
  logic [13:0] last_needed;                  // last on-time payload sample
  logic [6:0]  twice_length;                 // 2L
  logic [12:0] symbols;                      // N

  // Input progress
  logic [13:0] sample_index;                 // next sample of the packet
  logic [13:0] sample_following;             // sample_index + 1
  logic        ended;                        // early tlast, the rest is zero
  logic        complete;                     // every sample taken or zero-filled
  logic        at_last_search;               // sample_index == last_search
  logic        at_last_sample;               // sample_index == S - 1
  logic        at_total;                     // sample_index == S
  logic        take_beat;
  logic        take_zero;
  logic        take_sample;
  logic        header_beat;

  // Flags
  logic flag_cfg_in_samples;
  logic flag_tlast_early;
  logic flag_tlast_late;
  logic flag_mod_reserved;
  logic flag_plen_reserved;
  logic flag_dropped;

  assign header_beat = beat_user && write_address == 8'h00;
  assign complete = ended || at_total;

  // INPUT ROUTING
  // Search samples go to the correlator and the history together. Payload
  // samples go to the history only up to the last on-time sample that a symbol
  // uses, and later ones are taken and dropped.
  logic payload_write;                       // sample_index <= last_needed in the payload

  always_comb begin
    beat_ready = 1'b0;
    write_enable = 1'b0;
    take_zero = 1'b0;
    case (state)
      IDLE: begin
        beat_ready = 1'b1;
        write_enable = beat_valid && header_beat;
      end
      DROP, DRAIN: beat_ready = 1'b1;
      CONFIG: begin
        beat_ready = beat_user;
        write_enable = beat_valid && beat_user;
      end
      SEARCH: begin
        beat_ready = !ended;
        take_zero = ended;
      end
      PAYLOAD: begin
        beat_ready = !ended && !at_total && (!payload_write || hist_wr_ready);
        take_zero = ended && payload_write && hist_wr_ready;
      end
      default: ;
    endcase
  end

  assign take_beat = beat_valid && beat_ready && (state == SEARCH || state == PAYLOAD);
  assign take_sample = take_beat || take_zero;
  assign sample_data = ended ? 40'd0 : beat_data;

  // The search case of take_sample is written out, so that the payload terms of
  // beat_ready stay off the paths into the correlator and the history.
  assign corr_valid = state == SEARCH && (beat_valid || ended);
  assign hist_wr_valid = corr_valid || (state == PAYLOAD && take_sample && payload_write);

  // PAYLOAD SCHEDULE
  logic [12:0]        rotations_left;        // symbols not yet derotated
  logic [1:0]         phase_lag;             // derotations ahead of the oscillator updates
  logic [1:0]         loop_lag;              // derotations not yet started in the loop
  logic [12:0]        started;               // symbols started in the loop
  logic [12:0]        pushed;                // LLR beats pushed
  logic [12:0]        finished;              // error energies added
  logic               rot_allowed;           // rot_start but for the history handshake
  logic               d_ready;
  logic [3:0]         spacing;
  logic [COUNT_W-1:0] reserved;
  logic               loop_done;
  logic [1:0]         phase_lag_next;
  logic [1:0]         loop_lag_next;
  logic               rotations_more;

  // A symbol is derotated once its sample is held, the symbol before it has
  // entered the loop, and the phase update of two symbols back is in. If the
  // update of the symbol just before has also landed, the previous phase is used.
  // Both conditions are registered from next-state values, because their
  // compares and the fanout into the derotators do not fit in one cycle.
  assign rot_start = rot_allowed && hist_rd_valid;
  assign hist_rd_ready = rot_start;

  assign phase_lag_next = phase_lag + 2'(rot_start) - 2'(rot_theta_valid);
  assign loop_lag_next = loop_lag + 2'(rot_start) - 2'(sym_start);
  assign rotations_more = rot_start ? rotations_left != 13'd1 : rotations_left != 13'd0;
  assign rot_phase_select = phase_lag_next == 2'd0;

  // A symbol enters the loop SYM_CYCLES after the last one, once derotated and
  // with an output entry free for its LLR beat
  assign sym_start = state == PAYLOAD && (d_ready || rot_d_valid) && spacing == 4'd0 && started != symbols
                     && free_count > reserved;

  assign loop_done = pushed == symbols && finished == symbols;

  always_ff @(posedge clk) begin
    if (rst || state == SETUP) begin
      rotations_left <= {1'b0, reg_nsym};
      phase_lag <= '0;
      loop_lag <= '0;
      rot_allowed <= 1'b0;
      started <= '0;
      pushed <= '0;
      finished <= '0;
      d_ready <= 1'b0;
      spacing <= '0;
      reserved <= '0;
    end else begin
      if (rot_start)
        rotations_left <= rotations_left - 13'd1;
      phase_lag <= phase_lag_next;
      loop_lag <= loop_lag_next;
      rot_allowed <= state_next == PAYLOAD && rotations_more && loop_lag_next == 2'd0 && !phase_lag_next[1];
      if (sym_start)
        started <= started + 13'd1;
      if (llr_valid)
        pushed <= pushed + 13'd1;
      if (err_valid)
        finished <= finished + 13'd1;
      d_ready <= (d_ready || rot_d_valid) && !sym_start;
      if (sym_start)
        spacing <= 4'(SYM_CYCLES - 1);
      else if (spacing != 4'd0)
        spacing <= spacing - 4'd1;
      reserved <= reserved + COUNT_W'(sym_start) - COUNT_W'(llr_valid);
    end
  end

  // STATE MACHINE
  logic [1:0] status_beat;
  logic       status_push;

  assign status_push = state == STATUS && free_count != '0;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (beat_valid && header_beat)
          state_next = beat_last ? SETUP : CONFIG;
        else if (beat_valid && !beat_last)
          state_next = DROP;
      end
      DROP: begin
        if (beat_valid && beat_last)
          state_next = IDLE;
      end
      CONFIG: begin
        if (beat_valid && (!beat_user || beat_last))
          state_next = SETUP;
      end
      SETUP: state_next = SEARCH;
      SEARCH: begin
        if (take_sample && at_last_search)
          state_next = DECIDE;
      end
      DECIDE: begin
        if (corr_done)
          state_next = PAYLOAD;
      end
      PAYLOAD: begin
        if (complete && loop_done)
          state_next = STATUS;
      end
      STATUS: begin
        if (status_push && status_beat == 2'd3)
          state_next = flag_tlast_late ? DRAIN : IDLE;
      end
      DRAIN: begin
        if (beat_valid && beat_last)
          state_next = IDLE;
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      state <= IDLE;
    else
      state <= state_next;
  end

  // PACKET SIZES
  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      twice_length <= 7'd16 << plen;
      symbols <= {1'b0, reg_nsym};
      total <= 13'((N_HYP - 1) / 2) + (13'd8 << plen) + {1'b0, reg_nsym};
      last_search <= 13'((N_HYP - 3) / 2) + (13'd8 << plen);
    end
    if (state == DECIDE && corr_done)
      last_needed <= 14'(best_hyp) + 14'(twice_length) + {1'b0, symbols} + {1'b0, symbols} - 14'd2;
  end

  // SAMPLE COUNT AND FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_index <= '0;
      sample_following <= 14'd1;
      ended <= 1'b0;
      flag_cfg_in_samples <= 1'b0;
      flag_tlast_early <= 1'b0;
      flag_tlast_late <= 1'b0;
      flag_mod_reserved <= 1'b0;
      flag_plen_reserved <= 1'b0;
    end else begin
      if (state == IDLE && beat_valid && header_beat) begin
        ended <= beat_last;
        flag_cfg_in_samples <= 1'b0;
        flag_tlast_early <= beat_last;
        flag_tlast_late <= 1'b0;
      end
      if (state == CONFIG && beat_valid && beat_user && beat_last) begin
        ended <= 1'b1;
        flag_tlast_early <= 1'b1;
      end
      if (state == SETUP) begin
        sample_index <= '0;
        sample_following <= 14'd1;
        at_last_search <= 1'b0;
        at_last_sample <= 1'b0;
        at_total <= 1'b0;
        flag_mod_reserved <= reg_mod == 2'd3;
        flag_plen_reserved <= reg_plen == 2'd3;
      end
      // The increment and the compares of the count are formed a cycle ahead from
      // sample_following, which keeps them off the paths from the input handshake
      // into the correlator and the history.
      if (take_sample) begin
        sample_index <= sample_following;
        sample_following <= sample_following + 14'd1;
        at_last_search <= sample_following == {last_search, SIZE_BIT0};
        at_last_sample <= sample_following == {total, SIZE_BIT0} - 14'd1;
        at_total <= sample_following == {total, SIZE_BIT0};
      end

      // The count stands at last_search + 1 throughout the decision, so that
      // sample_index <= last_needed reduces to H + 2N >= N_HYP there.
      if (state == DECIDE && corr_done)
        payload_write <= 14'(best_hyp) + {symbols, 1'b0} >= 14'(N_HYP);
      else if (state == PAYLOAD && take_sample)
        payload_write <= sample_following <= last_needed;

      if (take_beat) begin
        if (beat_user)
          flag_cfg_in_samples <= 1'b1;
        if (beat_last && !at_last_sample) begin
          ended <= 1'b1;
          flag_tlast_early <= 1'b1;
        end
        if (!beat_last && at_last_sample)
          flag_tlast_late <= 1'b1;
      end
    end
  end

  // Drops in idle are reported in the next status record
  always_ff @(posedge clk) begin
    if (rst)
      flag_dropped <= 1'b0;
    else if ((state == IDLE && beat_valid && !header_beat) || (state == DROP && beat_valid))
      flag_dropped <= 1'b1;
    else if (status_push && status_beat == 2'd1)
      flag_dropped <= 1'b0;
  end

  // DECISION
  logic [3:0] hypothesis;
  logic       locked;

  assign corr_start = state == SETUP;
  assign hist_clear = state == SETUP;
  assign hist_seek_valid = state == DECIDE && corr_done;
  assign hist_seek_index = 7'(best_hyp) + twice_length;
  assign h_load = state == DECIDE && corr_done;
  assign decide_next = state_next == DECIDE;
  assign rot_clear = state == DECIDE && corr_done;

  always_ff @(posedge clk) begin
    if (state == DECIDE && corr_done) begin
      hypothesis <= best_hyp;
      locked <= lock;
    end
  end

  // ENERGY SUMS
  // Each sum adds in its low 18 bits and moves the carry into the upper bits one
  // cycle later, which the status record is far enough behind to allow. g is
  // taken into a register of its own first because it arrives late from the combiner.
  logic [31:0] signal_energy;
  logic [31:0] error_energy;
  logic        signal_carry;
  logic        error_carry;
  logic [18:0] signal_low;
  logic [18:0] error_low;
  logic [17:0] energy_g;
  logic        energy_g_valid;

  assign signal_low = {1'b0, signal_energy[17:0]} + (energy_g_valid ? {1'b0, energy_g} : 19'd0);
  assign error_low = {1'b0, error_energy[17:0]} + (err_valid ? {2'b0, err_term} : 19'd0);

  always_ff @(posedge status_clk) begin
    if (rst || state == SETUP) begin
      signal_energy <= '0;
      error_energy <= '0;
      signal_carry <= 1'b0;
      error_carry <= 1'b0;
      energy_g_valid <= 1'b0;
    end else begin
      signal_energy <= {signal_energy[31:18] + 14'(signal_carry), signal_low[17:0]};
      signal_carry <= signal_low[18];
      error_energy <= {error_energy[31:18] + 14'(error_carry), error_low[17:0]};
      error_carry <= error_low[18];
      energy_g_valid <= dec_valid;
    end
    energy_g <= g;
  end

  // STATUS RECORD
  always_ff @(posedge clk) begin
    if (rst || state != STATUS)
      status_beat <= 2'd0;
    else if (status_push)
      status_beat <= status_beat + 2'd1;
  end

  always_comb begin
    case (status_beat)
      2'd0:    push_data = {3'd0, locked, hypothesis, h0_q, h0_i};
      2'd1:    push_data = {2'd0, flag_dropped, flag_plen_reserved, flag_mod_reserved, flag_tlast_late,
                            flag_tlast_early, flag_cfg_in_samples, h1_q, h1_i};
      2'd2:    push_data = {4'd0, signal_energy};
      default: push_data = {4'd0, error_energy};
    endcase
    if (!status_push)
      push_data = llr_beat;
  end

  assign push_valid = llr_valid || status_push;
  assign push_user = status_push;
  assign push_last = status_push && status_beat == 2'd3;

  // CLOCK ENABLES
  // Each group runs while the logic is in reset so that its flops are cleared
  assign en_correlator = rst || state == SETUP || state == SEARCH || state == DECIDE;
  assign en_history = rst || state == SETUP || state == SEARCH || state == DECIDE || state == PAYLOAD;
  assign en_derotator = rst || rot_clear || state == PAYLOAD;
  assign en_loop = rst || h_load || state == PAYLOAD;
  assign en_status = rst || state == SETUP || state == PAYLOAD;

endmodule

// Two-antenna maximum-ratio-combining receiver for Bluetooth HDT packets.
module chiavari_mrc #(
  parameter int N_HYP = mrc_pkg::N_HYP,
  parameter int SYM_CYCLES = `MRC_SYM_CYCLES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [39:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic [35:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast
);

  localparam int OUT_DEPTH = 8;

  // The chains are stitched in the layout
  assign scan_out = '0;

  // RESET
  logic rst_n_q;
  logic rst;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = ~rst_n_q;

  // CLOCK GATES
  logic en_correlator;
  logic en_history;
  logic en_derotator;
  logic en_loop;
  logic en_status;
  logic correlator_clk;
  logic history_clk;
  logic derotator0_clk;
  logic derotator1_clk;
  logic loop_clk;
  logic status_clk;

  mrc_clock_gate u_gate_correlator (
    .clk         (clk),
    .enable      (en_correlator),
    .test_enable (scan_en),
    .gated_clk   (correlator_clk)
  );

  mrc_clock_gate u_gate_history (
    .clk         (clk),
    .enable      (en_history),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  mrc_clock_gate u_gate_derotator0 (
    .clk         (clk),
    .enable      (en_derotator),
    .test_enable (scan_en),
    .gated_clk   (derotator0_clk)
  );

  mrc_clock_gate u_gate_derotator1 (
    .clk         (clk),
    .enable      (en_derotator),
    .test_enable (scan_en),
    .gated_clk   (derotator1_clk)
  );

  mrc_clock_gate u_gate_loop (
    .clk         (clk),
    .enable      (en_loop),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  mrc_clock_gate u_gate_status (
    .clk         (clk),
    .enable      (en_status),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // INPUT STAGE
  logic [39:0] beat_data;
  logic        beat_user;
  logic        beat_last;
  logic        beat_valid;
  logic        beat_ready;

  mrc_axis_in u_axis_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst           (rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready)
  );

  // CONFIGURATION AND PACKET CONTROL
  logic [1:0]  modulation;
  logic [3:0]  llr_shift;
  logic [3:0]  mu;
  logic [3:0]  kp;
  logic [3:0]  ki;
  logic        pll_en;
  logic        corr_start;
  logic [63:0] pattern;
  logic [1:0]  plen;
  logic [15:0] threshold;
  logic        corr_valid;
  logic        corr_done;
  logic [3:0]  best_hyp;
  logic        lock;
  logic [13:0] init0_i;
  logic [13:0] init0_q;
  logic [13:0] init1_i;
  logic [13:0] init1_q;
  logic        hist_clear;
  logic        hist_wr_valid;
  logic        hist_wr_ready;
  logic [39:0] sample_data;
  logic        hist_seek_valid;
  logic [6:0]  hist_seek_index;
  logic        hist_rd_valid;
  logic [39:0] hist_rd_data;
  logic        hist_rd_ready;
  logic        rot_clear;
  logic        rot_start;
  logic        rot_phase_select;
  logic        rot_theta_valid;
  logic        rot_d_valid;
  logic        h_load;
  logic        decide_next;
  logic        sym_start;
  logic        dec_valid;
  logic [17:0] g;
  logic        err_valid;
  logic [16:0] err_term;
  logic        llr_valid;
  logic [35:0] llr_beat;
  logic [13:0] h0_i;
  logic [13:0] h0_q;
  logic [13:0] h1_i;
  logic [13:0] h1_q;
  logic [35:0] push_data;
  logic        push_user;
  logic        push_last;
  logic        push_valid;
  logic [$clog2(OUT_DEPTH+1)-1:0] free_count;

  mrc_config #(
    .N_HYP      (N_HYP),
    .SYM_CYCLES (SYM_CYCLES),
    .OUT_DEPTH  (OUT_DEPTH)
  ) u_config (
    .clk              (clk),
    .rst              (rst),
    .status_clk       (status_clk),
    .beat_data        (beat_data),
    .beat_user        (beat_user),
    .beat_last        (beat_last),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .modulation       (modulation),
    .llr_shift        (llr_shift),
    .mu               (mu),
    .kp               (kp),
    .ki               (ki),
    .pll_en           (pll_en),
    .corr_start       (corr_start),
    .pattern          (pattern),
    .plen             (plen),
    .threshold        (threshold),
    .corr_valid       (corr_valid),
    .corr_done        (corr_done),
    .best_hyp         (best_hyp),
    .lock             (lock),
    .hist_clear       (hist_clear),
    .hist_wr_valid    (hist_wr_valid),
    .hist_wr_ready    (hist_wr_ready),
    .sample_data      (sample_data),
    .hist_seek_valid  (hist_seek_valid),
    .hist_seek_index  (hist_seek_index),
    .hist_rd_valid    (hist_rd_valid),
    .hist_rd_ready    (hist_rd_ready),
    .rot_clear        (rot_clear),
    .rot_start        (rot_start),
    .rot_phase_select (rot_phase_select),
    .rot_theta_valid  (rot_theta_valid),
    .rot_d_valid      (rot_d_valid),
    .h_load           (h_load),
    .decide_next      (decide_next),
    .sym_start        (sym_start),
    .dec_valid        (dec_valid),
    .g                (g),
    .err_valid        (err_valid),
    .err_term         (err_term),
    .llr_valid        (llr_valid),
    .llr_beat         (llr_beat),
    .h0_i             (h0_i),
    .h0_q             (h0_q),
    .h1_i             (h1_i),
    .h1_q             (h1_q),
    .push_data        (push_data),
    .push_user        (push_user),
    .push_last        (push_last),
    .push_valid       (push_valid),
    .free_count       (free_count),
    .en_correlator    (en_correlator),
    .en_history       (en_history),
    .en_derotator     (en_derotator),
    .en_loop          (en_loop),
    .en_status        (en_status)
  );

  // SEARCH AND HISTORY
  mrc_correlator #(
    .N_HYP (N_HYP)
  ) u_correlator (
    .clk       (correlator_clk),
    .rst       (rst),
    .start     (corr_start),
    .pattern   (pattern),
    .plen      (plen),
    .mode      (modulation),
    .threshold (threshold),
    .in_valid  (corr_valid),
    .in_data   (sample_data),
    .done      (corr_done),
    .best_hyp  (best_hyp),
    .lock      (lock),
    .h0_i      (init0_i),
    .h0_q      (init0_q),
    .h1_i      (init1_i),
    .h1_q      (init1_q)
  );

  mrc_history #(
    .N_HYP (N_HYP)
  ) u_history (
    .clk        (history_clk),
    .root_clk   (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .clear      (hist_clear),
    .wr_valid   (hist_wr_valid),
    .wr_data    (sample_data),
    .wr_ready   (hist_wr_ready),
    .seek_valid (hist_seek_valid),
    .seek_index (hist_seek_index),
    .rd_valid   (hist_rd_valid),
    .rd_data    (hist_rd_data),
    .rd_ready   (hist_rd_ready)
  );

  // DEROTATORS
  // Both run in step, so the handshakes of the second are left open
  logic [11:0] rot0_i;
  logic [11:0] rot0_q;
  logic [11:0] rot1_i;
  logic [11:0] rot1_q;
  logic        pd_next;
  logic        pd_valid;
  logic [17:0] pd0;
  logic [17:0] pd1;

  mrc_derotator u_derotator0 (
    .clk          (derotator0_clk),
    .root_clk     (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (rot_clear),
    .decide_next  (decide_next),
    .kp           (kp),
    .ki           (ki),
    .pd_next      (pd_next),
    .pd_valid     (pd_valid),
    .pd           (pd0),
    .theta_valid  (rot_theta_valid),
    .start        (rot_start),
    .phase_select (rot_phase_select),
    .r_i          (hist_rd_data[9:0]),
    .r_q          (hist_rd_data[19:10]),
    .d_valid      (rot_d_valid),
    .d_i          (rot0_i),
    .d_q          (rot0_q)
  );

  mrc_derotator u_derotator1 (
    .clk          (derotator1_clk),
    .root_clk     (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (rot_clear),
    .decide_next  (decide_next),
    .kp           (kp),
    .ki           (ki),
    .pd_next      (pd_next),
    .pd_valid     (pd_valid),
    .pd           (pd1),
    .theta_valid  (),
    .start        (rot_start),
    .phase_select (rot_phase_select),
    .r_i          (hist_rd_data[29:20]),
    .r_q          (hist_rd_data[39:30]),
    .d_valid      (),
    .d_i          (rot1_i),
    .d_q          (rot1_q)
  );

  // DECISION LOOP
  logic        loop_valid;
  logic [11:0] d0_i;
  logic [11:0] d0_q;
  logic [11:0] d1_i;
  logic [11:0] d1_q;
  logic        combined_next;
  logic        combined_valid;
  logic        dec_next;
  logic [17:0] y_i;
  logic [17:0] y_q;
  logic [3:0]  lane_sign_i;
  logic [3:0][2:0] lane_therm_i;
  logic [3:0]  lane_sign_q;
  logic [3:0][2:0] lane_therm_q;

  mrc_combiner #(
    .SYM_CYCLES (SYM_CYCLES)
  ) u_combiner (
    .clk       (loop_clk),
    .root_clk  (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_next   (sym_start),
    .in_valid  (loop_valid),
    .h0_i      (h0_i),
    .h0_q      (h0_q),
    .h1_i      (h1_i),
    .h1_q      (h1_q),
    .d0_i      (d0_i),
    .d0_q      (d0_q),
    .d1_i      (d1_i),
    .d1_q      (d1_q),
    .out_next  (combined_next),
    .out_valid (combined_valid),
    .y_i       (y_i),
    .y_q       (y_q),
    .g         (g)
  );

  mrc_demapper #(
    .SYM_CYCLES (SYM_CYCLES)
  ) u_demapper (
    .clk          (loop_clk),
    .root_clk     (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .modulation   (modulation),
    .llr_shift    (llr_shift),
    .in_next      (combined_next),
    .in_valid     (combined_valid),
    .y_i          (y_i),
    .y_q          (y_q),
    .g            (g),
    .dec_next     (dec_next),
    .dec_valid    (dec_valid),
    .lane_sign_i  (lane_sign_i),
    .lane_therm_i (lane_therm_i),
    .lane_sign_q  (lane_sign_q),
    .lane_therm_q (lane_therm_q),
    .llr_valid    (llr_valid),
    .llr_beat     (llr_beat)
  );

  mrc_lms #(
    .SYM_CYCLES (SYM_CYCLES)
  ) u_lms (
    .clk          (loop_clk),
    .root_clk     (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .mu           (mu),
    .pll_en       (pll_en),
    .decide_next  (decide_next),
    .load         (h_load),
    .init0_i      (init0_i),
    .init0_q      (init0_q),
    .init1_i      (init1_i),
    .init1_q      (init1_q),
    .start        (sym_start),
    .rot0_i       (rot0_i),
    .rot0_q       (rot0_q),
    .rot1_i       (rot1_i),
    .rot1_q       (rot1_q),
    .loop_valid   (loop_valid),
    .h0_i         (h0_i),
    .h0_q         (h0_q),
    .h1_i         (h1_i),
    .h1_q         (h1_q),
    .d0_i         (d0_i),
    .d0_q         (d0_q),
    .d1_i         (d1_i),
    .d1_q         (d1_q),
    .dec_next     (dec_next),
    .dec_valid    (dec_valid),
    .lane_sign_i  (lane_sign_i),
    .lane_therm_i (lane_therm_i),
    .lane_sign_q  (lane_sign_q),
    .lane_therm_q (lane_therm_q),
    .pd_next      (pd_next),
    .pd_valid     (pd_valid),
    .pd0          (pd0),
    .pd1          (pd1),
    .err_valid    (err_valid),
    .err_term     (err_term)
  );

  // OUTPUT STAGE
  mrc_axis_out #(
    .DEPTH (OUT_DEPTH)
  ) u_axis_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst           (rst),
    .scan_en       (scan_en),
    .push_data     (push_data),
    .push_user     (push_user),
    .push_last     (push_last),
    .push_valid    (push_valid),
    .free_count    (free_count),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule

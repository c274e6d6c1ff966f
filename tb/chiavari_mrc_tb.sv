`timescale 1ns/1ps

module chiavari_mrc_tb;

  localparam int MaxBeats   = 1 << 18;
  localparam int MaxPackets = 1 << 13;
  localparam int Watchdog   = 20000;   // cycles without any transfer

`ifdef MRC_SYM_CYCLES
  localparam int SymCycles = `MRC_SYM_CYCLES;
`else
  localparam int SymCycles = 0;
`endif

  // PORTS AND DUT
  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;
  logic [39:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tlast  = 1'b0;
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

  // SETTINGS
  string test_name  = "";
  string case_dir   = "tests/cases";
  int    seed       = 1;
  int    in_gap     = 0;     // percent of cycles that start an input gap
  int    in_spacing = 0;     // idle input cycles after every input transfer
  int    out_stall  = 0;     // percent of cycles that start an output stall
  real   period_ns  = 0.0;
  bit    reset_run  = 1'b0;
  bit    figure_run = 1'b0;

  // VECTORS
  logic [63:0] load_words [0:MaxBeats+1];
  logic [63:0] in_words   [0:MaxBeats+1];
  logic [63:0] out_words  [0:MaxBeats+1];
  int          in_count, out_count;

  int          in_packets, out_packets, header_packets;
  int          in_first      [0:MaxPackets];
  int          in_config     [0:MaxPackets];   // leading configuration beats
  bit          in_header     [0:MaxPackets];   // packet starts with a header
  int          packet_of     [0:MaxBeats+1];
  int          out_first     [0:MaxPackets];
  int          out_symbols   [0:MaxPackets];
  int          out_packet_of [0:MaxBeats+1];
  logic [31:0] assumed_regs  [0:MaxPackets][1:4];   // registers 1 to 4 at packet start
  int          hypotheses;

  // RUN STATE
  int          errors          = 0;
  longint      cycle           = 0;
  int          quiet_cycles    = 0;     // cycles since the last transfer
  bit          armed           = 1'b0;  // reset has acted
  int          armed_edges     = 0;
  bit          rst_sampled     = 1'b1;  // rst_n at the previous edge
  bit          rst_sampled_old = 1'b1;  // rst_n two edges back
  int          release_checks  = 0;     // first cycles after reset with the ports checked
  int          resets          = 0;
  int          passes          = 0;
  bit          draining        = 1'b0;
  int          drain_left      = 0;
  int          reset_pattern [$];       // rst_n for the coming cycles
  bit          steady          = 1'b0;  // no input gaps or output stalls
  int          sweep_wait      = 0;
  int          max_passes      = 0;     // the sweeps take a pass per offset

  // INPUT SIDE
  int          vector_next     = 1;
  int          in_samples      = 0;     // sample beats of the current packet
  bit          in_tail         = 1'b0;
  int          gap_left        = 0;
  int          hold_packet     = -1;
  int          release_offers  = 0;
  bit          drop_seen       = 1'b0;
  bit          extra_dropped   [0:MaxPackets];
  bit          restart_pending = 1'b0;
  bit          force_offer     = 1'b0;  // no input gaps

  // OUTPUT SIDE
  int          out_next        = 1;
  int          dropped_checked = 0;
  int          wrong_beat      = 0;     // last beat reported while waiting on the port
  int          stall_left      = 0;
  bit          force_stall     = 1'b0;
  int          stall_edges     = 0;
  int          gate_edges      = 0;
  int          llr_stalls      = 0;
  int          status_stalls   = 0;
  bit          check_stable    = 1'b0;
  logic [37:0] held_output;
  longint      first_llr_cycle = 0;
  longint      worst_ratio     = -1;
  int          worst_packet    = -1;

  // RESET EVENTS
  localparam int EventConfig     = 0;
  localparam int EventSearch     = 1;
  localparam int EventPayload    = 2;
  localparam int EventStatus     = 3;
  localparam int EventBackToBack = 4;
  localparam int EventOneCycle   = 5;
  localparam int EventHeld       = 6;
  localparam int EventIdle       = 7;
  localparam int EventSweep      = 8;
  localparam int EventDecision   = EventSweep + SymCycles;
  localparam int SweepAnchor     = 2;    // LLR beat that starts the sweep count
  localparam int HeldSymbols     = 16;   // LLR beats that the held packet has at least
  localparam int HeldEdges       = 6 * SymCycles + 16;   // input refused before the held reset
  localparam int HeldRelease     = 4 * SymCycles + 24;   // m_axis_tready low after it
  localparam int DecisionPacket  = 0;    // loud packet, followed by a quiet one

  int event_index  = 0;
  int event_count  = 0;
  int event_packet = -1;
  int min_packet   = 1;    // first packet that an event may cut

  // HELD OUTPUT AND DECISION SWEEP
  int held_edges       = 0;
  int held_release     = 0;
  int held_packet      = -1;   // packet that must follow the held reset
  bit held_active      = 1'b0;
  bit held_window      = 1'b0;
  int held_resets      = 0;
  int held_checked     = 0;
  int decision_samples = 0;    // search samples of the decision packet
  int decision_wait    = -1;
  bit decision_active  = 1'b0;
  bit quiet_pending    = 1'b0;
  int decision_resets  = 0;
  int decision_checked = 0;

  function automatic string event_name(int index);
    if (index >= event_count) return "restart";
    if (index >= EventDecision) return $sformatf("decision sweep %0d", index - EventDecision);
    if (index >= EventSweep) return $sformatf("payload sweep %0d", index - EventSweep);
    case (index)
      EventConfig:     return "configuration";
      EventSearch:     return "search";
      EventPayload:    return "payload with backpressure";
      EventStatus:     return "status";
      EventBackToBack: return "back-to-back";
      EventOneCycle:   return "one cycle";
      EventHeld:       return "held output, one cycle";
      default:         return "idle";
    endcase
  endfunction

  // REPORTING
  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 10) finish_run();
  endtask

  function automatic string lanes(input logic [35:0] data);
    string text = "";
    for (int lane = 0; lane < 6; lane++)
      text = {text, $sformatf(" %0d", $signed(data[6*lane +: 6]))};
    return text;
  endfunction

  function automatic logic [37:0] expected_beat(input int index);
    int          packet   = out_packet_of[index];
    int          position = index - out_first[packet];
    logic [37:0] beat     = out_words[index][37:0];

    if (reset_run && position == out_symbols[packet] + 1 && extra_dropped[packet]) beat[33] = 1'b1;
    return beat;
  endfunction

  function automatic string beat_name(input int packet, input int position);
    if (position < out_symbols[packet]) return $sformatf("packet %0d beat %0d (LLR %0d)", packet, position, position);
    return $sformatf("packet %0d beat %0d (status %0d)", packet, position, position - out_symbols[packet]);
  endfunction

  // CONFIGURATION REGISTERS
  function automatic logic [31:0] register_mask(input int address);
    case (address)
      1, 2:    return 32'hFFFF_FFFF;
      3:       return 32'h000F_1FFF;
      4:       return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(input int address);
    return (address == 3) ? 32'h0004_1C65 : 32'h0;
  endfunction

  function automatic bit writes_register(input int packet, input int address);
    for (int i = in_first[packet]; i < in_first[packet] + in_config[packet]; i++)
      if (in_words[i][39:32] == 8'(address)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int preamble_length(input logic [1:0] code);
    case (code)
      2'd1:    return 16;
      2'd2:    return 32;
      default: return 8;
    endcase
  endfunction

  // LOADING
  task automatic read_case(input string suffix, input int width, output int count, output bit ok);
    string path = {case_dir, "/", test_name, suffix};
    int    handle;

    ok = 1'b0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(handle);

    for (int i = 0; i <= MaxBeats + 1; i++) load_words[i] = '1;
    $readmemh(path, load_words);
    count = int'(load_words[0]);
    if (load_words[0] > 64'(MaxBeats) || count < 1) begin
      fail($sformatf("%s: beat count %0d out of range", path, load_words[0]));
      return;
    end
    for (int i = 1; i <= count; i++)
      if (load_words[i] >> width != 0) begin
        fail($sformatf("%s: word %0d is missing or too wide", path, i));
        return;
      end
    if (load_words[count + 1] !== '1) begin
      fail($sformatf("%s: more words than the count %0d", path, count));
      return;
    end
    ok = 1'b1;
  endtask

  task automatic parse_input(output bit ok);
    logic [31:0] registers [1:4];
    bit          config_open = 1'b0;
    int          packet;
    logic [7:0]  address;

    ok = 1'b0;
    for (int index = 1; index <= 4; index++)
      registers[index] = register_reset(index);
    in_packets = 0;
    for (int i = 1; i <= in_count; i++) begin
      if (i == 1 || in_words[i-1][41]) begin
        if (in_packets >= MaxPackets) begin
          fail("too many input packets");
          return;
        end
        in_first[in_packets]  = i;
        in_config[in_packets] = 0;
        in_header[in_packets] = in_words[i][40] && in_words[i][39:32] == 8'h00;
        for (int index = 1; index <= 4; index++)
          assumed_regs[in_packets][index] = registers[index];
        config_open = in_header[in_packets];
        in_packets++;
      end
      packet = in_packets - 1;
      packet_of[i] = packet;
      if (config_open && in_words[i][40]) begin
        in_config[packet]++;
        address = in_words[i][39:32];
        if (address >= 1 && address <= 4) registers[address] = in_words[i][31:0];
      end else begin
        config_open = 1'b0;
      end
    end
    if (!in_words[in_count][41]) begin
      fail("input vectors do not end with tlast");
      return;
    end
    packet_of[in_count + 1] = in_packets;
    in_first[in_packets] = in_count + 1;
    ok = 1'b1;
  endtask

  task automatic parse_output(output bit ok);
    int position = 0;
    int symbols;

    ok = 1'b0;
    out_packets = 0;
    for (int i = 1; i <= out_count; i++) begin
      if (position == 0) begin
        if (out_packets >= MaxPackets) begin
          fail("too many output packets");
          return;
        end
        out_first[out_packets] = i;
      end
      out_packet_of[i] = out_packets;
      if (out_words[i][37]) begin
        symbols = position - 3;
        if (symbols < 0) begin
          fail($sformatf("expected output packet %0d is shorter than a status record", out_packets));
          return;
        end
        for (int beat = 0; beat <= position; beat++)
          if (out_words[out_first[out_packets] + beat][36] != (beat >= symbols)
              || out_words[out_first[out_packets] + beat][37] != (beat == position)) begin
            fail($sformatf("expected output packet %0d is malformed at beat %0d", out_packets, beat));
            return;
          end
        out_symbols[out_packets] = symbols;
        out_packets++;
        position = 0;
      end else begin
        position++;
      end
    end
    if (position != 0) begin
      fail("expected output does not end with tlast");
      return;
    end
    out_first[out_packets] = out_count + 1;
    out_packet_of[out_count + 1] = out_packets;
    ok = 1'b1;
  endtask

  // VECTOR CONTENT
  // Checks that a case holds what its run claims to cover, so that a thin vector set cannot pass.
  task automatic check_content();
    int          output_packet = 0;
    int          header_word, length, samples, symbols, derived, headers_seen;
    logic [7:0]  flags, flag_union = '0;
    bit          hypothesis_seen [0:15];
    bit          config_tlast = 1'b0, header_twice = 1'b0, idle_packet = 1'b0;

    hypotheses = 0;
    header_packets = 0;
    for (int h = 0; h < 16; h++) hypothesis_seen[h] = 1'b0;

    for (int packet = 0; packet < in_packets; packet++) begin
      if (!in_header[packet]) begin
        idle_packet = 1'b1;
        continue;
      end
      header_packets++;
      if (output_packet >= out_packets) continue;

      header_word = in_first[packet];
      headers_seen = 0;
      for (int i = in_first[packet]; i < in_first[packet] + in_config[packet]; i++)
        if (in_words[i][39:32] == 8'h00) begin
          header_word = i;
          headers_seen++;
        end
      length  = in_first[packet + 1] - in_first[packet];
      samples = length - in_config[packet];
      symbols = int'(in_words[header_word][27:16]);
      flags   = out_words[out_first[output_packet] + out_symbols[output_packet] + 1][35:28];
      flag_union |= flags;
      if (headers_seen > 1) header_twice = 1'b1;
      if (samples == 0) config_tlast = 1'b1;
      if (symbols != out_symbols[output_packet])
        fail($sformatf("vectors: packet %0d has NSYM %0d but %0d LLR beats", packet, symbols,
                       out_symbols[output_packet]));

      if (flags[2:0] == 3'b000 && in_words[header_word][3:2] != 2'd3) begin
        derived = samples - 2 * preamble_length(in_words[header_word][3:2]) - 2 * symbols + 1;
        if (hypotheses == 0) hypotheses = derived;
        else if (derived != hypotheses)
          fail($sformatf("vectors: packet %0d implies N_HYP %0d, earlier packets %0d", packet, derived, hypotheses));
        hypothesis_seen[out_words[out_first[output_packet] + out_symbols[output_packet]][31:28]] = 1'b1;
      end
      output_packet++;
    end

    if (header_packets != out_packets)
      fail($sformatf("vectors: %0d packets with a header but %0d output packets", header_packets, out_packets));
    if (hypotheses < 1 || hypotheses > 16) begin
      if (test_name == "timing") fail("vectors: N_HYP cannot be derived");
    end else begin
      $display("N_HYP %0d from the sample counts", hypotheses);
    end

    if (test_name == "timing") begin
      for (int h = 0; h < hypotheses && h < 16; h++)
        if (!hypothesis_seen[h]) fail($sformatf("vectors: hypothesis %0d never chosen", h));
    end else if (test_name == "framing") begin
      for (int flag = 0; flag < 5; flag++)
        if (!flag_union[flag]) fail($sformatf("vectors: flag %0d never set", flag));
      if (!config_tlast) fail("vectors: no packet with tlast on a configuration beat");
      if (!header_twice) fail("vectors: no packet with the header sent twice");
    end else if (test_name == "idle_drop") begin
      if (!idle_packet) fail("vectors: no beats in idle");
      if (!flag_union[5]) fail("vectors: DROPPED never set");
    end else if (test_name == "reset") begin
      if (in_packets != out_packets) fail("vectors: reset case has packets without a header");
      if (in_packets < DecisionPacket + 3) fail("vectors: reset case has no packets after the decision pair");
      else if (out_words[out_first[DecisionPacket + 1] + out_symbols[DecisionPacket + 1]][32])
        fail("vectors: the packet after the decision packet is locked");
      else
        decision_samples = hypotheses - 2
                           + 2 * preamble_length(in_words[in_first[DecisionPacket]][3:2]);
    end
  endtask

  // SETUP AND CLOCK
  initial begin
    real high_ns;
    bit  loaded;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("in_gap=%d", in_gap));
    void'($value$plusargs("in_spacing=%d", in_spacing));
    void'($value$plusargs("out_stall=%d", out_stall));
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      fail("no +period_ns given");
      finish_run();
    end
    if (SymCycles == 0) begin
      fail("MRC_SYM_CYCLES is not defined");
      finish_run();
    end
    void'($urandom(seed));
    reset_run  = (test_name == "reset");
    figure_run = (test_name == "workload" && in_gap == 0 && out_stall == 0);
    if (test_name == "workload" && !figure_run) fail("the workload run takes no stalls");

    read_case(".in.hex", 42, in_count, loaded);
    for (int i = 0; i <= MaxBeats + 1; i++) in_words[i] = load_words[i];
    if (loaded) read_case(".out.hex", 38, out_count, loaded);
    for (int i = 0; i <= MaxBeats + 1; i++) out_words[i] = load_words[i];
    if (loaded) parse_input(loaded);
    if (loaded) parse_output(loaded);
    if (!loaded) finish_run();
    check_content();
    if (errors != 0) finish_run();
    event_count = EventDecision + 4 * hypotheses + 8;
    max_passes  = 12 + SymCycles + 4 * hypotheses + 8;
    for (int packet = 0; packet <= MaxPackets; packet++) extra_dropped[packet] = 1'b0;
    $display("RUN test=%s seed=%0d in_gap=%0d in_spacing=%0d out_stall=%0d period %.3f ns, %0d input beats, %0d output packets",
             test_name, seed, in_gap, in_spacing, out_stall, period_ns, in_count, out_packets);

    for (int i = 0; i < 4; i++) reset_pattern.push_back(0);
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // RESET BOOKKEEPING
  // A beat transferred at the first edge of a reset was taken by the logic, so the cut is
  // decided after that edge's transfers are accounted.
  task automatic cut_stream();
    int current = packet_of[vector_next];
    bit middle  = vector_next <= in_count && vector_next > in_first[current];
    int next_packet;
    int tail;

    if (restart_pending) begin
      vector_next = 1;
      next_packet = 0;
      in_tail = 1'b0;
      restart_pending = 1'b0;
    end else if (middle) begin
      next_packet = current + 1;
      in_tail = 1'b1;
    end else begin
      next_packet = current;
      in_tail = 1'b0;
    end
    tail = in_tail ? in_first[current + 1] - vector_next : 0;

    // The expected output of the next packet holds only if it does not rely on a register
    // that an earlier packet wrote and the reset has cleared.
    if (next_packet < in_packets)
      for (int address = 1; address <= 4; address++)
        if ((assumed_regs[next_packet][address] & register_mask(address))
            != (register_reset(address) & register_mask(address)) && !writes_register(next_packet, address))
          fail($sformatf("vectors: packet %0d relies on register %0d from an earlier packet", next_packet, address));

    $display("reset at cycle %0d: output resumes at packet %0d after a tail of %0d beats", cycle, next_packet, tail);

    // The held reset leaves the output stalled, so that a stale beat would stand on the port
    held_window  = held_active;
    held_packet  = held_active ? next_packet : -1;
    held_release = held_active ? HeldRelease : 0;
    if (held_active) held_resets++;
    held_active = 1'b0;
    held_edges  = 0;
    force_offer = 1'b0;
    if (decision_active && next_packet != DecisionPacket + 1)
      fail($sformatf("decision sweep: the reset did not cut packet %0d", DecisionPacket));
    quiet_pending = decision_active && next_packet == DecisionPacket + 1;
    if (decision_active) decision_resets++;
    decision_active = 1'b0;
    decision_wait = -1;

    drop_seen = 1'b0;
    out_next = out_first[next_packet];
    in_samples = 0;
    min_packet = next_packet + 1;
    event_packet = -1;
    hold_packet = -1;
    force_stall = 1'b0;
    stall_edges = 0;
    steady = 1'b0;
  endtask

  task automatic start_reset(input int low_first, input int high_gap, input int low_second, input bit is_event);
    for (int i = 0; i < low_first; i++) reset_pattern.push_back(0);
    for (int i = 0; i < high_gap; i++) reset_pattern.push_back(1);
    for (int i = 0; i < low_second; i++) reset_pattern.push_back(0);
    $display("reset event %s at cycle %0d", event_name(is_event ? event_index : event_count), cycle);
    if (is_event) event_index++;
  endtask

  // TRANSFERS
  task automatic take_input();
    logic [63:0] word;
    int          packet;

    word   = in_words[vector_next];
    packet = packet_of[vector_next];
    if (in_tail) begin
      drop_seen = 1'b1;
      if (word[41]) in_tail = 1'b0;
    end else if (vector_next == in_first[packet]) begin
      in_samples = 0;
      extra_dropped[packet] = drop_seen;
      drop_seen = 1'b0;
    end else if (vector_next - in_first[packet] >= in_config[packet]) begin
      in_samples++;
      if (reset_run && packet == DecisionPacket && in_samples == decision_samples
          && event_index >= EventDecision && event_index < event_count)
        decision_wait = event_index - EventDecision;
    end
    vector_next++;
  endtask

  task automatic take_output();
    logic [37:0] expected, received;
    int          packet, position;

    received = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (out_next > out_count) begin
      fail($sformatf("%s: unexpected output beat tlast %0b tuser %0b tdata %09h", test_name,
                     m_axis_tlast, m_axis_tuser, m_axis_tdata));
      return;
    end

    packet   = out_packet_of[out_next];
    position = out_next - out_first[packet];
    expected = expected_beat(out_next);
    if (reset_run && position == out_symbols[packet] + 1 && extra_dropped[packet]) dropped_checked++;

    if (received !== expected) begin
      fail($sformatf("%s %s: expected tlast %0b tuser %0b tdata %09h, received tlast %0b tuser %0b tdata %09h",
                     test_name, beat_name(packet, position), expected[37], expected[36], expected[35:0],
                     received[37], received[36], received[35:0]));
      if (!expected[36])
        $display("  lanes expected%s, received%s", lanes(expected[35:0]), lanes(received[35:0]));
    end

    if (figure_run && out_symbols[packet] >= 2) begin
      if (position == 0) first_llr_cycle = cycle;
      if (position == out_symbols[packet] - 1) begin
        longint span  = cycle - first_llr_cycle;
        longint ratio = (span * 1000 + out_symbols[packet] - 2) / (out_symbols[packet] - 1);
        if (span > longint'(SymCycles) * (out_symbols[packet] - 1))
          fail($sformatf("packet %0d: %0d cycles for %0d symbol steps exceeds %0d per symbol", packet, span,
                         out_symbols[packet] - 1, SymCycles));
        if (ratio > worst_ratio) begin
          worst_ratio  = ratio;
          worst_packet = packet;
        end
      end
    end
    out_next++;

    if (held_window && out_next > out_first[held_packet]) held_window = 1'b0;
    if (held_packet >= 0 && out_next == out_first[held_packet + 1]) begin
      held_checked++;
      held_packet = -1;
    end
    if (quiet_pending && out_next == out_first[DecisionPacket + 2]) begin
      decision_checked++;
      quiet_pending = 1'b0;
    end
  endtask

  task automatic restart_case();
    passes++;
    if (passes > max_passes) begin
      fail($sformatf("reset case too short: the %s event never found its place", event_name(event_index)));
      finish_run();
    end
    restart_pending = 1'b1;
    start_reset(3, 0, 0, 1'b0);
  endtask

  // RESET SEQUENCER
  // The search and idle events hold their packet back until the output before it is complete,
  // so that the reset lands in the intended phase of that packet.
  task automatic schedule_resets();
    int current      = packet_of[vector_next];
    int accepted     = vector_next - in_first[current];
    int out_packet   = out_packet_of[out_next];
    int out_position = out_next - out_first[out_packet];
    bit in_llrs      = out_packet < out_packets && out_position < out_symbols[out_packet];

    if (event_index >= event_count) return;

    if (vector_next > in_count && out_next > out_count) begin
      restart_case();
      return;
    end

    // One-cycle reset at each cycle after the last search sample of the loud packet. A metric
    // left in the correlator pipeline would then beat every metric of the quiet packet that follows.
    // The restart waits for the packet after the last cut, so that the reset cannot hide its effect.
    if (event_index >= EventDecision) begin
      if (decision_wait == 0) begin
        decision_active = 1'b1;
        start_reset(1, 0, 0, 1'b1);
      end else if (decision_wait > 0) begin
        decision_wait--;
      end else if (out_next >= out_first[DecisionPacket + 2] && out_next >= out_first[min_packet]) begin
        restart_case();
      end
      return;
    end

    case (event_index)
      EventConfig:
        if (!in_tail && accepted > 0 && current >= min_packet && current + 1 < in_packets && in_samples == 0
            && accepted >= ((in_config[current] > 1) ? 2 : 1))
          start_reset(3, 0, 0, 1'b1);

      EventSearch, EventIdle: begin
        if (event_packet >= 0 && current > event_packet) event_packet = -1;
        if (event_packet < 0) begin
          event_packet = (accepted > 0 || in_tail) ? current + 1 : current;
          if (event_packet < min_packet) event_packet = min_packet;
          hold_packet = event_packet;
        end
        if (event_index == EventSearch && current == event_packet && current + 1 < in_packets
            && accepted > 0 && !in_tail && in_samples >= 6)
          start_reset(2, 0, 0, 1'b1);
        else if (event_index == EventIdle && event_packet < in_packets && current == event_packet
                 && accepted == 0 && !in_tail && out_next == out_first[event_packet])
          start_reset(3, 0, 0, 1'b1);
      end

      EventPayload: begin
        if (out_packet >= min_packet && out_packet + 1 < in_packets && in_llrs && out_symbols[out_packet] >= 3
            && out_position >= 2)
          force_stall = 1'b1;
        if (force_stall && m_axis_tvalid && !m_axis_tready) stall_edges++;
        if (stall_edges >= 40) start_reset(4, 0, 0, 1'b1);
      end

      EventStatus:
        if (out_packet >= min_packet && out_packet + 2 < in_packets && out_position == out_symbols[out_packet] + 2)
          start_reset(2, 0, 0, 1'b1);

      EventBackToBack:
        if (out_packet >= min_packet && out_packet + 1 < in_packets && in_llrs && out_symbols[out_packet] >= 2
            && out_position == 1)
          start_reset(2, 1, 3, 1'b1);

      EventOneCycle:
        if (!in_tail && accepted > 0 && current >= min_packet && current + 1 < in_packets && in_samples == 3)
          start_reset(1, 0, 0, 1'b1);

      // Case C3: the output is stalled until the input is refused, so that the output stage is
      // full of LLR beats, and rst_n then falls for one cycle with m_axis_tready still low.
      EventHeld: begin
        if (!force_offer && out_packet >= min_packet && out_packet + 1 < in_packets && in_llrs
            && out_symbols[out_packet] >= HeldSymbols && out_position >= 1
            && out_position + HeldSymbols / 2 <= out_symbols[out_packet]) begin
          force_stall = 1'b1;
          force_offer = 1'b1;
          held_edges  = 0;
        end
        if (force_offer && held_edges >= HeldEdges && m_axis_tvalid && !m_axis_tready && !m_axis_tuser) begin
          held_active = 1'b1;
          start_reset(1, 0, 0, 1'b1);
        end
      end

      // One-cycle reset at each phase of the symbol schedule. The packet starts from an idle
      // block and runs without gaps or stalls, so that offset k always lands on the same cycle
      // of the loop.
      default: begin
        if (event_packet < 0) begin
          event_packet = (accepted > 0 || in_tail) ? current + 1 : current;
          if (event_packet < min_packet) event_packet = min_packet;
          hold_packet = event_packet;
          sweep_wait = event_index - EventSweep;
          steady = 1'b1;
        end
        if (event_packet + 1 < in_packets && out_symbols[event_packet] > SweepAnchor + 1
            && out_packet == event_packet && out_position > SweepAnchor) begin
          if (sweep_wait == 0) start_reset(1, 0, 0, 1'b1);
          else sweep_wait--;
        end
      end
    endcase
  endtask

  // CYCLE
  always @(posedge clk) begin
    bit rst_now, rst_next, in_transfer, out_transfer, keep_offer, want_offer, phase_gate;
    int out_packet, out_position;

    cycle++;
    quiet_cycles++;
    rst_now      = rst_n;
    in_transfer  = armed && s_axis_tvalid && s_axis_tready;
    out_transfer = armed && m_axis_tvalid && m_axis_tready;

    // ASSERTIONS
    if (!rst_sampled) begin
      if (s_axis_tvalid && s_axis_tready) fail("input transfer while the logic is in reset");
      if (m_axis_tvalid && m_axis_tready) fail("output transfer while the logic is in reset");
      if (s_axis_tready) fail("s_axis_tready high while the logic is in reset");
      if (m_axis_tvalid) fail("m_axis_tvalid high while the logic is in reset");
    end

    // The logic leaves reset at the first edge that samples rst_n high, and the handshake
    // registers may rise only one edge later.
    if (rst_sampled && !rst_sampled_old) begin
      if (s_axis_tready) fail("s_axis_tready high in the first cycle after the logic left reset");
      if (m_axis_tvalid) fail("m_axis_tvalid high in the first cycle after the logic left reset");
      release_checks++;
    end
    if (check_stable && (!m_axis_tvalid || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== held_output))
      fail($sformatf("output beat changed under backpressure: held tlast %0b tuser %0b tdata %09h, now valid %0b tlast %0b tuser %0b tdata %09h",
                     held_output[37], held_output[36], held_output[35:0], m_axis_tvalid, m_axis_tlast,
                     m_axis_tuser, m_axis_tdata));
    // Icarus gives a wrong $isunknown on a concatenation, so the X test is a reduction
    if (armed && armed_edges >= 2) begin
      if ((^{s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, scan_out}) === 1'bx)
        fail("X on a control output");
      if (m_axis_tvalid === 1'b1 && (^m_axis_tdata) === 1'bx) fail("X on m_axis_tdata while valid");
    end
    // A beat on the port is checked while it waits, so that a stale one cannot hide behind
    // m_axis_tready low
    if (armed && m_axis_tvalid === 1'b1 && out_next != wrong_beat) begin
      wrong_beat = out_next;
      if (held_window && (out_next != out_first[held_packet]
                          || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== expected_beat(out_next)))
        fail($sformatf("C3: after the one-cycle reset under backpressure m_axis_tvalid may rise only with beat 0 of packet %0d; it shows tlast %0b tuser %0b tdata %09h",
                       held_packet, m_axis_tlast, m_axis_tuser, m_axis_tdata));
      else if (out_next > out_count)
        fail($sformatf("m_axis_tvalid high after the last expected beat: tlast %0b tuser %0b tdata %09h",
                       m_axis_tlast, m_axis_tuser, m_axis_tdata));
      else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== expected_beat(out_next))
        fail($sformatf("%s %s waits on the port as tlast %0b tuser %0b tdata %09h, expected %09h",
                       test_name, beat_name(out_packet_of[out_next], out_next - out_first[out_packet_of[out_next]]),
                       m_axis_tlast, m_axis_tuser, m_axis_tdata, expected_beat(out_next)));
      else
        wrong_beat = 0;
    end

    check_stable = armed && rst_now && m_axis_tvalid && !m_axis_tready;
    held_output  = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    // ACCOUNTING
    if (in_transfer) begin
      take_input();
      if (gap_left < in_spacing) gap_left = in_spacing;
    end
    if (out_transfer) take_output();
    if (in_transfer || out_transfer) quiet_cycles = 0;
    if (force_offer) held_edges = (in_transfer || !(m_axis_tvalid && !m_axis_tready)) ? 0 : held_edges + 1;
    if (armed && m_axis_tvalid && !m_axis_tready && rst_now) begin
      if (m_axis_tuser) status_stalls++;
      else llr_stalls++;
    end

    if (!rst_now && rst_sampled) begin
      if (armed) cut_stream();
      armed = 1'b1;
      armed_edges = 0;
      resets++;
      quiet_cycles = 0;
    end else if (armed) begin
      armed_edges++;
    end
    rst_sampled_old = rst_sampled;
    rst_sampled = rst_now;

    // SEQUENCING
    if (armed && rst_now && reset_pattern.size() == 0 && !draining) begin
      if (reset_run) schedule_resets();
      if (reset_pattern.size() == 0 && vector_next > in_count && out_next > out_count
          && (!reset_run || event_index >= event_count)) begin
        draining = 1'b1;
        drain_left = 64;
      end
    end
    if (draining && reset_pattern.size() == 0) begin
      drain_left--;
      if (drain_left <= 0) begin
        if (out_stall > 0 && (llr_stalls == 0 || status_stalls == 0))
          fail($sformatf("backpressure did not reach both phases: %0d LLR and %0d status stall cycles",
                         llr_stalls, status_stalls));
        if (reset_run && dropped_checked == 0) fail("no status was checked for DROPPED after a reset");
        if (reset_run && release_offers == 0) fail("no transfer was offered in the first cycle after a reset");
        if (reset_run && (held_resets == 0 || held_checked != held_resets))
          fail($sformatf("C3: %0d held resets, %0d following packets checked in full", held_resets, held_checked));
        if (reset_run && (decision_resets != event_count - EventDecision || decision_checked != decision_resets))
          fail($sformatf("decision sweep: %0d of %0d resets, %0d quiet packets checked in full", decision_resets,
                         event_count - EventDecision, decision_checked));
        if (release_checks == 0) fail("the ports were never checked in the first cycle after a reset");
        if (figure_run) begin
          if (worst_packet < 0) fail("workload has no packet with two or more symbols");
          else $display("FIGURE cycles_per_ksym %0d", worst_ratio);   // worst packet of the case
        end
        $display("SUMMARY test=%s cycles %0d resets %0d passes %0d dropped checks %0d release checks %0d stalls %0d/%0d held %0d decision %0d",
                 test_name, cycle, resets, passes, dropped_checked, release_checks, llr_stalls, status_stalls,
                 held_checked, decision_checked);
        finish_run();
      end
    end

    // WATCHDOG
    if (quiet_cycles > Watchdog) begin
      fail($sformatf("watchdog: no transfer for %0d cycles at input beat %0d of %0d, output beat %0d of %0d",
                     Watchdog, vector_next, in_count, out_next, out_count));
      finish_run();
    end

    // RESET DRIVE
    rst_next = (reset_pattern.size() != 0) ? reset_pattern.pop_front() != 0 : 1'b1;
    rst_n <= rst_next;

    // INPUT DRIVE
    keep_offer = s_axis_tvalid && !in_transfer;
    if (!keep_offer) begin
      want_offer = 1'b0;
      if (armed && rst_next) begin
        if (!rst_now) want_offer = 1'b1;
        else if (steady || force_offer) want_offer = 1'b1;
        else if (gap_left > 0) gap_left--;
        else if (in_gap > 0 && $urandom_range(99) < in_gap) gap_left = $urandom_range(23);
        else want_offer = 1'b1;
      end

      if (want_offer && vector_next <= in_count
                   && !(hold_packet >= 0 && vector_next == in_first[hold_packet]
                        && out_next < out_first[hold_packet])) begin
        if (!rst_now) release_offers++;
        s_axis_tvalid <= 1'b1;
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= in_words[vector_next][41:0];
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata  <= {8'($urandom), $urandom};
        s_axis_tuser  <= 1'($urandom);
        s_axis_tlast  <= 1'($urandom);
      end
    end

    // OUTPUT DRIVE
    // With backpressure on, the first LLR and the first status beat of every packet wait two
    // valid cycles, so that both phases are stalled whatever the random sequence.
    out_packet   = out_packet_of[out_next];
    out_position = out_next - out_first[out_packet];
    if (out_transfer || !rst_now) gate_edges = 0;
    else if (m_axis_tvalid) gate_edges++;
    phase_gate = out_stall > 0 && out_next <= out_count && gate_edges < 2 && !steady
                 && (out_position == 0 || out_position == out_symbols[out_packet]);

    if (held_release > 0) held_release--;
    if (!armed || force_stall || phase_gate || held_release > 0) begin
      m_axis_tready <= 1'b0;
    end else if (steady) begin
      stall_left = 0;
      m_axis_tready <= 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      m_axis_tready <= 1'b0;
    end else if (out_stall > 0 && $urandom_range(99) < out_stall) begin
      stall_left = $urandom_range(23);
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= 1'b1;
    end
    scan_in <= 8'($urandom);
  end

endmodule

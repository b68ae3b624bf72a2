`timescale 1ns/1ps

module mse_tb;
  import mse_model::*;

  // TONE KINDS
  localparam int NORMAL = 0;
  localparam int FULL_SCALE = 1;
  localparam int TOP_EXPONENT = 2;
  localparam int RESERVED_BITS = 3;

  // LIMITS
  localparam int LATENCY_LIMIT = 60;
  localparam int HOP_LIMIT = 3200;
  localparam int PACE_LIMIT = 64;           // one group time at G = 64
  localparam int RUN_CYCLES = 384;          // 64 groups of three stream updates, one read and one write each
  // A run's end reaches the port through the background's update of its last
  // stream (6 cycles in the latency budget), then mse_control's run counter
  // and csi_rx's ready, one register each.
  localparam int END_WAIT_LIMIT = RUN_CYCLES + 8;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  real core_period = 0.909;
  longint core_cycle = 0;
  longint fabric_cycle = 0;

  // PORTS
  logic [127:0] s_csi_tdata = '0;
  logic s_csi_tvalid = 1'b0;
  logic s_csi_tlast = 1'b0;
  logic s_csi_tuser = 1'b0;
  logic s_csi_tready;
  logic [127:0] m_spec_tdata;
  logic m_spec_tvalid;
  logic m_spec_tlast;
  logic [15:0] m_spec_tuser;
  logic m_spec_tready = 1'b0;
  logic [15:0] scan_out;

  mse dut (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out),
    .s_csi_tdata  (s_csi_tdata),
    .s_csi_tvalid (s_csi_tvalid),
    .s_csi_tlast  (s_csi_tlast),
    .s_csi_tuser  (s_csi_tuser),
    .s_csi_tready (s_csi_tready),
    .m_spec_tdata (m_spec_tdata),
    .m_spec_tvalid(m_spec_tvalid),
    .m_spec_tlast (m_spec_tlast),
    .m_spec_tuser (m_spec_tuser),
    .m_spec_tready(m_spec_tready)
  );

  engine model = new();

  // RUN CONTROL
  string test_name = "workload";
  string then_name = "";
  int seed = 1;
  int errors = 0;
  longint watchdog_cycles = 200000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12)
      $display("BENCH FAIL %s (core cycle %0d, %0t)", message, core_cycle, $realtime);
    if (errors == 12) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic longint core_cycle_at(realtime moment);
    return longint'($floor(moment / core_period));
  endfunction

  // CLOCK GENERATION
  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", core_period));
    half = $floor(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period - half);
      core_clk = 1'b1;
      #(half);
      core_clk = 1'b0;
    end
  end

  initial begin
    #0.217;
    forever begin
      fabric_clk = 1'b1;
      #0.666;
      fabric_clk = 1'b0;
      #0.667;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge fabric_clk)
    fabric_cycle <= fabric_cycle + 1;

  // CSI SOURCE
  typedef struct packed {
    logic [127:0] data;
    logic last;
    logic user;
  } beat_t;

  beat_t source_queue[$];
  bit csi_fire = 1'b0;
  bit csi_waiting = 1'b0;
  bit csi_waiting_user = 1'b0;

  // Mirror of the core reset synchronizer, stage 1 in bit 0
  logic [2:0] core_sync = 3'b111;
  longint core_reset_at = -1;
  int core_reset_length = 0;
  int core_reset_left = 0;
  int core_resets = 0;
  longint core_release_cycle = -1;
  bit core_ready_watch = 1'b0;
  bit offered_at_release = 1'b0;

  // Stall accounting for the figures
  longint stall_pending = 0;
  longint csi_stall_total = 0;
  longint mid_packet_stalls = 0;
  longint stall_by_hop [64];
  longint hop_last_csi [64];
  bit hop_closed [64];

  // Input bookkeeping
  longint packets_accepted = 0;
  longint beats_accepted = 0;
  longint last_first_beat_cycle = 0;
  bit in_csi_packet = 1'b0;
  longint spectrum_known [int];              // core cycle of the beat that made it known, by tuser[13:0]

  // Configuration beats against pending status beats. Rule 1 ends a status
  // beat's pending time when it is offered on m_spec, rule 2 when it has left.
  int status_rule = 0;
  longint configs_accepted = 0;
  longint config_accept_fabric_cycle = 0;
  int statuses_owed = 0;
  bit status_on_port = 1'b0;

  always @(negedge core_clk) begin
    csi_fire = s_csi_tvalid && s_csi_tready;
    csi_waiting = s_csi_tvalid && !s_csi_tready;
    csi_waiting_user = s_csi_tuser;
    if (csi_waiting && !s_csi_tuser && in_csi_packet && !s_csi_tlast)
      mid_packet_stalls++;
    if (!(&core_sync[2:1]) && s_csi_tready)
      fail("s_csi_tready high while the core reset synchronizer holds it low");
  end

  always @(posedge core_clk) begin
    bit blocked;
    bit stage2_falls;
    beat_t accepted;

    // s_csi_tready is held low from the edge where stage 2 falls until stage 3
    // releases. A beat taken at that edge is legal but belongs to the old traffic.
    blocked = !(&core_sync[2:1]);
    stage2_falls = !core_sync[0] && core_sync[1];
    core_sync <= {core_sync[1:0], core_rst_n};
    if (core_sync[2:1] == 2'b01)
      core_release_cycle <= core_cycle;

    if (csi_waiting && !csi_waiting_user)
      stall_pending++;

    if (core_sync[2:1] == 2'b01)
      offered_at_release <= s_csi_tvalid;
    if (core_ready_watch && offered_at_release && core_release_cycle >= 0
        && core_cycle == core_release_cycle + 9 && !csi_fire) begin
      fail("beat offered through a core reset not accepted within 8 cycles of the release");
      core_ready_watch = 1'b0;
    end

    if (csi_fire) begin
      if (blocked)
        fail("s_csi beat accepted while the core reset synchronizer holds s_csi_tready low");
      if (core_rst_n && (&core_sync))
        core_ready_watch = 1'b0;
      accepted = source_queue.pop_front();
      accept_beat(accepted);
    end

    // A beat taken at the edge where stage 2 falls is still fed to the model
    // ahead of the reset, so that its effects are treated as lost.
    if (stage2_falls)
      enter_core_reset();

    if (!s_csi_tvalid || csi_fire) begin
      if (source_queue.size() > 0) begin
        s_csi_tdata <= source_queue[0].data;
        s_csi_tlast <= source_queue[0].last;
        s_csi_tuser <= source_queue[0].user;
        s_csi_tvalid <= 1'b1;
      end else begin
        s_csi_tvalid <= 1'b0;
      end
    end

    if (core_cycle == core_reset_at) begin
      core_rst_n <= 1'b0;
      core_reset_left <= core_reset_length;
    end else if (core_reset_left > 0) begin
      core_reset_left <= core_reset_left - 1;
      if (core_reset_left == 1)
        core_rst_n <= 1'b1;
    end
  end

  function automatic void accept_beat(beat_t accepted);
    int open_hop;
    int closed;
    int made;
    beats_accepted++;
    open_hop = model.hops % 64;
    stall_by_hop[open_hop] += stall_pending;
    csi_stall_total += stall_pending;
    stall_pending = 0;
    if (!accepted.user && !in_csi_packet) begin
      in_csi_packet = 1'b1;
      last_first_beat_cycle = core_cycle;
    end
    if (accepted.user && in_csi_packet)
      in_csi_packet = 1'b0;
    if (!accepted.user && accepted.last) begin
      in_csi_packet = 1'b0;
      packets_accepted++;
    end
    if (accepted.user) begin
      if (status_rule > 0 && statuses_owed > (status_rule == 1 && status_on_port ? 1 : 0))
        fail($sformatf("configuration beat with tag %0d accepted while %0d status beat(s) pending",
                       accepted.data[31:24], statuses_owed));
      configs_accepted++;
      config_accept_fabric_cycle = fabric_cycle;
      statuses_owed++;
    end
    made = model.spectra.size();
    closed = model.beat(accepted.data, accepted.last, accepted.user);
    for (int i = made; i < model.spectra.size(); i++)
      spectrum_known[int'(model.spectra[i].user[13:0])] = core_cycle;
    if (closed >= 0) begin
      hop_last_csi[closed % 64] = core_cycle;
      hop_closed[closed % 64] = 1'b1;
    end
  endfunction

  // PACKET END WAITS
  // A beat that ends a packet (tlast, or a configuration beat inside a CSI
  // packet) is timed from the first edge that sees it offered to the edge that
  // takes it. The port is sampled at the falling edge, as above.
  bit port_held = 1'b0;
  bit end_offered = 1'b0;
  longint end_offer_cycle = 0;
  longint packet_ends = 0;
  longint end_wait_worst = -1;
  longint end_worst_offer = 0;
  longint end_worst_take = 0;

  always @(negedge core_clk) begin
    longint wait_cycles;
    if (s_csi_tvalid && !port_held) begin
      end_offered = s_csi_tuser ? in_csi_packet : s_csi_tlast;
      end_offer_cycle = core_cycle;
    end
    if (s_csi_tvalid && s_csi_tready && end_offered) begin
      wait_cycles = core_cycle - end_offer_cycle;
      packet_ends++;
      if (wait_cycles > end_wait_worst) begin
        end_wait_worst = wait_cycles;
        end_worst_offer = end_offer_cycle;
        end_worst_take = core_cycle;
      end
      end_offered = 1'b0;
    end
    port_held = s_csi_tvalid && !s_csi_tready;
  end

  // SPECTRUM SINK AND CHECKER
  bit spec_fire = 1'b0;
  bit pace_check = 1'b0;
  longint pace_previous = 0;
  logic [127:0] spec_data = '0;
  logic [15:0] spec_user = '0;
  logic spec_last = 1'b0;
  bit spec_waiting = 1'b0;
  logic [144:0] spec_waiting_payload = '0;

  logic [2:0] fabric_sync = 3'b111;          // stage 1 in bit 0
  longint fabric_reset_at = -1;
  int fabric_reset_length = 0;
  int fabric_reset_left = 0;
  int fabric_resets = 0;

  int sink_ready_percent = 100;
  bit sink_stop = 1'b0;
  bit ready_through_reset = 1'b0;            // sink keeps tready while fabric_rst_n is low
  int sink_pause_after = -1;
  int sink_stop_stream = -1;
  int sink_budget = 0;
  longint sink_stall_until = -1;

  bit in_spectrum = 1'b0;
  int spectrum_beat = 0;
  spectrum_t current;
  int current_epoch = 0;
  bit zero_fill = 1'b0;
  bit skip_allowed = 1'b0;
  bit drops_unknown = 1'b0;
  int drops_seen = 0;
  longint skipped_at_core_reset = 0;
  spectrum_t old_spectra[$];
  status_t old_statuses[$];
  int core_epoch = 0;

  status_t last_status;
  longint last_status_fabric_cycle = -1000;
  bit duplicate_allowed = 1'b0;

  longint spectra_received = 0;
  longint statuses_received = 0;
  bit repeat_forbidden = 1'b0;
  bit status_tag_seen [256];
  int status_entry_hits = 0;
  longint spectra_skipped = 0;
  longint zero_filled = 0;
  longint duplicates = 0;
  longint hop_first_spectrum [64];
  longint hop_last_spectrum [64];
  bit hop_seen [64];

  always @(negedge fabric_clk) begin
    bit live;
    live = fabric_rst_n && (&fabric_sync);
    if (!(&fabric_sync[2:1]) && m_spec_tvalid)
      fail("m_spec_tvalid high while the fabric reset synchronizer holds it low");
    if (spec_waiting && live
        && (!m_spec_tvalid || spec_waiting_payload != {m_spec_tdata, m_spec_tuser, m_spec_tlast}))
      fail("m_spec beat withdrawn or changed while m_spec_tready was low");
    spec_waiting = m_spec_tvalid && !m_spec_tready && live;
    spec_waiting_payload = {m_spec_tdata, m_spec_tuser, m_spec_tlast};
    spec_fire = m_spec_tvalid && m_spec_tready;
    status_on_port = m_spec_tvalid && m_spec_tuser[15] && live;
    spec_data = m_spec_tdata;
    spec_user = m_spec_tuser;
    spec_last = m_spec_tlast;
  end

  always @(posedge fabric_clk) begin
    bit pin_next;

    if (!fabric_sync[0] && fabric_sync[1] && spec_fire && spec_user[15])
      status_entry_hits++;
    fabric_sync <= {fabric_sync[1:0], fabric_rst_n};

    if (spec_fire) begin
      receive_beat(spec_data, spec_user, spec_last);
      if (sink_budget > 0) begin
        sink_budget--;
        if (sink_budget == 0)
          sink_stop = 1'b1;
      end
    end

    pin_next = fabric_rst_n;
    if (fabric_cycle == fabric_reset_at) begin
      fabric_rst_n <= 1'b0;
      fabric_reset_left <= fabric_reset_length;
      pin_next = 1'b0;
      enter_fabric_reset();
    end else if (fabric_reset_left > 0) begin
      fabric_reset_left <= fabric_reset_left - 1;
      if (fabric_reset_left == 1) begin
        fabric_rst_n <= 1'b1;
        pin_next = 1'b1;
      end
    end

    if ((!pin_next && !ready_through_reset) || sink_stop || fabric_cycle < sink_stall_until)
      m_spec_tready <= 1'b0;
    else if (sink_ready_percent >= 100)
      m_spec_tready <= 1'b1;
    else
      m_spec_tready <= ($urandom_range(99) < sink_ready_percent);
  end

  function automatic void enter_core_reset();
    core_resets++;
    core_epoch++;
    foreach (model.spectra[i])
      old_spectra.push_back(model.spectra[i]);
    foreach (model.statuses[i])
      old_statuses.push_back(model.statuses[i]);
    model.core_reset();
    in_csi_packet = 1'b0;
    drops_unknown = 1'b0;
    drops_seen = 0;
    skipped_at_core_reset = spectra_skipped;
    stall_pending = 0;
    statuses_owed = 0;
    for (int h = 0; h < 64; h++)
      hop_closed[h] = 1'b0;
  endfunction

  function automatic void enter_fabric_reset();
    fabric_resets++;
    if (in_spectrum) begin
      in_spectrum = 1'b0;
      spectra_skipped++;
    end
    skip_allowed = 1'b1;
    drops_unknown = 1'b1;
    duplicate_allowed = (fabric_cycle - last_status_fabric_cycle) < 64;
  endfunction

  function automatic void forget_old();
    old_spectra.delete();
    old_statuses.delete();
  endfunction

  function automatic void receive_beat(logic [127:0] data, logic [15:0] user, logic last);
    logic [127:0] expected_data;
    logic [15:0] expected_user;
    int hop;

    if (!in_spectrum && user[15]) begin
      receive_status(data, user, last);
      return;
    end

    if (!in_spectrum) begin
      if (old_spectra.size() > 0 && old_spectra[0].user[13:0] == user[13:0]) begin
        current = old_spectra.pop_front();
        current_epoch = core_epoch - 1;
      end else begin
        forget_old();
        if (skip_allowed) begin
          while (model.spectra.size() > 0 && model.spectra[0].user[13:0] != user[13:0]) begin
            void'(model.spectra.pop_front());
            spectra_skipped++;
          end
        end
        if (model.spectra.size() == 0) begin
          fail($sformatf("unexpected spectrum, stream %0d hop %0d flag %0d", user[7:0], user[13:8], user[14]));
          return;
        end
        current = model.spectra.pop_front();
        current_epoch = core_epoch;
      end
      skip_allowed = 1'b0;
      in_spectrum = 1'b1;
      spectrum_beat = 0;
      zero_fill = 1'b0;
    end

    expected_data = zero_fill ? 128'd0 : current.data[128 * spectrum_beat +: 128];
    expected_user = current.user;
    if (zero_fill)
      expected_user[14] = 1'b1;
    if (data != expected_data || user != expected_user) begin
      if (!zero_fill && current_epoch < core_epoch && spectrum_beat > 0 && data == 128'd0
          && user[14] && user[13:0] == expected_user[13:0] && !user[15]) begin
        zero_fill = 1'b1;
        zero_filled++;
      end else begin
        fail($sformatf("spectrum stream %0d hop %0d beat %0d: got tuser %04h data %032h, expected tuser %04h data %032h",
                       current.user[7:0], current.user[13:8], spectrum_beat, user, data, expected_user, expected_data));
      end
    end
    if (last != (spectrum_beat == 7))
      fail($sformatf("spectrum stream %0d beat %0d has tlast %0d", current.user[7:0], spectrum_beat, last));

    hop = current.user[13:8];
    if (spectrum_beat == 0 && pace_check && current_epoch == core_epoch)
      check_pace(current.user);
    if (current.user[7:0] == 8'd0 && spectrum_beat == 0 && current_epoch == core_epoch) begin
      hop_first_spectrum[hop] = core_cycle_at($realtime);
      hop_seen[hop] = 1'b1;
    end
    if (current.user[7:0] == 8'd191 && spectrum_beat == 7)
      hop_last_spectrum[hop] = core_cycle_at($realtime);

    spectrum_beat++;
    if (spectrum_beat == 8) begin
      in_spectrum = 1'b0;
      spectra_received++;
      if (sink_stop_stream >= 0 && current.user[7:0] == 8'(sink_stop_stream)) begin
        sink_stop = 1'b1;
        sink_stop_stream = -1;
      end
      if (zero_fill)
        forget_old();
    end
    if (sink_pause_after > 0 && in_spectrum && spectrum_beat == sink_pause_after) begin
      sink_stop = 1'b1;
      sink_pause_after = -1;
    end
    if (sink_pause_after == 8 && !in_spectrum) begin
      sink_stop = 1'b1;
      sink_pause_after = -1;
    end
  endfunction

  // With two lanes, spectra k and k + 1 (k even) are read side by side. When
  // the lanes wait on the closing packet at G = 64, such a pair leaves within
  // the latency limit of the beat that completed the later of its two groups,
  // or within one group time of the previous pair. A pair that leaves later
  // has waited on a group that it does not use.
  function automatic void check_pace(logic [15:0] user);
    int stream;
    int order;
    int partner;
    longint now;
    longint ready;
    stream = user[7:0];
    order = 3 * (stream % 64) + stream / 64;
    if (order % 2 != 0)
      return;
    partner = stream_of_order(order + 1);
    now = core_cycle_at($realtime);
    ready = spectrum_known[int'(user[13:0])];
    if (spectrum_known.exists(int'({user[13:8], 8'(partner)}))
        && spectrum_known[int'({user[13:8], 8'(partner)})] > ready)
      ready = spectrum_known[int'({user[13:8], 8'(partner)})];
    ready += LATENCY_LIMIT;
    if (order > 0 && pace_previous + PACE_LIMIT > ready)
      ready = pace_previous + PACE_LIMIT;
    if (now > ready)
      fail($sformatf("spectrum of stream %0d (order %0d) left at %0d, %0d cycles after it could",
                     stream, order, now, now - ready));
    pace_previous = now;
  endfunction

  function automatic bit status_matches(status_t expected, logic [127:0] data, logic [15:0] user);
    logic [127:0] mask;
    mask = '1;
    if (drops_unknown)
      mask[47:40] = 8'd0;
    return ((data & mask) == (expected.data & mask)) && user == expected.user;
  endfunction

  function automatic void receive_status(logic [127:0] data, logic [15:0] user, logic last);
    status_t expected;
    status_t got;
    got.data = data;
    got.user = user;
    statuses_received++;
    status_on_port = 1'b0;
    if (!last)
      fail("status beat without tlast");

    if (repeat_forbidden && status_tag_seen[data[7:0]]) begin
      duplicates++;
      fail($sformatf("status beat with tag %0d sent a second time", data[7:0]));
      return;
    end
    status_tag_seen[data[7:0]] = 1'b1;

    if (old_statuses.size() > 0 && status_matches(old_statuses[0], data, user)) begin
      void'(old_statuses.pop_front());
      last_status = got;
      last_status_fabric_cycle = fabric_cycle;
      return;
    end
    forget_old();

    if (duplicate_allowed && got == last_status) begin
      duplicate_allowed = 1'b0;
      duplicates++;
      $display("note: status beat with tag %0d repeated after a fabric reset", data[7:0]);
      return;
    end
    if (statuses_owed > 0)
      statuses_owed--;

    if (model.statuses.size() == 0) begin
      fail($sformatf("unexpected status beat %032h tuser %04h", data, user));
      return;
    end
    expected = model.statuses.pop_front();
    if (!status_matches(expected, data, user))
      fail($sformatf("status tag %0d: got tuser %04h data %032h, expected tuser %04h data %032h",
                     expected.data[7:0], user, data, expected.user, expected.data));
    if (drops_unknown) begin
      if (int'(data[47:40]) < drops_seen)
        fail($sformatf("spectrum drop counter went back from %0d to %0d", drops_seen, data[47:40]));
      drops_seen = data[47:40];
      $display("status tag %0d: spectrum drop counter %0d, %0d spectra skipped so far",
               data[7:0], data[47:40], spectra_skipped);
    end
    last_status = got;
    last_status_fabric_cycle = fabric_cycle;
    duplicate_allowed = 1'b0;
  endfunction

  // STIMULUS
  function automatic int random_signed(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic logic [127:0] make_tone(int kind, int index);
    logic [127:0] data;
    int i_value;
    int q_value;
    int exponent;
    data = '0;
    for (int a = 0; a < 4; a++) begin
      case (kind)
        FULL_SCALE: begin
          i_value = $urandom_range(1) ? 2047 : -2048;
          q_value = $urandom_range(1) ? 2047 : -2048;
          exponent = $urandom_range(15, 12);
        end
        TOP_EXPONENT: begin
          i_value = random_signed(-24, 23);
          q_value = random_signed(-24, 23);
          exponent = $urandom_range(15, 13);
        end
        default: begin
          i_value = random_signed(-2048, 2047);
          q_value = random_signed(-2048, 2047);
          exponent = $urandom_range(2);
        end
      endcase
      data[24 * a +: 12] = 12'(i_value);
      data[24 * a + 12 +: 12] = 12'(q_value);
      data[96 + 4 * a +: 4] = 4'(exponent);
    end
    data[123:112] = 12'(index - 500);
    if (kind == RESERVED_BITS && $urandom_range(3) == 0)
      data[127:124] = 4'($urandom_range(15, 1));
    return data;
  endfunction

  // Tones whose group sum sits just under the 32-bit limit of the average
  // format at G = 8 and exponent sum 30. In a spike group the first tone is
  // raised by 1/32, which clamps the sum without moving the average far, so
  // only the spike packet's own entries carry the saturation bit.
  function automatic logic [127:0] make_clamp_tone(int reference, int index, bit spike);
    logic [127:0] data;
    data = '0;
    for (int a = 0; a < 4; a++) begin
      if (index % 8 == 7) begin
        data[24 * a +: 12] = 12'd90;
        data[24 * a + 12 +: 12] = (a == reference) ? 12'd13 : 12'd7;
        data[96 + 4 * a +: 4] = (a == reference) ? 4'd15 : 4'd12;
      end else begin
        data[24 * a +: 12] = (spike && index % 8 == 0 && a != reference) ? 12'd33 : 12'd32;
        data[24 * a + 12 +: 12] = 12'd0;
        data[96 + 4 * a +: 4] = 4'd15;
      end
    end
    data[123:112] = 12'(index);
    return data;
  endfunction

  function automatic logic [127:0] config_word(int group_size, int reference, int shift,
                                               int hop_length, int tag);
    return {96'd0, 8'(tag), 8'(hop_length), 4'(shift), 4'(reference), 8'(group_size)};
  endfunction

  task automatic push_beat(logic [127:0] data, bit last, bit user);
    beat_t entry;
    entry.data = data;
    entry.last = last;
    entry.user = user;
    source_queue.push_back(entry);
  endtask

  task automatic send_config(int group_size, int reference, int shift, int hop_length, int tag);
    push_beat(config_word(group_size, reference, shift, hop_length, tag), 1'b1, 1'b1);
  endtask

  task automatic send_packet(int tones, int kind = NORMAL, bit last = 1'b1);
    for (int t = 0; t < tones; t++)
      push_beat(make_tone(kind, t), last && (t == tones - 1), 1'b0);
  endtask

  task automatic send_clamp_packet(int tones, int reference, int spike_groups);
    for (int t = 0; t < tones; t++)
      push_beat(make_clamp_tone(reference, t, (t / 8) < spike_groups), t == tones - 1, 1'b0);
  endtask

  task automatic wait_core(longint cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(longint cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic wait_source_idle();
    while (source_queue.size() > 0 || s_csi_tvalid)
      @(posedge core_clk);
  endtask

  task automatic wait_source_below(int beats);
    while (source_queue.size() > beats)
      @(posedge core_clk);
  endtask

  // Waits until every expected spectrum and status beat has left
  task automatic wait_drained(longint limit = 40000);
    longint start;
    start = core_cycle;
    wait_source_idle();
    while ((model.spectra.size() > 0 || model.statuses.size() > 0 || in_spectrum)
           && core_cycle < start + limit)
      @(posedge core_clk);
    if (model.spectra.size() > 0 || model.statuses.size() > 0 || in_spectrum)
      fail($sformatf("output not drained after %0d cycles: %0d spectra and %0d status beats outstanding",
                     limit, model.spectra.size(), model.statuses.size()));
  endtask

  task automatic core_reset(int length, longint at = -1);
    if (at < 0)
      at = core_cycle + 2;
    core_reset_at = at;
    core_reset_length = length;
    while (core_cycle <= at + length + 4)
      @(posedge core_clk);
  endtask

  task automatic fabric_reset(int length, longint at = -1);
    if (at < 0)
      at = fabric_cycle + 2;
    fabric_reset_at = at;
    fabric_reset_length = length;
    while (fabric_cycle <= at + length + 4)
      @(posedge fabric_clk);
  endtask

  // Both pins low from time zero for length cycles of their clocks. The
  // test's first beat is offered while the core is still in reset.
  task automatic power_up(int length);
    core_reset_left = length + 1;
    fabric_reset_left = length + 1;
    core_ready_watch = 1'b1;
    wait_core(2);
  endtask

  // Fills the history at the group size in force with short packets
  task automatic fill_history(int packets, int tones);
    for (int p = 0; p < packets; p++) begin
      wait_source_below(64);
      send_packet(tones);
    end
  endtask

  task automatic start_packet_at(longint cycle, int tones);
    wait_source_idle();
    while (core_cycle < cycle)
      @(posedge core_clk);
    send_packet(tones);
  endtask

  // FIGURES
  longint worst_hop_cycles = -1000000;
  longint worst_latency = -1000000;
  longint worst_stall = -1;
  string worst_hop_case = "";
  string worst_latency_case = "";
  string worst_stall_case = "";
  string limit_misses[$];

  function automatic void clear_hop_records();
    for (int h = 0; h < 64; h++) begin
      stall_by_hop[h] = 0;
      hop_last_csi[h] = 0;
      hop_closed[h] = 1'b0;
      hop_first_spectrum[h] = 0;
      hop_last_spectrum[h] = 0;
      hop_seen[h] = 1'b0;
    end
  endfunction

  // Worst hop of one case against the limits
  function automatic void measure_case(int group_size, int final_tones, int first_hop, int hops);
    string label;
    longint hop_cycles;
    longint latency;
    longint stall;
    longint case_hop_cycles;
    longint case_latency;
    longint case_stall;
    label = $sformatf("G = %0d, N = %0d", group_size, final_tones);
    case_hop_cycles = -1000000;
    case_latency = -1000000;
    case_stall = 0;
    for (int h = first_hop; h < first_hop + hops; h++) begin
      if (!hop_closed[h % 64] || !hop_seen[h % 64]) begin
        fail($sformatf("hop %0d at %s gave no spectra to measure", h, label));
        continue;
      end
      hop_cycles = hop_last_spectrum[h % 64] - hop_last_csi[h % 64];
      latency = hop_first_spectrum[h % 64] - hop_last_csi[h % 64];
      stall = stall_by_hop[h % 64];
      $display("workload %s, hop %0d: last s_csi beat at %0d, hop_cycles %0d, latency_cycles %0d, input_stall_cycles %0d",
               label, h, hop_last_csi[h % 64], hop_cycles, latency, stall);
      if (hop_cycles > case_hop_cycles)
        case_hop_cycles = hop_cycles;
      if (latency > case_latency)
        case_latency = latency;
      if (stall > case_stall)
        case_stall = stall;
      if (hop_cycles > worst_hop_cycles) begin
        worst_hop_cycles = hop_cycles;
        worst_hop_case = label;
      end
      if (latency > worst_latency) begin
        worst_latency = latency;
        worst_latency_case = label;
      end
      if (stall > worst_stall) begin
        worst_stall = stall;
        worst_stall_case = label;
      end
    end
    if (case_hop_cycles > HOP_LIMIT || case_latency > LATENCY_LIMIT || case_stall > 0)
      limit_misses.push_back($sformatf("%s: hop_cycles %0d (limit %0d), latency_cycles %0d (limit %0d), input_stall_cycles %0d (limit 0)",
                                       label, case_hop_cycles, HOP_LIMIT, case_latency, LATENCY_LIMIT, case_stall));
  endfunction

  // The figures are printed ahead of the limit checks, so that a run that
  // fails still gives them.
  function automatic void report_workload();
    if (worst_stall < 0) begin
      fail("workload measured no hop");
      return;
    end
    $display("workload worst hop_cycles %0d at %s", worst_hop_cycles, worst_hop_case);
    $display("workload worst latency_cycles %0d at %s", worst_latency, worst_latency_case);
    $display("workload worst input_stall_cycles %0d at %s", worst_stall, worst_stall_case);
    $display("FIGURE hop_cycles %0d", worst_hop_cycles);
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE input_stall_cycles %0d", worst_stall);
    foreach (limit_misses[i])
      fail($sformatf("workload limit missed at %s", limit_misses[i]));
  endfunction

  // TESTS
  task automatic send_raw_config(logic [127:0] data, bit last = 1'b1);
    push_beat(data, last, 1'b1);
  endtask

  task automatic fill_mixed(int packets, int tones);
    for (int p = 0; p < packets; p++) begin
      wait_source_below(64);
      for (int t = 0; t < tones; t++)
        push_beat(make_tone($urandom_range(2), t), t == tones - 1, 1'b0);
    end
  endtask

  // Rated spacing at every group size. Each case starts on a drained engine
  // and runs three hops of 996, 996, 996 and final_tones tones, with first
  // beats 1,000 cycles apart.
  task automatic test_workload();
    int sizes [4] = '{8, 16, 32, 64};
    int finals [4];
    int first_hop;
    longint start;
    watchdog_cycles = 500000;
    status_rule = 1;
    power_up(16);
    for (int i = 0; i < 4; i++) begin
      finals = '{1, sizes[i], 242, 996};
      send_config(sizes[i], 0, 4, 4, 1 + i);
      fill_history(32, 4);
      wait_drained();
      for (int j = 0; j < 4; j++) begin
        clear_hop_records();
        first_hop = model.hops;
        start = core_cycle + 8;
        for (int p = 0; p < 12; p++)
          start_packet_at(start + 1000 * p, (p % 4 == 3) ? finals[j] : 996);
        wait_drained();
        measure_case(sizes[i], finals[j], first_hop, 3);
      end
    end
    send_config(16, 0, 4, 4, 5);
    wait_drained();
    report_workload();
  endtask

  // Long partial packets at G = 64 and G = 32 must not hold the input
  task automatic test_group_size();
    int sizes [2] = '{64, 32};
    longint start;
    longint stalls;
    power_up(16);
    status_rule = 1;
    for (int i = 0; i < 2; i++) begin
      send_config(sizes[i], i, 5, 4, 1 + i);
      fill_history(32, sizes[i]);
      wait_source_idle();
      start = core_cycle + 500;
      stalls = csi_stall_total + stall_pending;
      for (int p = 0; p < 8; p++)
        start_packet_at(start + 1000 * p, 996);
      wait_source_idle();
      if (csi_stall_total + stall_pending != stalls)
        fail($sformatf("%0d input stall cycles on 996-tone packets every 1,000 cycles at G = %0d",
                       csi_stall_total + stall_pending - stalls, sizes[i]));

      // At G = 64 a group takes 64 cycles and the two lanes need 48 for its
      // three streams. After a packet without a zero run, the lanes wait on
      // each group of the closing packet.
      if (sizes[i] == 64) begin
        send_packet(996);
        send_packet(996);
        send_packet(4096);
        wait_source_idle();
        pace_check = 1'b1;
        send_packet(996);
        wait_drained();
        pace_check = 1'b0;
      end
    end
    send_config(32, 1, 5, 4, 3);
    wait_drained();
  endtask

  // Short, overlong and back-to-back packets with reserved bits set
  task automatic test_packets();
    int lengths_8 [14] = '{1, 1, 1, 3, 7, 8, 9, 100, 511, 512, 513, 600, 1, 2};
    int lengths_64 [12] = '{1, 1, 1, 64, 1, 65, 1, 996, 1, 4097, 1, 63};
    power_up(16);
    status_rule = 1;
    send_config(8, 1, 3, 4, 1);
    for (int p = 0; p < 44; p++) begin
      wait_source_below(64);
      send_packet(lengths_8[p % 14], RESERVED_BITS);
    end
    send_config(8, 1, 3, 4, 2);
    send_config(64, 1, 3, 4, 3);
    for (int p = 0; p < 40; p++) begin
      wait_source_below(64);
      send_packet(p < 28 ? 1 : lengths_64[p - 28], RESERVED_BITS);
    end
    send_config(64, 1, 3, 4, 4);
    wait_drained(60000);
  endtask

  // Exponent sums at the top of the range, full-scale mantissas and a
  // single packet that clamps in the middle of a window
  task automatic test_exponents();
    power_up(16);
    status_rule = 1;
    send_config(8, 0, 4, 8, 1);
    fill_mixed(40, 200);
    send_config(8, 0, 4, 8, 2);
    send_config(8, 2, 4, 8, 3);
    for (int p = 0; p < 56; p++) begin
      wait_source_below(64);
      send_clamp_packet(160, 2, p == 20 ? 10 : 0);
    end
    send_config(8, 2, 4, 8, 4);
    wait_drained(60000);
  endtask

  task automatic test_config();
    power_up(16);
    status_rule = 1;

    // restart in mid-hop by a change of group size
    send_packet(40);
    send_packet(40);
    send_config(8, 0, 4, 4, 1);
    fill_history(32, 200);

    // mid-hop, no restart
    send_packet(200);
    send_config(8, 0, 4, 4, 2);
    send_packet(200);
    send_config(8, 0, 6, 4, 3);
    send_packet(200);
    send_config(8, 0, 6, 2, 4);
    send_packet(200);
    send_packet(200);
    send_packet(200);

    // between a hop's last two packets
    send_packet(200);
    send_config(8, 0, 2, 2, 5);
    send_packet(200);
    send_packet(200);
    send_config(8, 0, 2, 3, 6);
    send_packet(200);

    // rejected settings
    send_packet(200);
    send_raw_config(config_word(12, 0, 2, 3, 7));
    send_raw_config(config_word(0, 0, 2, 3, 8));
    send_raw_config(config_word(8, 4, 2, 3, 9));
    send_raw_config(config_word(8, 0, 0, 3, 10));
    send_raw_config(config_word(8, 0, 2, 0, 11));
    send_raw_config(config_word(8, 0, 2, 33, 12));
    send_raw_config(config_word(8, 0, 2, 3, 13) | (128'd1 << 64));
    send_raw_config(config_word(128, 2, 2, 3, 14) | (128'd1 << 127));
    send_raw_config(config_word(8, 15, 0, 3, 15));
    send_raw_config(config_word(16, 3, 9, 255, 16));
    send_packet(200);

    // a configuration beat inside a CSI packet ends it
    send_packet(50, NORMAL, 1'b0);
    send_config(8, 0, 2, 3, 20);
    send_raw_config(config_word(8, 0, 2, 3, 21), 1'b0);

    // restart in mid-hop by a change of reference antenna
    send_packet(200);
    send_config(8, 2, 2, 3, 22);
    fill_history(33, 200);
    wait_drained();

    // restart between a hop's last two packets, with the pass armed
    send_config(8, 2, 2, 4, 23);
    send_packet(200);
    send_packet(200);
    send_packet(200);
    wait_source_idle();
    wait_core(600);
    send_config(16, 2, 2, 4, 24);
    send_packet(16);
    send_packet(16);
    send_packet(16);
    send_packet(16);
    send_config(16, 2, 2, 4, 25);
    wait_drained();
  endtask

  // Random and long stops on m_spec_tready
  task automatic test_backpressure();
    bit done;
    power_up(16);
    status_rule = 1;
    send_config(8, 3, 5, 4, 1);
    done = 1'b0;
    fork
      begin
        int patterns [6] = '{100, 70, 40, 10, 90, 55};
        int step;
        step = 0;
        while (!done) begin
          sink_ready_percent = patterns[step % 6];
          if (step % 5 == 3)
            sink_stall_until = fabric_cycle + 2500;
          wait_fabric(900);
          step++;
        end
      end
    join_none
    fill_history(32, 300);
    for (int p = 0; p < 16; p++) begin
      wait_source_below(64);
      send_packet(300);
      if (p % 5 == 2)
        send_config(8, 3, 5, 4, 2 + p);
    end
    wait_drained(120000);
    done = 1'b1;
    sink_ready_percent = 100;
  endtask

  // Core reset in mid-traffic, in mid-packet and with s_csi_tvalid high
  task automatic test_core_reset();
    power_up(16);
    send_config(8, 0, 4, 4, 1);
    fill_history(32, 200);
    wait_source_idle();

    // spectra leaving and a packet half accepted
    while (spectra_received < 40)
      @(posedge core_clk);
    send_packet(400);
    send_packet(200);
    while (source_queue.size() > 500)
      @(posedge core_clk);
    core_reset(8);
    send_config(8, 0, 4, 4, 2);
    fill_history(32, 200);
    wait_drained();

    // configuration beat offered through a reset, taken in the first cycle after it
    core_reset_at = core_cycle + 2;
    core_reset_length = 12;
    wait_core(5);
    send_config(8, 1, 4, 4, 3);
    core_ready_watch = 1'b1;
    wait_core(30);
    send_config(8, 1, 4, 4, 4);
    wait_drained();

    // reset while status beats cross the FIFO
    for (int offset = 0; offset < 48; offset += 3) begin
      send_config(8, 1, 4, 4, 100 + offset);
      wait_source_idle();
      core_reset(8, core_cycle + 1 + offset);
      core_ready_watch = 1'b1;
      send_config(16, 0, 4, 4, 150 + offset);
      wait_drained();
    end

    // reset at minimum length with a packet in progress from the start
    send_packet(300);
    core_reset_at = core_cycle + 5;
    core_reset_length = 8;
    send_packet(64);
    send_config(8, 0, 4, 4, 20);
    fill_history(32, 200);
    send_config(8, 0, 4, 4, 21);
    wait_drained();
  endtask

  // Fabric reset across every beat of a spectrum and with a status beat pending
  task automatic test_fabric_reset();
    power_up(16);
    send_config(8, 0, 4, 4, 1);
    fill_history(32, 200);
    wait_source_idle();

    for (int offset = 0; offset < 8; offset++) begin
      while (!(in_spectrum && spectrum_beat == 1))
        @(posedge fabric_clk);
      fabric_reset(8 + (offset % 3) * 4, fabric_cycle + 1 + offset);
      wait_fabric(20 + offset * 7);
    end
    send_config(8, 0, 4, 4, 2);
    wait_drained();

    // status beat held at the output, then in the FIFO
    sink_stop = 1'b1;
    send_config(8, 0, 4, 4, 3);
    wait_fabric(100);
    fabric_reset(10);
    sink_stop = 1'b0;
    wait_drained();
    sink_stop = 1'b1;
    send_config(8, 0, 4, 4, 4);
    send_config(8, 0, 4, 4, 5);
    wait_fabric(100);
    fabric_reset(8);
    sink_stop = 1'b0;
    wait_drained();

    // fabric reset while spectra of the next hops are made
    for (int p = 0; p < 8; p++) begin
      wait_source_below(64);
      send_packet(300);
      if (p == 4)
        send_config(8, 0, 4, 4, 6);
    end
    while (model.spectra.size() > 150)
      @(posedge core_clk);
    fabric_reset(8, fabric_cycle + 1 + $urandom_range(7));
    while (model.spectra.size() > 60)
      @(posedge core_clk);
    fabric_reset(30);
    wait_drained();
    send_config(8, 0, 4, 4, 7);
    wait_drained();

    // The sink stops with the last two spectra of a hop still in the engine,
    // and a status beat queues behind them. The sink then takes ten beats and
    // stops again before the status beat has been passed, so the fabric reset
    // that follows must not lose it.
    for (int p = 0; p < 4; p++)
      send_packet(300);
    sink_stop_stream = 63;
    while (!sink_stop)
      @(posedge fabric_clk);
    wait_fabric(100);
    send_config(8, 0, 4, 4, 8);
    wait_core(400);
    sink_budget = 10;
    sink_stop = 1'b0;
    while (!sink_stop)
      @(posedge fabric_clk);
    wait_fabric(40);
    fabric_reset(8);
    sink_stop = 1'b0;
    wait_drained();
  endtask

  // Both resets together at minimum length from a random point in traffic
  task automatic test_both_resets();
    power_up(8);
    send_config(8, 0, 4, 4, 1);
    fill_history(32, 200);
    for (int p = 0; p < 3; p++)
      send_packet(300);
    wait_core(1000 + $urandom_range(1500));
    fork
      core_reset(8);
      fabric_reset(8);
    join
    send_config(8, 0, 4, 4, 2);
    fill_history(34, 200);
    send_packet(300);
    while (model.spectra.size() > 100)
      @(posedge core_clk);
    wait_core($urandom_range(100));
    fork
      core_reset(8);
      fabric_reset(8, fabric_cycle + 3);
    join
    send_config(16, 0, 4, 4, 3);
    wait_drained();
  endtask

  // Core reset with the sink stopped after each beat of a spectrum
  task automatic test_reset_sweep();
    longint filled;
    power_up(16);
    for (int beat = 1; beat <= 8; beat++) begin
      send_config(8, 0, 4, 4, beat);
      fill_history(32, 200);
      wait_source_idle();
      sink_pause_after = beat;
      while (!sink_stop)
        @(posedge fabric_clk);
      wait_fabric(40);
      core_reset(8);
      wait_fabric(30);
      sink_stop = 1'b0;
      filled = zero_filled;
      wait_drained();
      $display("reset sweep: sink stopped after %0d beats, %0d spectra completed with zero data",
               beat, zero_filled - filled);
    end
  endtask

  // Slot protection at H = 1, then an armed pass cancelled by a change of H
  task automatic test_stall();
    longint offered;
    longint accepted;
    int packet;
    power_up(16);
    status_rule = 1;

    // Tail of a packet cut by the reset. It is discarded and must not count
    // as a packet for slot protection.
    send_packet(20);
    send_config(8, 0, 4, 1, 1);
    fill_history(32, 512);
    for (packet = 32; packet < 40; packet++) begin
      wait_source_idle();
      offered = core_cycle;
      send_packet(512);
      while (!in_csi_packet)
        @(posedge core_clk);
      accepted = last_first_beat_cycle;
      $display("stall: packet %0d offered at %0d, first beat taken at %0d", packet, offered, accepted);
      if (packet >= 36 && accepted > offered + 8 && hop_seen[(packet - 5) % 64]
          && hop_last_spectrum[(packet - 5) % 64] > 0
          && accepted > hop_last_spectrum[(packet - 5) % 64] + 64)
        fail($sformatf("packet %0d waited until cycle %0d, after hop %0d had left at %0d",
                       packet, accepted, packet - 5, hop_last_spectrum[(packet - 5) % 64]));
    end
    wait_drained();
    if (mid_packet_stalls > 0)
      fail($sformatf("%0d stall cycles inside packets at G = 8 without partial groups", mid_packet_stalls));
    send_config(8, 0, 4, 4, 2);
    for (int p = 0; p < 4; p++)
      send_packet(512);
    send_config(8, 0, 4, 4, 3);
    wait_drained();

    // restart by a change of reference antenna between a hop's last two packets
    for (int p = 0; p < 3; p++)
      send_packet(512);
    wait_source_idle();
    wait_core(600);
    send_config(8, 1, 4, 4, 4);
    send_packet(512);
    send_packet(100);
    send_config(8, 1, 4, 4, 5);
    wait_drained();
  endtask

  // Configuration beats against a pending status beat, and a fabric reset
  // whose entry edge transfers a status beat
  task automatic test_status_beats();
    longint configs_before;
    longint stalls_before;
    longint delay;
    int hits_before;
    int resets_before;
    int cases;
    int tag;
    power_up(16);
    wait_core(100);
    status_rule = 2;

    // two configuration beats in consecutive cycles on an idle engine
    send_config(16, 0, 4, 1, 1);
    send_config(16, 0, 4, 1, 2);
    wait_drained();

    // FIFO full behind a stopped sink, then two configuration beats and a
    // packet of 64 G tones
    fill_history(31, 4);
    send_packet(2);
    sink_stop_stream = 64;
    while (!sink_stop)
      @(posedge fabric_clk);
    wait_core(4000);
    configs_before = configs_accepted;
    stalls_before = mid_packet_stalls;
    send_config(16, 0, 4, 1, 3);
    send_config(16, 0, 4, 1, 4);
    send_packet(1024);
    wait_core(3000);
    if (configs_accepted - configs_before != 1)
      fail($sformatf("%0d configuration beats accepted while m_spec_tready was low, 1 expected",
                     configs_accepted - configs_before));
    sink_stop = 1'b0;
    wait_drained();
    if (mid_packet_stalls != stalls_before)
      fail($sformatf("%0d stall cycles inside the packet behind the configuration beats",
                     mid_packet_stalls - stalls_before));

    // The sink keeps tready high through the fabric reset, so the status beat
    // can leave at the edge where the reset reaches stage 2. The delay from
    // acceptance to that edge is measured first and the reset swept around it.
    status_rule = 0;
    repeat_forbidden = 1'b1;
    ready_through_reset = 1'b1;
    for (int t = 0; t < 256; t++)
      status_tag_seen[t] = 1'b0;
    send_config(16, 0, 4, 1, 10);
    wait_drained();
    delay = last_status_fabric_cycle - config_accept_fabric_cycle;
    $display("status sweep: status beat leaves %0d fabric edges after its configuration beat", delay);
    tag = 11;
    cases = 0;
    for (int length = 8; length <= 20; length += 2) begin
      for (int offset = -2; offset <= 1; offset++) begin
        configs_before = configs_accepted;
        hits_before = status_entry_hits;
        send_config(16, 0, 4, 1, tag);
        while (configs_accepted == configs_before)
          @(posedge core_clk);
        resets_before = fabric_resets;
        fabric_reset(length, config_accept_fabric_cycle + delay - 2 + offset);
        if (fabric_resets != resets_before + 1)
          fail($sformatf("fabric reset for tag %0d was scheduled too late to be applied", tag));
        wait_fabric(200);
        wait_drained();
        $display("status sweep: tag %0d, reset of %0d cycles at offset %0d, status beat at the entry edge: %0d",
                 tag, length, offset, status_entry_hits - hits_before);
        tag++;
        cases++;
      end
    end
    $display("status sweep: %0d of %0d cases transferred the status beat at the reset's entry edge",
             status_entry_hits, cases);
    if (status_entry_hits == 0)
      fail("no fabric reset entered at the edge that transferred a status beat");
    repeat_forbidden = 1'b0;
    ready_through_reset = 1'b0;
  endtask

  // PACKET END CASES
  function automatic void start_end_case();
    packet_ends = 0;
    end_wait_worst = -1;
  endfunction

  task automatic finish_end_case(string label, int ends);
    wait_source_idle();
    if (end_wait_worst >= 0)
      $display("short_ends %s: longest packet-end wait %0d cycles (offered at %0d, taken at %0d), %0d ends, limit %0d",
               label, end_wait_worst, end_worst_offer, end_worst_take, packet_ends, END_WAIT_LIMIT);
    if (packet_ends != ends)
      fail($sformatf("short_ends %s: %0d packet ends taken, %0d expected", label, packet_ends, ends));
    else if (end_wait_worst == 0)
      fail($sformatf("short_ends %s: no packet end was held while two zero runs were open", label));
    else if (end_wait_worst > END_WAIT_LIMIT)
      fail($sformatf("short_ends %s: a packet end waited %0d cycles, limit %0d",
                     label, end_wait_worst, END_WAIT_LIMIT));

    // At most two runs are open once the last end is taken
    wait_core(1000);
    wait_drained();
  endtask

  // One-beat and short packets back to back at G = 8, so that packet ends meet
  // two open zero runs. H = 32 leaves a single pass of spectra in the run.
  task automatic test_short_ends();
    if (core_cycle == 0)
      power_up(16);
    status_rule = 1;

    start_end_case();
    send_config(8, 0, 4, 32, 1);
    for (int p = 0; p < 31; p++)
      send_packet(1);
    finish_end_case("31 one-beat packets", 31);

    for (int tones = 2; tones <= 5; tones++) begin
      start_end_case();
      send_packet(1);
      send_packet(1);
      send_packet(tones);
      finish_end_case($sformatf("two one-beat packets and one of %0d tones", tones), 3);
    end

    for (int tones = 2; tones <= 5; tones++) begin
      start_end_case();
      send_packet(1);
      send_packet(1);
      send_packet(tones, NORMAL, 1'b0);
      send_config(8, 0, 4, 32, tones);
      finish_end_case($sformatf("two one-beat packets and %0d tones cut by a configuration beat", tones), 3);
    end
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "group_size": test_group_size();
      "packets": test_packets();
      "exponents": test_exponents();
      "config": test_config();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_resets": test_both_resets();
      "reset_sweep": test_reset_sweep();
      "stall": test_stall();
      "status_beats": test_status_beats();
      "short_ends": test_short_ends();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // IDLE INPUT READY
  // With the output drained, the sink ready and no beat offered, none of the
  // stall rules can hold once the close queue has emptied. 1,000 cycles covers
  // the longest zero run (384 port cycles) with a wide margin.
  longint idle_cycles = 0;

  always @(posedge core_clk) begin
    if (s_csi_tvalid || !core_rst_n || !(&core_sync) || !fabric_rst_n || !(&fabric_sync)
        || !m_spec_tready || in_spectrum || model.spectra.size() > 0 || model.statuses.size() > 0)
      idle_cycles <= 0;
    else
      idle_cycles <= idle_cycles + 1;
    if (idle_cycles >= 1000 && !s_csi_tready) begin
      fail("s_csi_tready low with the engine idle for 1,000 cycles");
      idle_cycles <= 0;
    end
  end

  // WATCHDOG
  always @(posedge core_clk) begin
    if (core_cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  initial begin
    clear_hop_records();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    run_test(test_name);

    // signoff takes twelve runs at most, so a second test can share a run. It
    // starts after a core reset at minimum length.
    if (then_name != "") begin
      wait_drained();
      core_reset(8);
      run_test(then_name);
      test_name = {test_name, " and ", then_name};
    end

    // Quiet tail for the idle and output checks
    wait_core(1100);

    if (errors == 0 && (old_spectra.size() > 0 || old_statuses.size() > 0))
      forget_old();
    if (model.spectra.size() > 0 || model.statuses.size() > 0)
      fail($sformatf("%0d spectra and %0d status beats never left", model.spectra.size(), model.statuses.size()));
    if (drops_seen > spectra_skipped - skipped_at_core_reset)
      fail($sformatf("spectrum drop counter %0d exceeds the %0d spectra missing since the last core reset",
                     drops_seen, spectra_skipped - skipped_at_core_reset));
    $display("test %s: %0d core cycles, %0d beats and %0d packets in, %0d spectra and %0d status beats out",
             test_name, core_cycle, beats_accepted, packets_accepted, spectra_received, statuses_received);
    $display("test %s: %0d core and %0d fabric resets, %0d spectra skipped after fabric resets, %0d completed with zero data, %0d repeated status beats",
             test_name, core_resets, fabric_resets, spectra_skipped, zero_filled, duplicates);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

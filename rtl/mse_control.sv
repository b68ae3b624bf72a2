// Settings, packet framing, hop accounting, input stall rules and status beats.
module mse_control #(
  parameter int LANE_LATENCY = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic [31:0]  beat_fields,
  input  logic         beat_last,
  input  logic         beat_config,
  input  logic         beat_tone_reserved,
  input  logic         beat_config_reserved,
  output logic         beat_take,

  output logic         lane_valid,
  output logic         lane_tone,
  output logic         lane_start,
  output logic [1:0]   lane_ref,

  output logic         close_valid,
  output logic         close_token,
  output logic         close_run,
  output logic [5:0]   close_group,
  output logic [7:0]   close_seq,
  output logic [5:0]   close_slot,
  output logic         close_closing,
  output logic         close_first,
  output logic [3:0]   close_k,
  input  logic         entry_free,
  input  logic         run_done,
  input  logic         token_done,
  output logic         run_hold,
  output logic         config_hold,
  input  logic [15:0]  sat_count,

  output logic         hop_push,
  output logic [7:0]   hop_seq,
  output logic [5:0]   hop_slot,
  output logic [5:0]   hop_number,
  output logic         hop_confirmed,
  output logic         hop_confirm,
  output logic         hop_cancel,

  output logic         status_valid,
  output logic [127:0] status_data,
  output logic [15:0]  status_user,
  input  logic         status_ready,
  input  logic         status_pending,
  input  logic         spec_drop
);

  localparam int QUEUE_ENTRIES = 6;

  // SETTINGS
  logic [1:0] group_code;     // G = 8 << group_code
  logic [1:0] ref_antenna;
  logic [3:0] k_shift;
  logic [5:0] hop_setting;

  // PACKET STATE
  logic       discarding;
  logic       in_packet;
  logic [5:0] tone_pos;
  logic [6:0] group_index;    // 64 once the packet is past 64G tones
  logic [7:0] seq;
  logic [5:0] slot;
  logic       packet_first;
  logic       packet_closing;

  // HOP STATE
  logic       restart_pending;
  logic [5:0] fill;
  logic [5:0] hop_pos;        // packets of the open hop, 0 before its first
  logic [5:0] hop_len;
  logic [15:0] hop_count;
  logic       predict_pending;
  logic [7:0] predict_seq;
  logic [5:0] predict_slot;
  logic [5:0] predict_number;
  logic       predicted;

  // FLOW STATE
  logic [2:0] entries_used;
  logic [1:0] runs_open;      // zero runs accepted and not yet done
  logic       token_busy;

  // COUNTERS
  logic [15:0] packet_count;
  logic [15:0] tone_drops;
  logic [15:0] format_errors;
  logic [7:0]  spec_drops;

  // HEAD BEAT CLASSES
  logic       is_tone;
  logic       is_config;
  logic       tone_normal;
  logic       first_beat;
  logic [5:0] cur_pos;
  logic [6:0] cur_group;
  logic       in_range;
  logic [5:0] group_mask;
  logic       pos_last;
  logic       tone_close;
  logic       cut;
  logic       cut_close;
  logic       token;
  logic       needs_entry;

  assign is_tone     = beat_valid && !beat_config;
  assign is_config   = beat_valid && beat_config;
  assign tone_normal = is_tone && !discarding;
  assign first_beat  = tone_normal && !in_packet;
  assign cur_pos     = in_packet ? tone_pos : 6'd0;
  assign cur_group   = in_packet ? group_index : 7'd0;
  assign in_range    = !cur_group[6];
  assign group_mask  = {group_code == 2'd3, group_code >= 2'd2, group_code != 2'd0, 3'b111};
  assign pos_last    = cur_pos == group_mask;
  assign tone_close  = tone_normal && in_range && (pos_last || beat_last);
  assign cut         = is_config && in_packet;
  assign cut_close   = cut && in_range;
  assign token       = is_config && !in_packet;
  assign needs_entry = tone_close || cut_close || token;

  // STALL RULES
  // The status rule and slot protection act at the port in csi_rx, which takes a
  // configuration beat only while config_hold is low and no other configuration beat
  // is buffered there. A configuration beat inside a CSI packet first ends the packet
  // in a cycle of its own and is taken in a later cycle.
  logic       stall;
  logic       act;

  assign stall       = needs_entry && entries_used == 3'(QUEUE_ENTRIES);
  assign config_hold = status_pending || status_valid || token_busy;

  assign act       = beat_valid && !stall;
  assign beat_take = act && !cut;

  // PACKET START
  logic       new_hop;
  logic [5:0] fill_next;
  logic [5:0] len_next;
  logic [5:0] pos_next;
  logic       hop_closes;
  logic       hop_spectra;
  logic [15:0] hop_count_next;
  logic       next_closes;
  logic       next_spectra;
  logic [5:0] slot_next;

  assign new_hop        = restart_pending || hop_pos == 6'd0;
  assign fill_next      = restart_pending ? 6'd1 : (fill == 6'd32 ? 6'd32 : fill + 6'd1);
  assign len_next       = new_hop ? hop_setting : hop_len;
  assign pos_next       = new_hop ? 6'd1 : hop_pos + 6'd1;
  assign hop_closes     = pos_next == len_next;
  assign hop_spectra    = hop_closes && fill_next == 6'd32;
  assign hop_count_next = hop_count + 16'(hop_closes);
  assign next_closes    = hop_closes ? (hop_setting == 6'd1) : (pos_next + 6'd1 == len_next);
  assign next_spectra   = next_closes && fill_next >= 6'd31;
  assign slot_next      = (slot == 6'd35) ? 6'd0 : slot + 6'd1;

  // CONFIGURATION PARSER
  logic [7:0] field_group;
  logic [3:0] field_ref;
  logic [3:0] field_k;
  logic [7:0] field_hop;
  logic [7:0] field_tag;
  logic [2:0] error_code;
  logic       config_ok;
  logic [1:0] new_group_code;
  logic       changes_group;
  logic       changes_hop;
  logic       cancel_now;

  assign field_group = beat_fields[7:0];
  assign field_ref   = beat_fields[11:8];
  assign field_k     = beat_fields[15:12];
  assign field_hop   = beat_fields[23:16];
  assign field_tag   = beat_fields[31:24];

  always_comb begin
    unique case (field_group)
      8'd8:    new_group_code = 2'd0;
      8'd16:   new_group_code = 2'd1;
      8'd32:   new_group_code = 2'd2;
      default: new_group_code = 2'd3;
    endcase
    if (field_group != 8'd8 && field_group != 8'd16 && field_group != 8'd32 && field_group != 8'd64) begin
      error_code = 3'd1;
    end else if (field_ref > 4'd3) begin
      error_code = 3'd2;
    end else if (field_k == 4'd0) begin
      error_code = 3'd3;
    end else if (field_hop == 8'd0 || field_hop > 8'd32) begin
      error_code = 3'd4;
    end else if (beat_config_reserved) begin
      error_code = 3'd5;
    end else begin
      error_code = 3'd0;
    end
  end

  assign config_ok     = error_code == 3'd0;
  assign changes_group = config_ok && (new_group_code != group_code || field_ref[1:0] != ref_antenna);
  assign changes_hop   = config_ok && field_hop[5:0] != hop_setting;
  assign cancel_now    = act && token && (changes_group || (changes_hop && (hop_pos == 6'd0 || restart_pending)));

  // LANE BEAT
  assign lane_valid = act && ((tone_normal && in_range) || cut_close);
  assign lane_tone  = !beat_config;
  assign lane_start = cur_pos == 6'd0;
  assign lane_ref   = ref_antenna;

  // SETTINGS AND PACKET FRAMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_code      <= 2'd1;
      ref_antenna     <= 2'd0;
      k_shift         <= 4'd4;
      hop_setting     <= 6'd4;
      discarding      <= 1'b1;
      in_packet       <= 1'b0;
      tone_pos        <= 6'd0;
      group_index     <= 7'd0;
      seq             <= 8'd0;
      slot            <= 6'd0;
      packet_first    <= 1'b0;
      packet_closing  <= 1'b0;
      restart_pending <= 1'b1;
      fill            <= 6'd0;
      hop_pos         <= 6'd0;
      hop_len         <= 6'd0;
      hop_count       <= 16'd0;
      packet_count    <= 16'd0;
      tone_drops      <= 16'd0;
      format_errors   <= 16'd0;
    end else if (act) begin
      if (is_tone && discarding) begin
        discarding <= !beat_last;
      end

      if (tone_normal) begin
        in_packet <= !beat_last;
        if (in_range) begin
          tone_pos    <= pos_last ? 6'd0 : cur_pos + 6'd1;
          group_index <= pos_last ? cur_group + 7'd1 : cur_group;
        end else begin
          tone_drops <= tone_drops + 16'd1;
        end
        if (beat_tone_reserved) begin
          format_errors <= format_errors + 16'd1;
        end
      end

      if (first_beat) begin
        restart_pending <= 1'b0;
        fill            <= fill_next;
        hop_len         <= len_next;
        hop_pos         <= hop_closes ? 6'd0 : pos_next;
        hop_count       <= hop_count_next;
        packet_first    <= restart_pending;
        packet_closing  <= hop_spectra;
      end

      if ((tone_normal && beat_last) || cut) begin
        seq          <= seq + 8'd1;
        slot         <= slot_next;
        packet_count <= packet_count + 16'd1;
      end

      if (cut) begin
        in_packet     <= 1'b0;
        format_errors <= format_errors + 16'd1;
      end

      if (token) begin
        discarding <= 1'b0;
        if (config_ok) begin
          group_code  <= new_group_code;
          ref_antenna <= field_ref[1:0];
          k_shift     <= field_k;
          hop_setting <= field_hop[5:0];
        end
        if (changes_group) begin
          restart_pending <= 1'b1;
        end
        if (!beat_last) begin
          format_errors <= format_errors + 16'd1;
        end
      end
    end
  end

  // CLOSE SIDEBAND
  // The descriptor of every close and configuration token is delayed to meet the
  // group sum at the lane outputs.
  logic       sb_run;
  logic [LANE_LATENCY-1:0] pipe_valid;
  logic [LANE_LATENCY-1:0] pipe_token;
  logic [LANE_LATENCY-1:0] pipe_run;
  logic [LANE_LATENCY-1:0][5:0] pipe_group;
  logic [LANE_LATENCY-1:0][7:0] pipe_seq;
  logic [LANE_LATENCY-1:0][5:0] pipe_slot;
  logic [LANE_LATENCY-1:0] pipe_closing;
  logic [LANE_LATENCY-1:0] pipe_first;
  logic [LANE_LATENCY-1:0][3:0] pipe_k;

  assign sb_run = !token && (beat_last || cut) && cur_group[5:0] != 6'd63;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_token <= '0;
    end else begin
      pipe_valid <= {pipe_valid[LANE_LATENCY-2:0], act && needs_entry};
      pipe_token <= {pipe_token[LANE_LATENCY-2:0], token};
    end
  end

  always_ff @(posedge clk) begin
    pipe_run     <= {pipe_run[LANE_LATENCY-2:0], sb_run};
    pipe_group   <= {pipe_group[LANE_LATENCY-2:0], cur_group[5:0]};
    pipe_seq     <= {pipe_seq[LANE_LATENCY-2:0], seq};
    pipe_slot    <= {pipe_slot[LANE_LATENCY-2:0], slot};
    pipe_closing <= {pipe_closing[LANE_LATENCY-2:0], first_beat ? hop_spectra : packet_closing};
    pipe_first   <= {pipe_first[LANE_LATENCY-2:0], first_beat ? restart_pending : packet_first};
    pipe_k       <= {pipe_k[LANE_LATENCY-2:0], k_shift};
  end

  assign close_valid   = pipe_valid[LANE_LATENCY-1];
  assign close_token   = pipe_token[LANE_LATENCY-1];
  assign close_run     = pipe_run[LANE_LATENCY-1];
  assign close_group   = pipe_group[LANE_LATENCY-1];
  assign close_seq     = pipe_seq[LANE_LATENCY-1];
  assign close_slot    = pipe_slot[LANE_LATENCY-1];
  assign close_closing = pipe_closing[LANE_LATENCY-1];
  assign close_first   = pipe_first[LANE_LATENCY-1];
  assign close_k       = pipe_k[LANE_LATENCY-1];

  // QUEUE ENTRIES AND ZERO RUNS
  // Entries are counted from the beat that needs one until the background releases
  // it, so the queue can never overflow with closes still inside the lanes. The
  // background keeps two zero runs at a time, so a packet end is held at the port
  // while two are open.
  assign run_hold = runs_open == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_used <= 3'd0;
      runs_open    <= 2'd0;
    end else begin
      entries_used <= entries_used + 3'(act && needs_entry) - 3'(entry_free);
      runs_open    <= runs_open + 2'(act && needs_entry && sb_run) - 2'(run_done);
    end
  end

  // HOP EVENTS
  // One event leaves per cycle. A prediction waits for a free cycle and is dropped if
  // its packet begins first, which then reports the hop as confirmed.
  logic emit_prediction;

  assign emit_prediction = predict_pending && !(act && first_beat) && !cancel_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_push        <= 1'b0;
      hop_confirmed   <= 1'b0;
      hop_confirm     <= 1'b0;
      hop_cancel      <= 1'b0;
      predict_pending <= 1'b0;
      predicted       <= 1'b0;
    end else begin
      hop_push    <= 1'b0;
      hop_confirm <= 1'b0;
      hop_cancel  <= 1'b0;

      if (act && first_beat) begin
        predict_pending <= next_spectra;
        predicted       <= 1'b0;
        if (hop_spectra && predicted) begin
          hop_confirm <= 1'b1;
        end else if (hop_spectra) begin
          hop_push      <= 1'b1;
          hop_confirmed <= 1'b1;
        end
      end else if (cancel_now) begin
        predict_pending <= 1'b0;
        predicted       <= 1'b0;
        hop_cancel      <= predicted;
      end else if (emit_prediction) begin
        predict_pending <= 1'b0;
        predicted       <= 1'b1;
        hop_push        <= 1'b1;
        hop_confirmed   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (act && first_beat) begin
      predict_seq    <= seq + 8'd1;
      predict_slot   <= slot_next;
      predict_number <= hop_count_next[5:0];
      hop_seq        <= seq;
      hop_slot       <= slot;
      hop_number     <= hop_count[5:0];
    end else if (emit_prediction) begin
      hop_seq    <= predict_seq;
      hop_slot   <= predict_slot;
      hop_number <= predict_number;
    end
  end

  // STATUS SNAPSHOT
  // Counters are taken when the configuration beat is accepted. The saturation and
  // spectrum drop counts are added when its token has left the background stage.
  logic [7:0]  snap_tag;
  logic [7:0]  snap_group;
  logic [1:0]  snap_ref;
  logic [3:0]  snap_k;
  logic [5:0]  snap_hop;
  logic [2:0]  snap_error;
  logic [15:0] snap_packets;
  logic [15:0] snap_hops;
  logic [15:0] snap_tone_drops;
  logic [15:0] snap_format_errors;

  always_ff @(posedge clk) begin
    if (act && token) begin
      snap_tag           <= field_tag;
      snap_group         <= config_ok ? field_group : 8'd8 << group_code;
      snap_ref           <= config_ok ? field_ref[1:0] : ref_antenna;
      snap_k             <= config_ok ? field_k : k_shift;
      snap_hop           <= config_ok ? field_hop[5:0] : hop_setting;
      snap_error         <= error_code;
      snap_packets       <= packet_count;
      snap_hops          <= hop_count;
      snap_tone_drops    <= tone_drops;
      snap_format_errors <= format_errors + 16'(!beat_last);
    end
  end

  // STATUS BEAT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
      token_busy   <= 1'b0;
      spec_drops   <= 8'd0;
    end else begin
      if (spec_drop) begin
        spec_drops <= spec_drops + 8'd1;
      end
      if (act && token) begin
        token_busy <= 1'b1;
      end else if (token_done) begin
        token_busy <= 1'b0;
      end
      if (token_done) begin
        status_valid <= 1'b1;
      end else if (status_ready) begin
        status_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_done) begin
      status_data <= {snap_format_errors,
                      snap_tone_drops,
                      snap_hops,
                      snap_packets,
                      sat_count,
                      spec_drops,
                      5'd0,
                      snap_error,
                      2'd0, snap_hop,
                      snap_k,
                      2'd0, snap_ref,
                      snap_group,
                      snap_tag};
      status_user <= {1'b1, 1'b0, snap_hops[5:0], 8'd0};
    end
  end

endmodule

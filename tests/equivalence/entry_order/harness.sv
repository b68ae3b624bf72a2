module entry_order (
  input logic         clk,
  input logic         hold_n,
  input logic         rst_n,
  input logic [127:0] s_csi_tdata,
  input logic         s_csi_tvalid,
  input logic         s_csi_tlast,
  input logic         s_csi_tuser,
  input logic         hops_pending,
  input logic [7:0]   oldest_seq,
  input logic         status_ready,
  input logic         status_pending,
  input logic         spec_drop
);

  // FRONT END
  // Every input but the clock is free. hold_n is left apart from rst_n, which covers the reset
  // synchronizer's own order of the two. The hop scheduler and status inputs only hold the port.
  // test_enable is 0 because scan_en is low outside scan shift.
  logic        s_csi_tready;
  logic        ent_valid;
  logic [1:0]  ent_pair;
  logic [5:0]  ent_group;
  logic [23:0] ent_data;
  logic        ent_sat;
  logic [7:0]  ent_seq;
  logic [5:0]  ent_slot;
  logic        ent_closing;
  logic        hop_push;
  logic [7:0]  hop_seq;
  logic [5:0]  hop_slot;
  logic [5:0]  hop_number;
  logic        hop_confirmed;
  logic        hop_confirm;
  logic        hop_cancel;
  logic        status_valid;
  logic [127:0] status_data;
  logic [15:0] status_user;

`ifdef MUTANT
  front_end_mutant u_front_end (
`else
  front_end u_front_end (
`endif
    .clk            (clk),
    .hold_n         (hold_n),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .s_csi_tdata    (s_csi_tdata),
    .s_csi_tvalid   (s_csi_tvalid),
    .s_csi_tlast    (s_csi_tlast),
    .s_csi_tuser    (s_csi_tuser),
    .s_csi_tready   (s_csi_tready),
    .ent_valid      (ent_valid),
    .ent_pair       (ent_pair),
    .ent_group      (ent_group),
    .ent_data       (ent_data),
    .ent_sat        (ent_sat),
    .ent_seq        (ent_seq),
    .ent_slot       (ent_slot),
    .ent_closing    (ent_closing),
    .hop_push       (hop_push),
    .hop_seq        (hop_seq),
    .hop_slot       (hop_slot),
    .hop_number     (hop_number),
    .hop_confirmed  (hop_confirmed),
    .hop_confirm    (hop_confirm),
    .hop_cancel     (hop_cancel),
    .hops_pending   (hops_pending),
    .oldest_seq     (oldest_seq),
    .status_valid   (status_valid),
    .status_data    (status_data),
    .status_user    (status_user),
    .status_ready   (status_ready),
    .status_pending (status_pending),
    .spec_drop      (spec_drop)
  );

  // START STATE
  // The engine is in reset at power-up, so the first cycle has rst_n low and every other register is free.
  // The induction step replaces this with the assumptions at the end of the file.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

`ifndef INDUCTION
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end
`endif

  // EXPECTED GROUP PER PAIR AND PARITY
  logic [2:0][1:0][5:0] next_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_group <= '0;
    end else if (ent_valid && ent_pair != 2'd3) begin
      next_group[ent_pair][ent_seq[0]] <= ent_group + 6'd1;
    end
  end

  // ENTRY ORDER
  // An entry in a reset cycle is not checked, because the background pipeline can still hold one at
  // the edge where the reset acts.
  always_comb begin
    if (rst_n && ent_valid) begin
      assert (ent_pair != 2'd3);
      assert (ent_group == next_group[ent_pair][ent_seq[0]]);
    end
  end

  // INVARIANTS
  // Induction starts from any state that meets these, so they describe every close still on its way to
  // the packers. issue_next is the next group that the background issues for a pair and parity. The
  // pending closes are walked in issue order: the older and newer zero runs, the close queue from its
  // head, the control unit's close pipe and the open packet. Along the walk the packets alternate in
  // parity, each continues from the last group, and the first pending close of a parity is the one
  // that the background issues next.
`ifdef INVARIANTS
  logic [4:0]           stage_valid;
  logic [4:0]           stage_entry;
  logic [4:0][1:0]      stage_pair;
  logic [4:0][5:0]      stage_group;
  logic [4:0]           stage_parity;
  logic [2:0][1:0][5:0] issue_next;
  logic [1:0][5:0]      parity_next;
  logic [1:0]           expect_pair;
  logic                 pipe_ok;
  logic                 issue_ok;
  logic                 walk_ok;

  // STAGES, YOUNGEST FIRST
  always_comb begin
    stage_valid  = {u_front_end.u_background.st4_valid, u_front_end.u_background.st3_valid,
                    u_front_end.u_background.st2_valid, u_front_end.u_background.st1_valid,
                    u_front_end.u_background.iss_valid};
    stage_entry  = stage_valid & ~{u_front_end.u_background.st4_token, u_front_end.u_background.st3_token,
                                   u_front_end.u_background.st2_token, u_front_end.u_background.st1_token,
                                   u_front_end.u_background.iss_token};
    stage_pair   = {u_front_end.u_background.st4_pair, u_front_end.u_background.st3_pair,
                    u_front_end.u_background.st2_pair, u_front_end.u_background.st1_pair,
                    u_front_end.u_background.iss_pair};
    stage_group  = {u_front_end.u_background.st4_group, u_front_end.u_background.st3_group,
                    u_front_end.u_background.st2_group, u_front_end.u_background.st1_group,
                    u_front_end.u_background.iss_group};
    stage_parity = {ent_seq[0], u_front_end.u_background.st3_seq[0], u_front_end.u_background.st2_seq[0],
                    u_front_end.u_background.st1_seq[0], u_front_end.u_background.iss_seq[0]};
  end

  // ENTRIES IN THE PIPELINE
  // Issues are at least two cycles apart and step through the pairs, so at most one entry of a pair is
  // in flight.
  always_comb begin
    pipe_ok     = u_front_end.u_background.issued_q == u_front_end.u_background.iss_valid;
    expect_pair = (u_front_end.u_background.issue_pair == 2'd0) ? 2'd2 : u_front_end.u_background.issue_pair - 2'd1;
    issue_next  = next_group;
    for (int s = 0; s < 5; s++) begin
      if (s < 4 && stage_valid[s] && stage_valid[s+1]) begin
        pipe_ok = 1'b0;
      end
      if (stage_entry[s]) begin
        if (stage_pair[s] != expect_pair || stage_group[s] != next_group[stage_pair[s]][stage_parity[s]]) begin
          pipe_ok = 1'b0;
        end
        issue_next[stage_pair[s]][stage_parity[s]] = stage_group[s] + 6'd1;
        expect_pair = (expect_pair == 2'd0) ? 2'd2 : expect_pair - 2'd1;
      end
    end
  end

  // ISSUE STATE
  // Within a group the pairs below issue_pair have had their entry, so their next group is one higher.
  logic       mid_group;
  logic       mid_parity;
  logic [5:0] mid_group_number;

  always_comb begin
    mid_group        = u_front_end.u_background.issue_pair != 2'd0;
    mid_parity       = u_front_end.u_background.issue_desc.seq[0];
    mid_group_number = u_front_end.u_background.issue_group;
    issue_ok = u_front_end.u_background.issue_pair != 2'd3
            && u_front_end.u_background.source_q != 2'd3
            && (!u_front_end.u_background.newer_active || u_front_end.u_background.older_active);
    if (u_front_end.u_background.newer_active) begin
      issue_ok &= u_front_end.u_background.newer_group <= u_front_end.u_background.older_group;
    end
    if (mid_group) begin
      unique case (u_front_end.u_background.source_q)
        2'd0: issue_ok &= u_front_end.u_background.count != 3'd0 && !u_front_end.u_background.head.token
                       && !u_front_end.u_background.newer_active
                       && (!u_front_end.u_background.older_active
                           || u_front_end.u_background.head.group < u_front_end.u_background.older_group);
        2'd1: issue_ok &= u_front_end.u_background.newer_active
                       && u_front_end.u_background.newer_group < u_front_end.u_background.older_group;
        2'd2: issue_ok &= u_front_end.u_background.older_active;
        default: issue_ok = 1'b0;
      endcase
    end
    for (int b = 0; b < 2; b++) begin
      parity_next[b] = issue_next[2][b];
      for (int q = 0; q < 2; q++) begin
        if (mid_group && mid_parity == 1'(b) && 2'(q) < u_front_end.u_background.issue_pair) begin
          issue_ok &= issue_next[q][b] == mid_group_number + 6'd1 && issue_next[2][b] == mid_group_number;
        end else begin
          issue_ok &= issue_next[q][b] == issue_next[2][b];
        end
      end
    end
  end

  // PENDING CLOSES
  localparam int ITEMS = 17;

  logic [ITEMS-1:0]      item_present;
  logic [ITEMS-1:0]      item_token;
  logic [ITEMS-1:0]      item_ends;
  logic [ITEMS-1:0]      item_parity;
  logic [ITEMS-1:0][5:0] item_group;
  logic                  packet_closed;

  always_comb begin
    item_present = '0;
    item_token   = '0;
    item_ends    = '0;
    item_parity  = '0;
    item_group   = '0;

    item_present[0] = u_front_end.u_background.older_active;
    item_ends[0]    = 1'b1;
    item_parity[0]  = u_front_end.u_background.older_desc.seq[0];
    item_group[0]   = u_front_end.u_background.older_group;

    item_present[1] = u_front_end.u_background.newer_active;
    item_ends[1]    = 1'b1;
    item_parity[1]  = u_front_end.u_background.newer_desc.seq[0];
    item_group[1]   = u_front_end.u_background.newer_group;

    for (int i = 0; i < 6; i++) begin
      automatic logic [3:0] slot = 4'(u_front_end.u_background.rd_ptr) + 4'(i);
      if (slot >= 4'd6) begin
        slot -= 4'd6;
      end
      item_present[2+i] = 3'(i) < u_front_end.u_background.count;
      item_token[2+i]   = u_front_end.u_background.queue[slot].token;
      item_parity[2+i]  = u_front_end.u_background.queue[slot].seq[0];
      item_group[2+i]   = u_front_end.u_background.queue[slot].group;
      item_ends[2+i]    = u_front_end.u_background.queue[slot].run || u_front_end.u_background.queue[slot].group == 6'd63;
    end

    for (int j = 0; j < 8; j++) begin
      item_present[8+j] = u_front_end.u_mse_control.pipe_valid[7-j];
      item_token[8+j]   = u_front_end.u_mse_control.pipe_token[7-j];
      item_parity[8+j]  = u_front_end.u_mse_control.pipe_seq[7-j][0];
      item_group[8+j]   = u_front_end.u_mse_control.pipe_group[7-j];
      item_ends[8+j]    = u_front_end.u_mse_control.pipe_run[7-j] || u_front_end.u_mse_control.pipe_group[7-j] == 6'd63;
    end

    // The open packet's next close, or the first close of the next packet
    packet_closed    = u_front_end.u_mse_control.in_packet && u_front_end.u_mse_control.group_index[6];
    item_present[16] = !packet_closed;
    item_parity[16]  = u_front_end.u_mse_control.seq[0];
    item_group[16]   = u_front_end.u_mse_control.in_packet ? u_front_end.u_mse_control.group_index[5:0] : 6'd0;
  end

  // WALK
  logic       known;
  logic       ended;
  logic       packet_parity;
  logic [5:0] packet_next;
  logic [1:0] seen;

  always_comb begin
    walk_ok       = 1'b1;
    known         = 1'b0;
    ended         = 1'b1;
    packet_parity = 1'b0;
    packet_next   = 6'd0;
    seen          = 2'b00;
    for (int n = 0; n < ITEMS; n++) begin
      if (item_present[n] && item_token[n]) begin
        walk_ok &= ended;
      end else if (item_present[n]) begin
        if (ended) begin
          if (known && item_parity[n] == packet_parity) begin
            walk_ok = 1'b0;
          end
          if (!seen[item_parity[n]]) begin
            walk_ok &= item_group[n] == parity_next[item_parity[n]];
          end else begin
            walk_ok &= item_group[n] == 6'd0;
          end
        end else begin
          walk_ok &= item_parity[n] == packet_parity && item_group[n] == packet_next;
        end
        known = 1'b1;
        ended = item_ends[n];
        packet_parity = item_parity[n];
        packet_next = item_group[n] + 6'd1;
        seen[item_parity[n]] = 1'b1;
      end
    end
    if (packet_closed && known) begin
      walk_ok &= ended && packet_parity == u_front_end.u_mse_control.seq[0];
    end
    for (int b = 0; b < 2; b++) begin
      if (!seen[b]) begin
        walk_ok &= parity_next[b] == 6'd0;
      end
    end
  end

  // QUEUE AND CONTROL STATE
  logic       queue_ok;
  logic [3:0] pipe_count;

  always_comb begin
    pipe_count = '0;
    for (int j = 0; j < 8; j++) begin
      pipe_count += 4'(u_front_end.u_mse_control.pipe_valid[j]);
    end
    queue_ok = u_front_end.u_background.count <= 3'd6
            && u_front_end.u_background.rd_ptr <= 3'd5
            && u_front_end.u_background.wr_ptr <= 3'd5
            && (4'(u_front_end.u_background.wr_ptr) == 4'(u_front_end.u_background.rd_ptr) + 4'(u_front_end.u_background.count)
                || 4'(u_front_end.u_background.wr_ptr) + 4'd6 == 4'(u_front_end.u_background.rd_ptr) + 4'(u_front_end.u_background.count))
            && u_front_end.u_mse_control.entries_used <= 3'd6
            && 5'(u_front_end.u_mse_control.entries_used) ==
               5'(u_front_end.u_background.count) + 5'(pipe_count) + 5'(u_front_end.u_background.entry_free)
            && (!u_front_end.u_mse_control.in_packet || !u_front_end.u_mse_control.discarding)
            && u_front_end.u_mse_control.group_index <= 7'd64;
  end

  // INDUCTION STEP
  // The first cycle either has rst_n low or meets every assertion, and the next cycle must meet them
  // again. With the power-up reset this proves the set for every cycle, the entry order included.
`ifdef INDUCTION
  always_comb begin
    if (first) begin
      assume (!rst_n || (pipe_ok && issue_ok && walk_ok && queue_ok));
      assume (!rst_n || !ent_valid || (ent_pair != 2'd3 && ent_group == next_group[ent_pair][ent_seq[0]]));
    end else if (rst_n) begin
      assert (pipe_ok);
      assert (issue_ok);
      assert (walk_ok);
      assert (queue_ok);
    end
  end
`else
  always_comb begin
    if (rst_n) begin
      assert (pipe_ok);
      assert (issue_ok);
      assert (walk_ok);
      assert (queue_ok);
    end
  end
`endif
`endif

endmodule

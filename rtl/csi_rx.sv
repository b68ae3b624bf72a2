// CSI input register with skid buffer, port-side packet framing and the port stall rules.
module csi_rx (
  input  logic         clk,
  input  logic         hold_n,
  input  logic         rst_n,

  input  logic [127:0] s_csi_tdata,
  input  logic         s_csi_tvalid,
  input  logic         s_csi_tlast,
  input  logic         s_csi_tuser,
  output logic         s_csi_tready,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last,
  output logic         beat_config,
  output logic         beat_tone_reserved,    // a tone beat with [127:124] set
  output logic         beat_config_reserved,  // a configuration beat with [127:32] set
  input  logic         beat_take,

  input  logic         run_hold,              // two zero runs are open
  output logic         end_waiting,           // a packet end waited at the port on run_hold last cycle
  input  logic         config_hold,           // a status beat is pending or its token is on its way
  input  logic         hops_pending,
  input  logic [7:0]   oldest_seq
);

  localparam int BEAT_BITS = 133;

  logic                 ready_q;
  logic                 accept;
  logic [BEAT_BITS-1:0] port_beat;
  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_beat;
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 head_free;
  logic                 skid_valid_next;

  // PORT FRAMING
  // These registers follow the packet framing of the control unit beat for beat, so
  // port_seq is the sequence number of the packet that a first beat at the port opens.
  logic       port_discarding;
  logic       port_in_packet;
  logic [7:0] port_seq;
  logic       port_ends;
  logic       port_first;

  assign port_ends  = s_csi_tuser ? port_in_packet : (s_csi_tlast && !port_discarding);
  assign port_first = !s_csi_tuser && !port_in_packet && !port_discarding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_discarding <= 1'b1;
      port_in_packet  <= 1'b0;
      port_seq        <= 8'd0;
    end else if (accept) begin
      if (s_csi_tuser) begin
        port_discarding <= 1'b0;
        port_in_packet  <= 1'b0;
      end else if (port_discarding) begin
        port_discarding <= !s_csi_tlast;
      end else begin
        port_in_packet <= !s_csi_tlast;
      end
      if (port_ends) begin
        port_seq <= port_seq + 8'd1;
      end
    end
  end

  // SLOT PROTECTION
  // Both candidate sequence numbers are checked from registers, and the accept only
  // selects one of them. hops_pending and oldest_seq lag by one cycle, which is safe
  // because a hop is queued at the first beat of its packet N or N-1, long before
  // packet N+5 can reach the port, and the oldest hop only moves to younger packets.
  logic [7:0] distance_same;
  logic [7:0] distance_next;
  logic       busy_same;
  logic       busy_next;
  logic       first_hold;

  assign distance_same = port_seq - oldest_seq;
  assign distance_next = port_seq + 8'd1 - oldest_seq;
  assign busy_same     = hops_pending && !distance_same[7] && (distance_same >= 8'd5);
  assign busy_next     = hops_pending && !distance_next[7] && (distance_next >= 8'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_hold <= 1'b0;
    end else begin
      first_hold <= (accept && port_ends) ? busy_next : busy_same;
    end
  end

  // PORT
  // A beat that ends a packet waits at the port while two zero runs are open or
  // another packet end is still buffered, a configuration beat waits while a status
  // beat is pending or another configuration beat is buffered, and a first beat waits
  // while its slot is protected. The rules look at tlast and tuser of the offered
  // beat, so the wait is seen by the source instead of being hidden in the skid
  // buffer. The registered ready is also masked by the synchronizer's second stage,
  // so it falls one cycle before the synchronous reset reaches this logic.
  logic end_hold;
  logic config_wait;

  assign end_hold     = run_hold
                     || (head_valid && head_beat[132])
                     || (skid_valid && skid_beat[132]);
  assign config_wait  = config_hold
                     || (head_valid && head_beat[129])
                     || (skid_valid && skid_beat[129]);
  assign s_csi_tready = ready_q && hold_n
                     && !(port_ends && end_hold)
                     && !(s_csi_tuser && config_wait)
                     && !(port_first && first_hold);
  assign accept       = s_csi_tvalid && s_csi_tready;

  // A packet end held by the two open runs is told to the background, which then
  // lets the older run go first, so that the wait is one run at most. It is
  // registered to keep the input ports' paths short; a group issued in the cycle of
  // the lag adds one group (six port cycles) to the wait at most.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_waiting <= 1'b0;
    end else begin
      end_waiting <= s_csi_tvalid && port_ends && run_hold;
    end
  end

  // DECODE
  assign port_beat = {port_ends,
                      |s_csi_tdata[127:32],
                      |s_csi_tdata[127:124],
                      s_csi_tuser,
                      s_csi_tlast,
                      s_csi_tdata};

  // HEAD AND SKID
  assign head_free       = !head_valid || beat_take;
  assign skid_valid_next = skid_valid ? !head_free : (accept && !head_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      ready_q    <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_beat <= skid_valid ? skid_beat : port_beat;
    end
    if (!skid_valid && !head_free) begin
      skid_beat <= port_beat;
    end
  end

  // BEAT FIELDS
  assign beat_valid           = head_valid;
  assign beat_data            = head_beat[127:0];
  assign beat_last            = head_beat[128];
  assign beat_config          = head_beat[129];
  assign beat_tone_reserved   = head_beat[130];
  assign beat_config_reserved = head_beat[131];

endmodule

// Hop queue and history read scheduler for the Doppler lanes.
module hop_scheduler #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  hop_push,
  input  logic [7:0]            hop_seq,
  input  logic [5:0]            hop_slot,
  input  logic [5:0]            hop_number,
  input  logic                  hop_confirmed,
  input  logic                  hop_confirm,
  input  logic                  hop_cancel,
  output logic                  hops_pending,
  output logic [7:0]            oldest_seq,

  output logic [LANES-1:0]      rd_en,
  output logic [LANES-1:0][2:0] rd_bank,
  output logic [LANES-1:0][7:0] rd_addr,
  output logic [LANES-1:0][2:0] rd_entry,
  input  logic [5:0][1:0][7:0]  commit_seq,
  input  logic [5:0][1:0][5:0]  commit_count,
  input  logic                  lane_stall,

  input  logic [LANES-1:0]      lane_room,
  input  logic [LANES-1:0]      lane_busy,
  output logic                  lane_flush,
  output logic [LANES-1:0]      lane_issue,
  output logic [LANES-1:0][4:0] lane_index,
  output logic [LANES-1:0][7:0] lane_stream,
  output logic [LANES-1:0][5:0] lane_hop
);

  localparam int DEPTH = 8;
  localparam int STEPS = 192 / LANES;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN,
    FLUSH
  } pass_state_t;

  pass_state_t state;
  logic        issue;
  logic        pass_done;
  logic        c0_last;         // candidate read is the last of the pass
  logic [5:0]  flight;          // reads issued in the last six cycles

  // HOP QUEUE
  logic [7:0] queue_seq [DEPTH];
  logic [5:0] queue_slot [DEPTH];
  logic [5:0] queue_number [DEPTH];
  logic [2:0] head;
  logic [2:0] tail;
  logic [3:0] count;
  logic       newest_unconfirmed;
  logic       head_unconfirmed;
  logic       cancel_drop;
  logic       drop_running;
  logic       push_accept;
  logic [2:0] write_slot;
  logic       queue_clk;

  assign pass_done = issue && c0_last;
  assign head_unconfirmed = newest_unconfirmed && count == 4'd1;
  assign cancel_drop = hop_cancel && newest_unconfirmed;
  assign drop_running = cancel_drop && count == 4'd1 && (state == SETUP || state == RUN);
  assign push_accept = hop_push && (count != 4'(DEPTH) || pass_done || cancel_drop);
  assign write_slot = cancel_drop ? tail - 3'd1 : tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      newest_unconfirmed <= 1'b0;
    end else begin
      head <= head + 3'(pass_done);
      tail <= write_slot + 3'(push_accept);
      count <= count + 4'(push_accept) - 4'(pass_done) - 4'(cancel_drop);
      if (push_accept) begin
        newest_unconfirmed <= !hop_confirmed;
      end else if (hop_confirm || cancel_drop) begin
        newest_unconfirmed <= 1'b0;
      end
    end
  end

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push_accept),
    .test_enable (test_enable),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_seq[write_slot] <= hop_seq;
    queue_slot[write_slot] <= hop_slot;
    queue_number[write_slot] <= hop_number;
  end

  // SLOT PROTECTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hops_pending <= 1'b0;
      oldest_seq <= '0;
    end else begin
      hops_pending <= count != 4'd0;
      if (count != 4'd0) begin
        oldest_seq <= queue_seq[head];
      end
    end
  end

  // PASS CONTROL
  // An unconfirmed hop starts only on empty lanes, because a cancel flushes
  // every lane and must not take spectra of the previous hop with it.
  logic       lanes_free;
  logic       start;
  logic [1:0] flush_wait;

  assign lanes_free = !(|lane_busy) && flight == '0;
  assign start = state == IDLE && count != 4'd0 && !hop_cancel && (!head_unconfirmed || lanes_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      flush_wait <= '0;
      lane_flush <= 1'b0;
    end else begin
      lane_flush <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (drop_running) begin
            state <= FLUSH;
            flush_wait <= 2'd3;
          end else begin
            state <= RUN;
          end
        end
        RUN: begin
          if (drop_running) begin
            state <= FLUSH;
            flush_wait <= 2'd3;
          end else if (pass_done) begin
            state <= IDLE;
          end
        end
        default: begin
          // The last read can still be on its way to a lane, so the flush
          // waits until every issued sample has been delivered.
          if (flush_wait == 2'd0) begin
            lane_flush <= 1'b1;
            state <= IDLE;
          end else begin
            flush_wait <= flush_wait - 2'd1;
          end
        end
      endcase
    end
  end

  // PASS PARAMETERS
  // Time index n lives in slot (slot_N + 5 + n) mod 36 at address
  // 7 * slot + word. The wrap subtracts 252, which is +4 modulo 256.
  logic [7:0] pass_seq;
  logic [5:0] pass_slot;
  logic [5:0] pass_hop;
  logic [7:0] pass_base;        // sequence number of packet N-31
  logic [7:0] pass_slot7;       // 7 * slot of packet N-31
  logic [5:0] pass_threshold;   // first n that wraps the slot ring
  logic [6:0] slot_sum;
  logic [5:0] slot_oldest;

  assign slot_sum = {1'b0, pass_slot} + 7'd5;
  assign slot_oldest = slot_sum >= 7'd36 ? 6'(slot_sum - 7'd36) : slot_sum[5:0];

  always_ff @(posedge clk) begin
    if (start) begin
      pass_seq <= queue_seq[head];
      pass_slot <= queue_slot[head];
      pass_hop <= queue_number[head];
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      pass_base <= pass_seq - 8'd31;
      pass_slot7 <= {slot_oldest[4:0], 3'd0} - {2'd0, slot_oldest};
      pass_threshold <= 6'd36 - slot_oldest;
    end
  end

  // READ GENERATOR
  // Lane j moves by LANES streams in write order k = 3g + p at each step.
  logic                  gen_active;
  logic [4:0]            gen_index;
  logic [7:0]            gen_step;
  logic                  gen_last;
  logic                  gen_advance;   // the next read starts a new stream
  logic [4:0]            gen_time;
  logic [7:0]            gen_packet;
  logic [7:0]            gen_slot7;
  logic                  load0;
  logic                  load1;

  assign gen_time = {gen_index[0], gen_index[1], gen_index[2], gen_index[3], gen_index[4]};
  assign gen_packet = pass_base + {3'd0, gen_time};
  assign gen_slot7 = pass_slot7 + {gen_time, 3'd0} - {3'd0, gen_time} + ({1'b0, gen_time} >= pass_threshold ? 8'd4 : 8'd0);
  assign gen_last = gen_index == 5'd31 && gen_step == 8'(STEPS - 1);
  assign gen_advance = load1 && gen_index == 5'd31 && !drop_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
      gen_index <= '0;
      gen_step <= '0;
    end else if (state == SETUP) begin
      gen_active <= !drop_running;
      gen_index <= '0;
      gen_step <= '0;
    end else if (drop_running) begin
      gen_active <= 1'b0;
    end else if (load1) begin
      gen_index <= gen_index + 5'd1;
      if (gen_index == 5'd31) begin
        gen_step <= gen_step + 8'd1;
      end
      if (gen_last) begin
        gen_active <= 1'b0;
      end
    end
  end

  // CANDIDATE READS
  // c1 is the read after c0. c0 is issued in the cycle its commit shows, so the
  // readiness compare sits on the path from the bank commit registers to issue.
  logic             c1_valid;
  logic             c1_last;
  logic [4:0]       c1_index;
  logic [7:0]       c1_packet;
  logic [7:0]       c1_slot7;
  logic             c0_valid;
  logic [4:0]       c0_index;
  logic [7:0]       c0_packet;
  logic [LANES-1:0] ready0;

  assign load0 = c1_valid && (!c0_valid || issue);
  assign load1 = gen_active && (!c1_valid || load0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c0_valid <= 1'b0;
    end else if (drop_running) begin
      c1_valid <= 1'b0;
      c0_valid <= 1'b0;
    end else begin
      c1_valid <= load1 || (c1_valid && !load0);
      c0_valid <= load0 || (c0_valid && !issue);
    end
  end

  always_ff @(posedge clk) begin
    if (load1) begin
      c1_last <= gen_last;
      c1_index <= gen_index;
      c1_packet <= gen_packet;
      c1_slot7 <= gen_slot7;
    end
  end

  always_ff @(posedge clk) begin
    if (load0) begin
      c0_last <= c1_last;
      c0_index <= c1_index;
      c0_packet <= c1_packet;
    end
  end

  // READ ISSUE
  assign issue = state == RUN && c0_valid && &ready0 && &lane_room && !lane_stall && !drop_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= '0;
      flight <= '0;
    end else begin
      rd_en <= {LANES{issue}};
      flight <= {flight[4:0], issue};
    end
  end

  assign lane_issue = rd_en;

  // LANE SIDEBAND
  // Delayed by the three cycles of the history read path.
  logic [4:0] side_index [4];
  logic [5:0] side_hop [4];

  always_ff @(posedge clk) begin
    side_index[0] <= c0_index;
    side_hop[0] <= pass_hop;
    for (int d = 1; d < 4; d++) begin
      side_index[d] <= side_index[d-1];
      side_hop[d] <= side_hop[d-1];
    end
  end

  // PER-LANE STREAMS
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [5:0] group;
    logic [1:0] pair;
    logic [2:0] word;
    logic [2:0] entry;
    logic [2:0] pair_sum;
    logic [2:0] c1_bank;
    logic [2:0] c1_word;
    logic [2:0] c1_entry;
    logic [4:0] c1_local;
    logic [7:0] c1_stream;
    logic [2:0] c0_bank;
    logic [7:0] c0_addr;
    logic [2:0] c0_entry;
    logic [4:0] c0_local;
    logic [7:0] c0_stream;
    logic [7:0] seq0;
    logic [5:0] written0;
    logic [7:0] distance0;
    logic [2:0] read_bank;
    logic [7:0] read_addr;
    logic [2:0] read_entry;
    logic [7:0] side_stream [4];

    // stream position
    assign pair_sum = {1'b0, pair} + 3'(LANES);

    always_ff @(posedge clk) begin
      if (!rst_n || state == SETUP) begin
        group <= '0;
        pair <= 2'(j);
        word <= '0;
        entry <= '0;
      end else if (gen_advance) begin
        if (pair_sum >= 3'd3) begin
          pair <= 2'(pair_sum - 3'd3);
          group <= group + 6'd1;
          if (group[4:0] == 5'd31) begin
            word <= '0;
            entry <= '0;
          end else if (entry == 3'd4) begin
            word <= word + 3'd1;
            entry <= '0;
          end else begin
            entry <= entry + 3'd1;
          end
        end else begin
          pair <= pair_sum[1:0];
        end
      end
    end

    // candidates
    always_ff @(posedge clk) begin
      if (load1) begin
        c1_bank <= {pair, group[5]};
        c1_word <= word;
        c1_entry <= entry;
        c1_local <= group[4:0];
        c1_stream <= {pair, group};
      end
    end

    always_ff @(posedge clk) begin
      if (load0) begin
        c0_bank <= c1_bank;
        c0_addr <= c1_slot7 + {5'd0, c1_word};
        c0_entry <= c1_entry;
        c0_local <= c1_local;
        c0_stream <= c1_stream;
      end
    end

    // entry interlock
    // Entry (M, b, l) is in the SRAM when the last commit of M's parity in bank b
    // is of M + 2 or later (M - 127 being older), or of M with l below its count.
    // Packet M + 2 writes bank b only after M has written all of it.
    always_comb begin
      case (c0_bank)
        3'd0: begin
          seq0 = commit_seq[0][c0_packet[0]];
          written0 = commit_count[0][c0_packet[0]];
        end
        3'd1: begin
          seq0 = commit_seq[1][c0_packet[0]];
          written0 = commit_count[1][c0_packet[0]];
        end
        3'd2: begin
          seq0 = commit_seq[2][c0_packet[0]];
          written0 = commit_count[2][c0_packet[0]];
        end
        3'd3: begin
          seq0 = commit_seq[3][c0_packet[0]];
          written0 = commit_count[3][c0_packet[0]];
        end
        3'd4: begin
          seq0 = commit_seq[4][c0_packet[0]];
          written0 = commit_count[4][c0_packet[0]];
        end
        default: begin
          seq0 = commit_seq[5][c0_packet[0]];
          written0 = commit_count[5][c0_packet[0]];
        end
      endcase
    end

    assign distance0 = seq0 - c0_packet;
    assign ready0[j] = (distance0 != 8'd0 && !distance0[7]) || (distance0 == 8'd0 && {1'b0, c0_local} < written0);

    // read request
    always_ff @(posedge clk) begin
      read_bank <= c0_bank;
      read_addr <= c0_addr;
      read_entry <= c0_entry;
    end

    assign rd_bank[j] = read_bank;
    assign rd_addr[j] = read_addr;
    assign rd_entry[j] = read_entry;

    // sideband
    always_ff @(posedge clk) begin
      side_stream[0] <= c0_stream;
      for (int d = 1; d < 4; d++) begin
        side_stream[d] <= side_stream[d-1];
      end
    end

    assign lane_index[j] = side_index[3];
    assign lane_hop[j] = side_hop[3];
    assign lane_stream[j] = side_stream[3];
  end

endmodule

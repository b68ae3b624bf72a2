// Spectrum transmitter: lane arbiter, status insertion and the write side of the fabric FIFO.
module spectrum_tx #(
  parameter int LANES = 2
) (
  input  logic                    core_clk,
  input  logic                    core_hold_n,
  input  logic                    core_rst_n,
  input  logic                    fabric_clk,
  input  logic                    fabric_hold_n,
  input  logic                    fabric_rst_n,
  input  logic                    test_enable,

  input  logic [LANES-1:0]        lane_valid,
  input  logic [LANES-1:0][127:0] lane_data,
  input  logic [LANES-1:0][15:0]  lane_user,
  input  logic [LANES-1:0]        lane_last,
  output logic [LANES-1:0]        lane_ready,

  input  logic                    status_valid,
  input  logic [127:0]            status_data,
  input  logic [15:0]             status_user,
  output logic                    status_ready,
  output logic                    status_pending,
  output logic                    spec_drop,

  output logic [127:0]            m_spec_tdata,
  output logic                    m_spec_tvalid,
  output logic                    m_spec_tlast,
  output logic [15:0]             m_spec_tuser,
  input  logic                    m_spec_tready
);

  localparam int SELECT_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  typedef enum logic [1:0] {
    STATUS_EMPTY   = 2'd0,
    STATUS_WAITING = 2'd1,   // held, not yet in the FIFO
    STATUS_STAGED  = 2'd2,   // in the write register
    STATUS_WRITTEN = 2'd3    // in the FIFO at status_index
  } status_state_t;

  logic                   in_reset;
  logic [4:0]             wr_ptr;
  logic [4:0]             wr_ptr_next;
  logic [4:0]             wr_gray;
  logic                   wr_clear_req;
  logic                   wr_clear_done;
  logic                   clear_req_next;
  logic                   clear_done_next;
  logic                   running;
  logic                   run_next;
  logic                   leave_run;
  logic                   pointer_clear;
  logic [4:0]             rd_gray;
  logic [4:0]             rd_gray_sync;
  logic [4:0]             rd_ptr_seen;
  logic                   rd_clear_req;
  logic                   rd_clear_req_sync;
  logic                   rd_clear_ack;
  logic                   rd_clear_ack_sync;
  logic [4:0]             occupancy;
  logic [4:0]             occupancy_next;
  logic                   write;
  logic [SELECT_BITS-1:0] lane_select;
  logic [SELECT_BITS-1:0] lane_select_next;
  logic                   in_spectrum;
  logic                   in_spectrum_next;
  logic                   discard;
  logic                   discard_next;
  logic                   take;
  logic                   take_last;
  logic [144:0]           lane_word;
  logic                   load_lane;
  logic                   load_status;
  logic                   beat_valid;
  logic                   beat_valid_next;
  logic                   beat_status;
  logic [144:0]           beat_word;
  logic                   beat_clk;
  logic                   space_next;
  status_state_t          status_state;
  status_state_t          status_state_next;
  logic [143:0]           status_word;
  logic                   status_clk;
  logic [4:0]             status_index;
  logic [4:0]             status_distance;
  logic                   status_passed;
  logic                   status_slot;
  logic                   status_slot_next;
  logic [3:0]             read_index;
  logic [144:0]           read_word;

  assign in_reset = !core_hold_n || !core_rst_n;

  // SYNCHRONIZERS
  sync_2ff #(
    .WIDTH (5)
  ) u_rd_gray_sync (
    .clk (core_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_rd_clear_req_sync (
    .clk (core_clk),
    .d   (rd_clear_req),
    .q   (rd_clear_req_sync)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_rd_clear_ack_sync (
    .clk (core_clk),
    .d   (rd_clear_ack),
    .q   (rd_clear_ack_sync)
  );

  // Reloaded from the synchronizer in every cycle, so it needs no reset.
  always_ff @(posedge core_clk) begin
    rd_ptr_seen <= rd_gray_sync ^ (rd_gray_sync >> 1) ^ (rd_gray_sync >> 2) ^
                   (rd_gray_sync >> 3) ^ (rd_gray_sync >> 4);
  end

  // CLEAR HANDSHAKE
  // The write side leaves its running state on a core reset or a clear request from
  // the fabric side. It raises wr_clear_req and clears its pointer only after the
  // acknowledge, then waits for the acknowledge to fall and the cleared read pointer
  // to cross. The handshake flops and the pointer take no reset for the same reason.
  // A reset holds the request instead, which also brings a four-state simulation out
  // of its unknown start.
  assign running   = !wr_clear_req && !wr_clear_done;
  assign leave_run = running && (in_reset || rd_clear_req_sync);

  always_comb begin
    clear_req_next  = wr_clear_req;
    clear_done_next = wr_clear_done;
    if (in_reset) begin
      clear_req_next  = 1'b1;
      clear_done_next = 1'b0;
    end else if (running) begin
      clear_req_next = rd_clear_req_sync;
    end else if (wr_clear_req) begin
      clear_req_next  = !rd_clear_ack_sync;
      clear_done_next = rd_clear_ack_sync;
    end else if (!rd_clear_ack_sync) begin
      clear_req_next  = rd_clear_req_sync;
      clear_done_next = !rd_clear_req_sync && (rd_ptr_seen != 5'd0);
    end
  end

  assign run_next      = !clear_req_next && !clear_done_next;
  assign pointer_clear = wr_clear_done || (wr_clear_req && rd_clear_ack_sync);

  always_ff @(posedge core_clk) begin
    wr_clear_req  <= clear_req_next;
    wr_clear_done <= clear_done_next;
  end

  // WRITE POINTER
  assign occupancy      = wr_ptr - rd_ptr_seen;
  assign write          = beat_valid && running && !leave_run && !occupancy[4];
  assign occupancy_next = occupancy + {4'd0, write};
  assign wr_ptr_next    = wr_ptr + 5'd1;

  always_ff @(posedge core_clk) begin
    if (pointer_clear) begin
      wr_ptr  <= 5'd0;
      wr_gray <= 5'd0;
    end else if (write) begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // LANE ARBITER
  // Spectra are taken whole in lane order. A spectrum whose first beat comes while the
  // FIFO is not running is discarded, and so is the rest of one cut by a clear.
  assign take      = lane_valid[lane_select] && lane_ready[lane_select];
  assign take_last = take && lane_last[lane_select];
  assign lane_word = {lane_last[lane_select], lane_user[lane_select], lane_data[lane_select]};

  always_comb begin
    lane_select_next = lane_select;
    if (take_last) begin
      lane_select_next = (lane_select == SELECT_BITS'(LANES - 1)) ? '0 : lane_select + 1'b1;
    end
  end

  assign in_spectrum_next = take ? !lane_last[lane_select] : in_spectrum;
  assign discard_next     = in_spectrum_next ? discard || leave_run : !run_next;

  // WRITE REGISTER
  assign load_lane       = take && !discard && !leave_run;
  assign load_status     = status_slot && !leave_run;
  assign beat_valid_next = !leave_run && (load_lane || load_status || (beat_valid && !write));
  assign space_next      = !beat_valid_next || !occupancy_next[4];

  clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (load_lane || load_status),
    .test_enable (test_enable),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_word <= status_slot ? {1'b1, status_word} : lane_word;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_valid  <= 1'b0;
      beat_status <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      if (load_lane || load_status) begin
        beat_status <= load_status;
      end
    end
  end

  // STATUS BEAT
  // The beat is held until it has left on m_spec. The reader holds its read pointer
  // from a clear request until it acknowledges the clear, so a written beat is tested
  // against the crossed pointer through a clear until the acknowledge is seen, and
  // written again only if it has not passed by then. The test stops before the
  // cleared pointer can cross, whichever synchronizer delivers first.
  assign status_distance = rd_ptr_seen - status_index - 5'd1;
  assign status_passed   = !status_distance[4];
  assign status_ready    = (status_state == STATUS_EMPTY) && !in_reset;
  assign status_pending  = (status_state != STATUS_EMPTY);

  always_comb begin
    status_state_next = status_state;
    case (status_state)
      STATUS_EMPTY: begin
        if (status_valid && status_ready) begin
          status_state_next = STATUS_WAITING;
        end
      end
      STATUS_WAITING: begin
        if (load_status) begin
          status_state_next = STATUS_STAGED;
        end
      end
      STATUS_STAGED: begin
        if (leave_run) begin
          status_state_next = STATUS_WAITING;
        end else if (write && beat_status) begin
          status_state_next = STATUS_WRITTEN;
        end
      end
      default: begin
        if (in_reset || wr_clear_done || rd_clear_ack_sync) begin
          status_state_next = STATUS_WAITING;
        end else if (status_passed) begin
          status_state_next = STATUS_EMPTY;
        end
      end
    endcase
  end

  assign status_slot_next = !in_reset && run_next && !in_spectrum_next && space_next &&
                            (status_state_next == STATUS_WAITING);

  clock_gate u_status_gate (
    .clk         (core_clk),
    .enable      (status_valid && status_ready),
    .test_enable (test_enable),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_word <= {status_user, status_data};
  end

  always_ff @(posedge core_clk) begin
    if (write && beat_status) begin
      status_index <= wr_ptr;
    end
  end

  // ARBITER AND STATUS STATE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_select  <= '0;
      in_spectrum  <= 1'b0;
      discard      <= 1'b1;
      lane_ready   <= '0;
      status_state <= STATUS_EMPTY;
      status_slot  <= 1'b0;
      spec_drop    <= 1'b0;
    end else begin
      lane_select  <= lane_select_next;
      in_spectrum  <= in_spectrum_next;
      discard      <= discard_next;
      status_state <= status_state_next;
      status_slot  <= status_slot_next;

      for (int lane = 0; lane < LANES; lane++) begin
        lane_ready[lane] <= !in_reset && (lane_select_next == SELECT_BITS'(lane)) &&
                            !status_slot_next && (discard_next || space_next);
      end

      spec_drop <= !in_reset &&
                   ((take_last && discard) ||
                    (leave_run && !in_spectrum_next &&
                     ((take && !discard) || (beat_valid && !beat_status))));
    end
  end

  // FIFO
  spectrum_fifo u_fifo (
    .clk          (core_clk),
    .test_enable  (test_enable),
    .write_enable (write),
    .write_index  (wr_ptr[3:0]),
    .write_word   (beat_word),
    .read_index   (read_index),
    .read_word    (read_word)
  );

  spectrum_reader u_reader (
    .clk           (fabric_clk),
    .hold_n        (fabric_hold_n),
    .rst_n         (fabric_rst_n),
    .test_enable   (test_enable),
    .wr_gray       (wr_gray),
    .wr_clear_req  (wr_clear_req),
    .rd_gray       (rd_gray),
    .rd_clear_req  (rd_clear_req),
    .rd_clear_ack  (rd_clear_ack),
    .read_index    (read_index),
    .read_word     (read_word),
    .m_spec_tdata  (m_spec_tdata),
    .m_spec_tvalid (m_spec_tvalid),
    .m_spec_tlast  (m_spec_tlast),
    .m_spec_tuser  (m_spec_tuser),
    .m_spec_tready (m_spec_tready)
  );

endmodule

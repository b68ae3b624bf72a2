// Wi-Fi sensing motion engine, CSI in on core_clk and Doppler spectra out on fabric_clk.
module mse #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [127:0] s_csi_tdata,
  input  logic         s_csi_tvalid,
  input  logic         s_csi_tlast,
  input  logic         s_csi_tuser,
  output logic         s_csi_tready,

  output logic [127:0] m_spec_tdata,
  output logic         m_spec_tvalid,
  output logic         m_spec_tlast,
  output logic [15:0]  m_spec_tuser,
  input  logic         m_spec_tready
);

  // RESETS
  logic core_hold_n;
  logic core_rst_sync_n;
  logic fabric_hold_n;
  logic fabric_rst_sync_n;

  reset_sync u_core_reset (
    .clk    (core_clk),
    .pin_n  (core_rst_n),
    .hold_n (core_hold_n),
    .rst_n  (core_rst_sync_n)
  );

  reset_sync u_fabric_reset (
    .clk    (fabric_clk),
    .pin_n  (fabric_rst_n),
    .hold_n (fabric_hold_n),
    .rst_n  (fabric_rst_sync_n)
  );

  // SCAN
  // The chains are stitched after placement; until then the outputs are held low.
  assign scan_out = 16'd0;

  // FRONT END TO HISTORY
  logic        ent_valid;
  logic [1:0]  ent_pair;
  logic [5:0]  ent_group;
  logic [23:0] ent_data;
  logic        ent_sat;
  logic [7:0]  ent_seq;
  logic [5:0]  ent_slot;
  logic        ent_closing;

  // HOP EVENTS
  logic       hop_push;
  logic [7:0] hop_seq;
  logic [5:0] hop_slot;
  logic [5:0] hop_number;
  logic       hop_confirmed;
  logic       hop_confirm;
  logic       hop_cancel;
  logic       hops_pending;
  logic [7:0] oldest_seq;

  // STATUS
  logic         status_valid;
  logic [127:0] status_data;
  logic [15:0]  status_user;
  logic         status_ready;
  logic         status_pending;
  logic         spec_drop;

  // READS AND COMMITS
  logic [LANES-1:0]       rd_en;
  logic [LANES-1:0][2:0]  rd_bank;
  logic [LANES-1:0][7:0]  rd_addr;
  logic [LANES-1:0][2:0]  rd_entry;
  logic [LANES-1:0]       hist_valid;
  logic [LANES-1:0][23:0] hist_data;
  logic [LANES-1:0]       hist_sat;
  logic [5:0][1:0][7:0]   commit_seq;
  logic [5:0][1:0][5:0]   commit_count;
  logic                   lane_stall;

  // LANES
  logic [LANES-1:0]        lane_room;
  logic                    lane_flush;
  logic [LANES-1:0]        lane_issue;
  logic [LANES-1:0][4:0]   lane_index;
  logic [LANES-1:0][7:0]   lane_stream;
  logic [LANES-1:0][5:0]   lane_hop;
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0][127:0] lane_data;
  logic [LANES-1:0][15:0]  lane_user;
  logic [LANES-1:0]        lane_last;
  logic [LANES-1:0]        lane_ready;
  logic [LANES-1:0]        lane_busy;

  front_end u_front_end (
    .clk            (core_clk),
    .hold_n         (core_hold_n),
    .rst_n          (core_rst_sync_n),
    .test_enable    (scan_en),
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

  history #(
    .LANES (LANES)
  ) u_history (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_enable  (scan_en),
    .ent_valid    (ent_valid),
    .ent_pair     (ent_pair),
    .ent_group    (ent_group),
    .ent_data     (ent_data),
    .ent_sat      (ent_sat),
    .ent_seq      (ent_seq),
    .ent_slot     (ent_slot),
    .ent_closing  (ent_closing),
    .rd_en        (rd_en),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_entry     (rd_entry),
    .hist_valid   (hist_valid),
    .hist_data    (hist_data),
    .hist_sat     (hist_sat),
    .commit_seq   (commit_seq),
    .commit_count (commit_count),
    .lane_stall   (lane_stall)
  );

  hop_scheduler #(
    .LANES (LANES)
  ) u_hop_scheduler (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .hop_push      (hop_push),
    .hop_seq       (hop_seq),
    .hop_slot      (hop_slot),
    .hop_number    (hop_number),
    .hop_confirmed (hop_confirmed),
    .hop_confirm   (hop_confirm),
    .hop_cancel    (hop_cancel),
    .hops_pending  (hops_pending),
    .oldest_seq    (oldest_seq),
    .rd_en         (rd_en),
    .rd_bank       (rd_bank),
    .rd_addr       (rd_addr),
    .rd_entry      (rd_entry),
    .commit_seq    (commit_seq),
    .commit_count  (commit_count),
    .lane_stall    (lane_stall),
    .lane_room     (lane_room),
    .lane_busy     (lane_busy),
    .lane_flush    (lane_flush),
    .lane_issue    (lane_issue),
    .lane_index    (lane_index),
    .lane_stream   (lane_stream),
    .lane_hop      (lane_hop)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    doppler_lane u_lane (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .test_enable (scan_en),
      .flush       (lane_flush),
      .in_issue    (lane_issue[lane]),
      .in_room     (lane_room[lane]),
      .in_valid    (hist_valid[lane]),
      .in_i        (hist_data[lane][11:0]),
      .in_q        (hist_data[lane][23:12]),
      .in_sat      (hist_sat[lane]),
      .in_index    (lane_index[lane]),
      .in_stream   (lane_stream[lane]),
      .in_hop      (lane_hop[lane]),
      .out_valid   (lane_valid[lane]),
      .out_data    (lane_data[lane]),
      .out_user    (lane_user[lane]),
      .out_last    (lane_last[lane]),
      .out_ready   (lane_ready[lane]),
      .busy        (lane_busy[lane])
    );
  end

  spectrum_tx #(
    .LANES (LANES)
  ) u_spectrum_tx (
    .core_clk       (core_clk),
    .core_hold_n    (core_hold_n),
    .core_rst_n     (core_rst_sync_n),
    .fabric_clk     (fabric_clk),
    .fabric_hold_n  (fabric_hold_n),
    .fabric_rst_n   (fabric_rst_sync_n),
    .test_enable    (scan_en),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data),
    .lane_user      (lane_user),
    .lane_last      (lane_last),
    .lane_ready     (lane_ready),
    .status_valid   (status_valid),
    .status_data    (status_data),
    .status_user    (status_user),
    .status_ready   (status_ready),
    .status_pending (status_pending),
    .spec_drop      (spec_drop),
    .m_spec_tdata   (m_spec_tdata),
    .m_spec_tvalid  (m_spec_tvalid),
    .m_spec_tlast   (m_spec_tlast),
    .m_spec_tuser   (m_spec_tuser),
    .m_spec_tready  (m_spec_tready)
  );

endmodule

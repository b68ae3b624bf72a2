`include "alike.svh"

module history_miter (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  ent_valid,
  input logic [1:0]            ent_pair,
  input logic [5:0]            ent_group,
  input logic [23:0]           ent_data,
  input logic                  ent_sat,
  input logic [7:0]            ent_seq,
  input logic [5:0]            ent_slot,
  input logic                  ent_closing,
  input logic [1:0]            rd_en,
  input logic [1:0][2:0]       rd_bank,
  input logic [1:0][7:0]       rd_addr,
  input logic [1:0][2:0]       rd_entry,
  input logic                  flush,
  input logic [1:0]            in_issue,
  input logic [1:0][4:0]       in_index,
  input logic [1:0][7:0]       in_stream,
  input logic [1:0][5:0]       in_hop,
  input logic [1:0]            out_ready
);

  // HISTORY AND LANES, TWICE
  // hist_valid goes to the two Doppler lanes only, so they are part of the scope.
  logic [1:0]           gold_hist_valid;
  logic [1:0][23:0]     gold_hist_data;
  logic [1:0]           gold_hist_sat;
  logic [5:0][1:0][7:0] gold_commit_seq;
  logic [5:0][1:0][5:0] gold_commit_count;
  logic                 gold_lane_stall;
  logic [1:0]           gate_hist_valid;
  logic [1:0][23:0]     gate_hist_data;
  logic [1:0]           gate_hist_sat;
  logic [5:0][1:0][7:0] gate_commit_seq;
  logic [5:0][1:0][5:0] gate_commit_count;
  logic                 gate_lane_stall;

  history #(
    .LANES (2)
  ) gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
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
    .hist_valid   (gold_hist_valid),
    .hist_data    (gold_hist_data),
    .hist_sat     (gold_hist_sat),
    .commit_seq   (gold_commit_seq),
    .commit_count (gold_commit_count),
    .lane_stall   (gold_lane_stall)
  );

  history_mutant #(
    .LANES (2)
  ) gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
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
    .hist_valid   (gate_hist_valid),
    .hist_data    (gate_hist_data),
    .hist_sat     (gate_hist_sat),
    .commit_seq   (gate_commit_seq),
    .commit_count (gate_commit_count),
    .lane_stall   (gate_lane_stall)
  );

  logic [1:0]         gold_in_room;
  logic [1:0]         gold_out_valid;
  logic [1:0][127:0]  gold_out_data;
  logic [1:0][15:0]   gold_out_user;
  logic [1:0]         gold_out_last;
  logic [1:0]         gold_busy;
  logic [1:0]         gate_in_room;
  logic [1:0]         gate_out_valid;
  logic [1:0][127:0]  gate_out_data;
  logic [1:0][15:0]   gate_out_user;
  logic [1:0]         gate_out_last;
  logic [1:0]         gate_busy;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    doppler_lane gold_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .flush       (flush),
      .in_issue    (in_issue[lane]),
      .in_room     (gold_in_room[lane]),
      .in_valid    (gold_hist_valid[lane]),
      .in_i        (gold_hist_data[lane][11:0]),
      .in_q        (gold_hist_data[lane][23:12]),
      .in_sat      (gold_hist_sat[lane]),
      .in_index    (in_index[lane]),
      .in_stream   (in_stream[lane]),
      .in_hop      (in_hop[lane]),
      .out_valid   (gold_out_valid[lane]),
      .out_data    (gold_out_data[lane]),
      .out_user    (gold_out_user[lane]),
      .out_last    (gold_out_last[lane]),
      .out_ready   (out_ready[lane]),
      .busy        (gold_busy[lane])
    );

    doppler_lane gate_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .flush       (flush),
      .in_issue    (in_issue[lane]),
      .in_room     (gate_in_room[lane]),
      .in_valid    (gate_hist_valid[lane]),
      .in_i        (gate_hist_data[lane][11:0]),
      .in_q        (gate_hist_data[lane][23:12]),
      .in_sat      (gate_hist_sat[lane]),
      .in_index    (in_index[lane]),
      .in_stream   (in_stream[lane]),
      .in_hop      (in_hop[lane]),
      .out_valid   (gate_out_valid[lane]),
      .out_data    (gate_out_data[lane]),
      .out_user    (gate_out_user[lane]),
      .out_last    (gate_out_last[lane]),
      .out_ready   (out_ready[lane]),
      .busy        (gate_busy[lane])
    );

    `LANE_BOXES_ALIKE(u_lane, gold_lane, gate_lane)
  end

  `HISTORY_BOXES_ALIKE(u_history, gold, gate)

  // COMMON START STATE
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      `HISTORY_ALIKE(assume, gold, gate)
      `LANE_ALIKE(assume, g_lane[0].gold_lane, g_lane[0].gate_lane)
      `LANE_ALIKE(assume, g_lane[1].gold_lane, g_lane[1].gate_lane)
    end
  end

  // OUTPUTS OF THE SCOPE
  always_comb begin
    assert (gold_commit_seq == gate_commit_seq);
    assert (gold_commit_count == gate_commit_count);
    assert (gold_lane_stall == gate_lane_stall);
    assert (gold_in_room == gate_in_room);
    assert (gold_out_valid == gate_out_valid);
    assert (gold_out_data == gate_out_data);
    assert (gold_out_user == gate_out_user);
    assert (gold_out_last == gate_out_last);
    assert (gold_busy == gate_busy);
  end

  // The history's own port differs, which is why the lanes are in the scope
`ifdef HISTORY_PORT
  always_comb begin
    assert (gold_hist_valid == gate_hist_valid);
  end
`endif

endmodule

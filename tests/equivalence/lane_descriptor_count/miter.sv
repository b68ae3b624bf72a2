`include "alike.svh"

module lane_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        flush,
  input logic        in_issue,
  input logic        in_valid,
  input logic [11:0] in_i,
  input logic [11:0] in_q,
  input logic        in_sat,
  input logic [4:0]  in_index,
  input logic [7:0]  in_stream,
  input logic [5:0]  in_hop,
  input logic        out_ready
);

  // LANE, TWICE
  logic         gold_in_room;
  logic         gold_out_valid;
  logic [127:0] gold_out_data;
  logic [15:0]  gold_out_user;
  logic         gold_out_last;
  logic         gold_busy;
  logic         gate_in_room;
  logic         gate_out_valid;
  logic [127:0] gate_out_data;
  logic [15:0]  gate_out_user;
  logic         gate_out_last;
  logic         gate_busy;

  doppler_lane gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .flush       (flush),
    .in_issue    (in_issue),
    .in_room     (gold_in_room),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q),
    .in_sat      (in_sat),
    .in_index    (in_index),
    .in_stream   (in_stream),
    .in_hop      (in_hop),
    .out_valid   (gold_out_valid),
    .out_data    (gold_out_data),
    .out_user    (gold_out_user),
    .out_last    (gold_out_last),
    .out_ready   (out_ready),
    .busy        (gold_busy)
  );

  doppler_lane_mutant gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .flush       (flush),
    .in_issue    (in_issue),
    .in_room     (gate_in_room),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q),
    .in_sat      (in_sat),
    .in_index    (in_index),
    .in_stream   (in_stream),
    .in_hop      (in_hop),
    .out_valid   (gate_out_valid),
    .out_data    (gate_out_data),
    .out_user    (gate_out_user),
    .out_last    (gate_out_last),
    .out_ready   (out_ready),
    .busy        (gate_busy)
  );

  `LANE_BOXES_ALIKE(u_lane, gold, gate)

  // COMMON START STATE
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      `LANE_ALIKE(assume, gold, gate)
    end
  end

  // The counterexamples start with a reset, so that they begin in a state the lane can reach
`ifdef RESET_START
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end
`endif

  // OUTPUTS
  always_comb begin
    assert (gold_in_room == gate_in_room);
    assert (gold_out_valid == gate_out_valid);
    assert (gold_out_data == gate_out_data);
    assert (gold_out_user == gate_out_user);
    assert (gold_out_last == gate_out_last);
  end

`ifdef BUSY
  always_comb begin
    assert (gold_busy == gate_busy);
  end
`endif

  // The mutant's lane reports itself free while the original is still busy
`ifdef BUSY_LOW
  always_comb begin
    if (gold_busy) begin
      assert (gate_busy);
    end
  end
`endif

endmodule

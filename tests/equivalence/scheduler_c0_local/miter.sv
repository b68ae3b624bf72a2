`include "alike.svh"

module scheduler_miter (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 hop_push,
  input logic [7:0]           hop_seq,
  input logic [5:0]           hop_slot,
  input logic [5:0]           hop_number,
  input logic                 hop_confirmed,
  input logic                 hop_confirm,
  input logic                 hop_cancel,
  input logic [5:0][1:0][7:0] commit_seq,
  input logic [5:0][1:0][5:0] commit_count,
  input logic                 lane_stall,
  input logic [1:0]           lane_room,
  input logic [1:0]           lane_busy
);

  // SCHEDULER, TWICE
  logic            gold_hops_pending;
  logic [7:0]      gold_oldest_seq;
  logic [1:0]      gold_rd_en;
  logic [1:0][2:0] gold_rd_bank;
  logic [1:0][7:0] gold_rd_addr;
  logic [1:0][2:0] gold_rd_entry;
  logic            gold_lane_flush;
  logic [1:0]      gold_lane_issue;
  logic [1:0][4:0] gold_lane_index;
  logic [1:0][7:0] gold_lane_stream;
  logic [1:0][5:0] gold_lane_hop;
  logic            gate_hops_pending;
  logic [7:0]      gate_oldest_seq;
  logic [1:0]      gate_rd_en;
  logic [1:0][2:0] gate_rd_bank;
  logic [1:0][7:0] gate_rd_addr;
  logic [1:0][2:0] gate_rd_entry;
  logic            gate_lane_flush;
  logic [1:0]      gate_lane_issue;
  logic [1:0][4:0] gate_lane_index;
  logic [1:0][7:0] gate_lane_stream;
  logic [1:0][5:0] gate_lane_hop;

  hop_scheduler #(
    .LANES (2)
  ) gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .hop_push      (hop_push),
    .hop_seq       (hop_seq),
    .hop_slot      (hop_slot),
    .hop_number    (hop_number),
    .hop_confirmed (hop_confirmed),
    .hop_confirm   (hop_confirm),
    .hop_cancel    (hop_cancel),
    .hops_pending  (gold_hops_pending),
    .oldest_seq    (gold_oldest_seq),
    .rd_en         (gold_rd_en),
    .rd_bank       (gold_rd_bank),
    .rd_addr       (gold_rd_addr),
    .rd_entry      (gold_rd_entry),
    .commit_seq    (commit_seq),
    .commit_count  (commit_count),
    .lane_stall    (lane_stall),
    .lane_room     (lane_room),
    .lane_busy     (lane_busy),
    .lane_flush    (gold_lane_flush),
    .lane_issue    (gold_lane_issue),
    .lane_index    (gold_lane_index),
    .lane_stream   (gold_lane_stream),
    .lane_hop      (gold_lane_hop)
  );

  hop_scheduler_mutant #(
    .LANES (2)
  ) gate (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .hop_push      (hop_push),
    .hop_seq       (hop_seq),
    .hop_slot      (hop_slot),
    .hop_number    (hop_number),
    .hop_confirmed (hop_confirmed),
    .hop_confirm   (hop_confirm),
    .hop_cancel    (hop_cancel),
    .hops_pending  (gate_hops_pending),
    .oldest_seq    (gate_oldest_seq),
    .rd_en         (gate_rd_en),
    .rd_bank       (gate_rd_bank),
    .rd_addr       (gate_rd_addr),
    .rd_entry      (gate_rd_entry),
    .commit_seq    (commit_seq),
    .commit_count  (commit_count),
    .lane_stall    (lane_stall),
    .lane_room     (lane_room),
    .lane_busy     (lane_busy),
    .lane_flush    (gate_lane_flush),
    .lane_issue    (gate_lane_issue),
    .lane_index    (gate_lane_index),
    .lane_stream   (gate_lane_stream),
    .lane_hop      (gate_lane_hop)
  );

  // COMMON START STATE
  // The start is a reset, so that a counterexample begins in a state the engine can reach.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      `SCHEDULER_ALIKE(assume, gold, gate)
    end
  end

  // ONE PASS
  // For the counterexample the inputs are held to one pass: a confirmed hop pushed right after the reset,
  // no stall, cancel or full lane, and every packet but the hop's last one already in the banks. A bank
  // keeps a commit per sequence parity, so the other parity's commit is that of the packet before, with all
  // 32 groups written. Only the commit counts of the last packet are left free.
`ifdef ONE_PASS
  logic       pushed = 1'b0;
  logic [7:0] pushed_seq;

  always_ff @(posedge clk) begin
    if (hop_push) begin
      pushed <= 1'b1;
      pushed_seq <= hop_seq;
    end
  end

  always_comb begin
    assume (!hop_cancel && !hop_confirm && !lane_stall && lane_room == 2'b11 && lane_busy == 2'b00);
    if (!first) begin
      assume (rst_n);
    end
    assume (hop_push == (!first && !pushed));
    if (hop_push) begin
      assume (hop_confirmed);
    end
    if (pushed) begin
      for (int bank = 0; bank < 6; bank++) begin
        assume (commit_seq[bank][pushed_seq[0]] == pushed_seq);
        assume (commit_seq[bank][!pushed_seq[0]] == pushed_seq - 8'd1);
        assume (commit_count[bank][!pushed_seq[0]] == 6'd32);
      end
    end
  end
`endif

  // Two unchanged copies keep every register equal, which also makes the comparison inductive
`ifdef ALL_REGISTERS
  always_comb begin
    `SCHEDULER_ALIKE(assert, gold, gate)
  end
`endif

  // OUTPUTS
  always_comb begin
    assert (gold_hops_pending == gate_hops_pending);
    assert (gold_oldest_seq == gate_oldest_seq);
    assert (gold_rd_en == gate_rd_en);
    assert (gold_rd_bank == gate_rd_bank);
    assert (gold_rd_addr == gate_rd_addr);
    assert (gold_rd_entry == gate_rd_entry);
    assert (gold_lane_flush == gate_lane_flush);
    assert (gold_lane_issue == gate_lane_issue);
    assert (gold_lane_index == gate_lane_index);
    assert (gold_lane_stream == gate_lane_stream);
    assert (gold_lane_hop == gate_lane_hop);
  end

endmodule

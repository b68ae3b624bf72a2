`include "alike.svh"

module packer_miter (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 ent_valid,
  input logic [5:0]           ent_group,
  input logic [23:0]          ent_data,
  input logic                 ent_sat,
  input logic [7:0]           ent_seq,
  input logic [5:0]           ent_slot,
  input logic                 ent_closing,
  input logic [1:0]           rd_en,
  input logic [1:0][2:0]      rd_bank,
  input logic [1:0][7:0]      rd_addr,
  input logic [1:0][2:0]      rd_entry
);

  // PAIR 1 OF THE HISTORY, TWICE
  // The packer of pair 1 feeds banks 2 and 3. The bank takes a word only with push, so the banks are part of
  // the scope: the packer's word is free to differ while no word is pushed.
  logic         gold_word_valid;
  logic         gold_word_high;
  logic [7:0]   gold_word_addr;
  logic [124:0] gold_word_data;
  logic [7:0]   gold_word_seq;
  logic [5:0]   gold_word_count;
  logic         gate_word_valid;
  logic         gate_word_high;
  logic [7:0]   gate_word_addr;
  logic [124:0] gate_word_data;
  logic [7:0]   gate_word_seq;
  logic [5:0]   gate_word_count;

  history_packer gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .ent_valid   (ent_valid),
    .ent_group   (ent_group),
    .ent_data    (ent_data),
    .ent_sat     (ent_sat),
    .ent_seq     (ent_seq),
    .ent_slot    (ent_slot),
    .ent_closing (ent_closing),
    .word_valid  (gold_word_valid),
    .word_high   (gold_word_high),
    .word_addr   (gold_word_addr),
    .word_data   (gold_word_data),
    .word_seq    (gold_word_seq),
    .word_count  (gold_word_count)
  );

  history_packer_mutant gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .ent_valid   (ent_valid),
    .ent_group   (ent_group),
    .ent_data    (ent_data),
    .ent_sat     (ent_sat),
    .ent_seq     (ent_seq),
    .ent_slot    (ent_slot),
    .ent_closing (ent_closing),
    .word_valid  (gate_word_valid),
    .word_high   (gate_word_high),
    .word_addr   (gate_word_addr),
    .word_data   (gate_word_data),
    .word_seq    (gate_word_seq),
    .word_count  (gate_word_count)
  );

  logic [1:0][23:0]     gold_read_data;
  logic [1:0]           gold_read_sat;
  logic [1:0]           gold_full;
  logic [1:0][1:0][7:0] gold_commit_seq;
  logic [1:0][1:0][5:0] gold_commit_count;
  logic [1:0][23:0]     gate_read_data;
  logic [1:0]           gate_read_sat;
  logic [1:0]           gate_full;
  logic [1:0][1:0][7:0] gate_commit_seq;
  logic [1:0][1:0][5:0] gate_commit_count;

  for (genvar half = 0; half < 2; half++) begin : g_bank
    hist_bank #(
      .LANES (2),
      .BANK  (2 + half)
    ) gold_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (1'b0),
      .push         (gold_word_valid && gold_word_high == 1'(half)),
      .push_addr    (gold_word_addr),
      .push_data    (gold_word_data),
      .push_seq     (gold_word_seq),
      .push_count   (gold_word_count),
      .rd_en        (rd_en),
      .rd_bank      (rd_bank),
      .rd_addr      (rd_addr),
      .rd_entry     (rd_entry),
      .read_data    (gold_read_data[half]),
      .read_sat     (gold_read_sat[half]),
      .full         (gold_full[half]),
      .commit_seq   (gold_commit_seq[half]),
      .commit_count (gold_commit_count[half])
    );

    hist_bank #(
      .LANES (2),
      .BANK  (2 + half)
    ) gate_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (1'b0),
      .push         (gate_word_valid && gate_word_high == 1'(half)),
      .push_addr    (gate_word_addr),
      .push_data    (gate_word_data),
      .push_seq     (gate_word_seq),
      .push_count   (gate_word_count),
      .rd_en        (rd_en),
      .rd_bank      (rd_bank),
      .rd_addr      (rd_addr),
      .rd_entry     (rd_entry),
      .read_data    (gate_read_data[half]),
      .read_sat     (gate_read_sat[half]),
      .full         (gate_full[half]),
      .commit_seq   (gate_commit_seq[half]),
      .commit_count (gate_commit_count[half])
    );

    sram_pins_alike #(
      .BITS (128)
    ) u_ram_pins (
      .gold_rd_out  (gold_bank.ram_rd),
      .gate_rd_out  (gate_bank.ram_rd),
      .gold_ce_in   (gold_bank.ram_ce),
      .gate_ce_in   (gate_bank.ram_ce),
      .gold_we_in   (gold_bank.ram_we),
      .gate_we_in   (gate_bank.ram_we),
      .gold_addr_in (gold_bank.ram_addr),
      .gate_addr_in (gate_bank.ram_addr),
      .gold_wd_in   (gold_bank.ram_wd),
      .gate_wd_in   (gate_bank.ram_wd)
    );
  end

  // COMMON START STATE
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      `PACKER_ALIKE(assume, gold, gate)
      `BANK_ALIKE(assume, g_bank[0].gold_bank, g_bank[0].gate_bank)
      `BANK_ALIKE(assume, g_bank[1].gold_bank, g_bank[1].gate_bank)
    end
  end

  // ENTRY ORDER
  // A pair's entries of one sequence parity come in group order, 0 to 63, and the first entry of either
  // parity after a core reset has group 0. Task ordered of the entry_order proof proves this at the front
  // end's entry port, which drives the packers. An entry in a reset cycle is left free, since the background
  // pipeline can still hold one at the edge where the reset acts. The engine is in reset at power-up.
  logic [1:0][5:0] next_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_group <= '0;
    end else if (ent_valid) begin
      next_group[ent_seq[0]] <= ent_group + 6'd1;
    end
  end

`ifndef UNORDERED
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    if (ent_valid && rst_n) begin
      assume (ent_group == next_group[ent_seq[0]]);
    end
  end
`endif

  // BANK OUTPUTS
  always_comb begin
    assert (gold_read_data == gate_read_data);
    assert (gold_read_sat == gate_read_sat);
    assert (gold_full == gate_full);
    assert (gold_commit_seq == gate_commit_seq);
    assert (gold_commit_count == gate_commit_count);
  end

endmodule

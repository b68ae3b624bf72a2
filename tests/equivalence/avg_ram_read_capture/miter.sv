`include "alike.svh"

module background_miter (
  input logic               clk,
  input logic               rst_n,
  input logic               close_valid,
  input logic               close_token,
  input logic               close_run,
  input logic [5:0]         close_group,
  input logic [7:0]         close_seq,
  input logic [5:0]         close_slot,
  input logic               close_closing,
  input logic               close_first,
  input logic [3:0]         close_k,
  input logic [2:0][60:0]   sum_re,
  input logic [2:0][60:0]   sum_im
);

  // BACKGROUND AND PACKERS, TWICE
  // The packers take an entry only while it is valid, and the entry's data from an invalid cycle can
  // differ, so the three packers are part of the scope.
  logic        gold_entry_free;
  logic        gold_run_done;
  logic        gold_token_done;
  logic [15:0] gold_sat_count;
  logic        gold_ent_valid;
  logic [1:0]  gold_ent_pair;
  logic [5:0]  gold_ent_group;
  logic [23:0] gold_ent_data;
  logic        gold_ent_sat;
  logic [7:0]  gold_ent_seq;
  logic [5:0]  gold_ent_slot;
  logic        gold_ent_closing;
  logic        gate_entry_free;
  logic        gate_run_done;
  logic        gate_token_done;
  logic [15:0] gate_sat_count;
  logic        gate_ent_valid;
  logic [1:0]  gate_ent_pair;
  logic [5:0]  gate_ent_group;
  logic [23:0] gate_ent_data;
  logic        gate_ent_sat;
  logic [7:0]  gate_ent_seq;
  logic [5:0]  gate_ent_slot;
  logic        gate_ent_closing;

  background gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .close_valid   (close_valid),
    .close_token   (close_token),
    .close_run     (close_run),
    .close_group   (close_group),
    .close_seq     (close_seq),
    .close_slot    (close_slot),
    .close_closing (close_closing),
    .close_first   (close_first),
    .close_k       (close_k),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .entry_free    (gold_entry_free),
    .run_done      (gold_run_done),
    .token_done    (gold_token_done),
    .sat_count     (gold_sat_count),
    .ent_valid     (gold_ent_valid),
    .ent_pair      (gold_ent_pair),
    .ent_group     (gold_ent_group),
    .ent_data      (gold_ent_data),
    .ent_sat       (gold_ent_sat),
    .ent_seq       (gold_ent_seq),
    .ent_slot      (gold_ent_slot),
    .ent_closing   (gold_ent_closing)
  );

  background_mutant gate (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .close_valid   (close_valid),
    .close_token   (close_token),
    .close_run     (close_run),
    .close_group   (close_group),
    .close_seq     (close_seq),
    .close_slot    (close_slot),
    .close_closing (close_closing),
    .close_first   (close_first),
    .close_k       (close_k),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .entry_free    (gate_entry_free),
    .run_done      (gate_run_done),
    .token_done    (gate_token_done),
    .sat_count     (gate_sat_count),
    .ent_valid     (gate_ent_valid),
    .ent_pair      (gate_ent_pair),
    .ent_group     (gate_ent_group),
    .ent_data      (gate_ent_data),
    .ent_sat       (gate_ent_sat),
    .ent_seq       (gate_ent_seq),
    .ent_slot      (gate_ent_slot),
    .ent_closing   (gate_ent_closing)
  );

  sram_pins_alike #(
    .BITS (64)
  ) u_ram_pins (
    .gold_rd_out  (gold.u_avg_ram.rd_out),
    .gate_rd_out  (gate.u_avg_ram.rd_out),
    .gold_ce_in   (gold.u_avg_ram.ce_q),
    .gate_ce_in   (gate.u_avg_ram.ce_q),
    .gold_we_in   (gold.u_avg_ram.we_q),
    .gate_we_in   (gate.u_avg_ram.we_q),
    .gold_addr_in (gold.u_avg_ram.addr_q),
    .gate_addr_in (gate.u_avg_ram.addr_q),
    .gold_wd_in   (gold.u_avg_ram.wd_q),
    .gate_wd_in   (gate.u_avg_ram.wd_q)
  );

  logic [2:0]         gold_word_valid;
  logic [2:0]         gold_word_high;
  logic [2:0][7:0]    gold_word_addr;
  logic [2:0][124:0]  gold_word_data;
  logic [2:0][7:0]    gold_word_seq;
  logic [2:0][5:0]    gold_word_count;
  logic [2:0]         gate_word_valid;
  logic [2:0]         gate_word_high;
  logic [2:0][7:0]    gate_word_addr;
  logic [2:0][124:0]  gate_word_data;
  logic [2:0][7:0]    gate_word_seq;
  logic [2:0][5:0]    gate_word_count;

  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    history_packer gold_packer (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .ent_valid   (gold_ent_valid && gold_ent_pair == 2'(pair)),
      .ent_group   (gold_ent_group),
      .ent_data    (gold_ent_data),
      .ent_sat     (gold_ent_sat),
      .ent_seq     (gold_ent_seq),
      .ent_slot    (gold_ent_slot),
      .ent_closing (gold_ent_closing),
      .word_valid  (gold_word_valid[pair]),
      .word_high   (gold_word_high[pair]),
      .word_addr   (gold_word_addr[pair]),
      .word_data   (gold_word_data[pair]),
      .word_seq    (gold_word_seq[pair]),
      .word_count  (gold_word_count[pair])
    );

    history_packer gate_packer (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .ent_valid   (gate_ent_valid && gate_ent_pair == 2'(pair)),
      .ent_group   (gate_ent_group),
      .ent_data    (gate_ent_data),
      .ent_sat     (gate_ent_sat),
      .ent_seq     (gate_ent_seq),
      .ent_slot    (gate_ent_slot),
      .ent_closing (gate_ent_closing),
      .word_valid  (gate_word_valid[pair]),
      .word_high   (gate_word_high[pair]),
      .word_addr   (gate_word_addr[pair]),
      .word_data   (gate_word_data[pair]),
      .word_seq    (gate_word_seq[pair]),
      .word_count  (gate_word_count[pair])
    );
  end

  // COMMON START STATE
  // The start is a reset: the pipeline's valid bits and the SRAM pin registers are then consistent.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      `BACKGROUND_ALIKE(assume, gold, gate)
      `PACKER_ALIKE(assume, g_pair[0].gold_packer, g_pair[0].gate_packer)
      `PACKER_ALIKE(assume, g_pair[1].gold_packer, g_pair[1].gate_packer)
      `PACKER_ALIKE(assume, g_pair[2].gold_packer, g_pair[2].gate_packer)
    end
  end

  // INVARIANTS
  // The copies differ only in the read word and in what is computed from it while no read is due. These
  // assertions state exactly that, which makes the whole set inductive in one step.
`ifdef INVARIANTS
  always_comb begin
    assert (gold.u_avg_ram.ce_q == gate.u_avg_ram.ce_q);
    assert (gold.u_avg_ram.we_q == gate.u_avg_ram.we_q);
    assert (gold.u_avg_ram.addr_q == gate.u_avg_ram.addr_q);
    assert ({gold.wr_ptr, gold.rd_ptr, gold.count, gold.issue_pair, gold.source_q, gold.issued_q, gold.entry_free,
             gold.sat_count} ==
            {gate.wr_ptr, gate.rd_ptr, gate.count, gate.issue_pair, gate.source_q, gate.issued_q, gate.entry_free,
             gate.sat_count});
    for (int i = 0; i < 6; i++) begin
      assert (gold.queue[i] == gate.queue[i]);
    end
    assert ({gold.older_active, gold.older_group, gold.older_desc, gold.newer_active, gold.newer_group,
             gold.newer_desc} ==
            {gate.older_active, gate.older_group, gate.older_desc, gate.newer_active, gate.newer_group,
             gate.newer_desc});
    assert ({gold.iss_valid, gold.iss_token, gold.iss_pair, gold.iss_group, gold.iss_seq, gold.iss_slot,
             gold.iss_closing, gold.iss_first, gold.iss_k, gold.iss_sat, gold.iss_x_re, gold.iss_x_im} ==
            {gate.iss_valid, gate.iss_token, gate.iss_pair, gate.iss_group, gate.iss_seq, gate.iss_slot,
             gate.iss_closing, gate.iss_first, gate.iss_k, gate.iss_sat, gate.iss_x_re, gate.iss_x_im});
    assert ({gold.st1_valid, gold.st1_token, gold.st1_pair, gold.st1_group, gold.st1_seq, gold.st1_slot,
             gold.st1_closing, gold.st1_first, gold.st1_k, gold.st1_sat, gold.st1_x_re, gold.st1_x_im} ==
            {gate.st1_valid, gate.st1_token, gate.st1_pair, gate.st1_group, gate.st1_seq, gate.st1_slot,
             gate.st1_closing, gate.st1_first, gate.st1_k, gate.st1_sat, gate.st1_x_re, gate.st1_x_im});
    assert ({gold.st2_valid, gold.st2_token, gold.st2_pair, gold.st2_group, gold.st2_seq, gold.st2_slot,
             gold.st2_closing, gold.st2_first, gold.st2_k, gold.st2_sat, gold.st2_x_re, gold.st2_x_im} ==
            {gate.st2_valid, gate.st2_token, gate.st2_pair, gate.st2_group, gate.st2_seq, gate.st2_slot,
             gate.st2_closing, gate.st2_first, gate.st2_k, gate.st2_sat, gate.st2_x_re, gate.st2_x_im});
    assert ({gold.st3_valid, gold.st3_token, gold.st3_pair, gold.st3_group, gold.st3_seq, gold.st3_slot,
             gold.st3_closing, gold.st3_k, gold.st3_sat} ==
            {gate.st3_valid, gate.st3_token, gate.st3_pair, gate.st3_group, gate.st3_seq, gate.st3_slot,
             gate.st3_closing, gate.st3_k, gate.st3_sat});
    assert ({gold.st4_valid, gold.st4_token, gold.st4_pair, gold.st4_group, gold.ent_seq, gold.ent_slot,
             gold.ent_closing} ==
            {gate.st4_valid, gate.st4_token, gate.st4_pair, gate.st4_group, gate.ent_seq, gate.ent_slot,
             gate.ent_closing});

    // A packer keeps a word per sequence parity and shows only one of them on its port, so its words are
    // stated here as well.
    `PACKER_ALIKE(assert, g_pair[0].gold_packer, g_pair[0].gate_packer)
    `PACKER_ALIKE(assert, g_pair[1].gold_packer, g_pair[1].gate_packer)
    `PACKER_ALIKE(assert, g_pair[2].gold_packer, g_pair[2].gate_packer)

    // After the first reset cycle: a read request is the only use of the port in its cycle, its word is
    // captured by both copies, and everything computed from the word agrees wherever it is used.
    if (!first) begin
      if (gold.iss_valid && !gold.iss_token) begin
        assert (gold.u_avg_ram.ce_q && !gold.u_avg_ram.we_q);
      end
      if (gold.st1_valid && !gold.st1_token) begin
        assert (gold.u_avg_ram.read_q && gate.u_avg_ram.read_q);
      end
      if (gold.st2_valid && !gold.st2_token) begin
        assert (gold.u_avg_ram.rd_data == gate.u_avg_ram.rd_data);
      end
      if (gold.st3_valid && !gold.st3_token) begin
        assert ({gold.st3_old_re, gold.st3_old_im, gold.st3_d_re, gold.st3_d_im} ==
                {gate.st3_old_re, gate.st3_old_im, gate.st3_d_re, gate.st3_d_im});
      end
      if (gold.st4_valid && !gold.st4_token) begin
        assert ({gold.st4_low_re, gold.st4_low_im, gold.st4_carry_re, gold.st4_carry_im, gold.st4_old_re,
                 gold.st4_old_im, gold.st4_step_re, gold.st4_step_im, gold.ent_data, gold.ent_sat} ==
                {gate.st4_low_re, gate.st4_low_im, gate.st4_carry_re, gate.st4_carry_im, gate.st4_old_re,
                 gate.st4_old_im, gate.st4_step_re, gate.st4_step_im, gate.ent_data, gate.ent_sat});
      end
      if (gold.u_avg_ram.we_q) begin
        assert (gold.u_avg_ram.wd_q == gate.u_avg_ram.wd_q);
      end
    end
  end
`endif

  // OUTPUTS OF THE SCOPE
  always_comb begin
    assert (gold_entry_free == gate_entry_free);
    assert (gold_run_done == gate_run_done);
    assert (gold_token_done == gate_token_done);
    assert (gold_sat_count == gate_sat_count);
    assert (gold_word_valid == gate_word_valid);
    assert (gold_word_high == gate_word_high);
    assert (gold_word_addr == gate_word_addr);
    assert (gold_word_data == gate_word_data);
    assert (gold_word_seq == gate_word_seq);
    assert (gold_word_count == gate_word_count);
  end

  // The background's own entry port differs, which is why the packers are in the scope
`ifdef BACKGROUND_PORT
  always_comb begin
    assert ({gold_ent_valid, gold_ent_pair, gold_ent_group, gold_ent_data, gold_ent_sat, gold_ent_seq,
             gold_ent_slot, gold_ent_closing} ==
            {gate_ent_valid, gate_ent_pair, gate_ent_group, gate_ent_data, gate_ent_sat, gate_ent_seq,
             gate_ent_slot, gate_ent_closing});
  end
`endif

endmodule

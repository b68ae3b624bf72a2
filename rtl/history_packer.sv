// Packs the history entries of one pair into bank words.
module history_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         ent_valid,     // entry of this pair
  input  logic [5:0]   ent_group,
  input  logic [23:0]  ent_data,
  input  logic         ent_sat,
  input  logic [7:0]   ent_seq,
  input  logic [5:0]   ent_slot,
  input  logic         ent_closing,

  output logic         word_valid,
  output logic         word_high,     // groups 32 to 63
  output logic [7:0]   word_addr,
  output logic [124:0] word_data,
  output logic [7:0]   word_seq,
  output logic [5:0]   word_count     // groups of this packet in the word and below it
);

  // WORD POSITION
  logic [4:0] local_group;
  logic [2:0] word_index;
  logic [2:0] position;
  logic       word_complete;

  assign local_group = ent_group[4:0];

  always_comb begin
    word_index = 3'd0;
    for (int w = 1; w < 7; w++) begin
      if (local_group >= 5'(5 * w)) begin
        word_index = 3'(w);
      end
    end
  end

  assign position = 3'(local_group - 5'(5 * word_index));
  assign word_complete = position == 3'd4 || local_group == 5'd31;

  // WORD ASSEMBLY
  // A word starts at position 0, which clears the later positions, so a
  // write-through word carries zeros where entries are not yet known. Two
  // consecutive packets can have words open at once (a zero run of one and the
  // closes of the next), so each sequence parity has its own word.
  logic         parity;
  logic [1:0]   word_clk;
  logic [124:0] stored [2];

  assign parity = ent_seq[0];

  for (genvar w = 0; w < 2; w++) begin : g_word
    logic [23:0] field_data [5];
    logic [4:0]  field_sat;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (ent_valid && parity == 1'(w)),
      .test_enable (test_enable),
      .gclk        (word_clk[w])
    );

    always_ff @(posedge word_clk[w]) begin
      for (int f = 0; f < 5; f++) begin
        if (position == 3'(f)) begin
          field_data[f] <= ent_data;
          field_sat[f] <= ent_sat;
        end else if (position == 3'd0) begin
          field_data[f] <= '0;
          field_sat[f] <= 1'b0;
        end
      end
    end

    assign stored[w] = {field_sat, field_data[4], field_data[3], field_data[2], field_data[1], field_data[0]};
  end

  assign word_data = stored[word_seq[0]];

  // WRITE REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ent_valid && (word_complete || ent_closing);
    end
  end

  always_ff @(posedge clk) begin
    word_high <= ent_group[5];
    word_addr <= 8'({ent_slot, 3'd0} - {2'd0, ent_slot} + {5'd0, word_index});
    word_seq <= ent_seq;
    word_count <= {1'b0, local_group} + 6'd1;
  end

endmodule

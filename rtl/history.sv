// History store: a packer per pair, six bank wrappers and the lane input registers.
module history #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   ent_valid,
  input  logic [1:0]             ent_pair,
  input  logic [5:0]             ent_group,
  input  logic [23:0]            ent_data,
  input  logic                   ent_sat,
  input  logic [7:0]             ent_seq,
  input  logic [5:0]             ent_slot,
  input  logic                   ent_closing,

  input  logic [LANES-1:0]       rd_en,
  input  logic [LANES-1:0][2:0]  rd_bank,
  input  logic [LANES-1:0][7:0]  rd_addr,
  input  logic [LANES-1:0][2:0]  rd_entry,

  output logic [LANES-1:0]       hist_valid,
  output logic [LANES-1:0][23:0] hist_data,
  output logic [LANES-1:0]       hist_sat,

  output logic [5:0][1:0][7:0]   commit_seq,
  output logic [5:0][1:0][5:0]   commit_count,
  output logic                   lane_stall
);

  // PACKERS
  logic [2:0]         word_valid;
  logic [2:0]         word_high;
  logic [7:0]         word_addr [3];
  logic [124:0]       word_data [3];
  logic [7:0]         word_seq [3];
  logic [5:0]         word_count [3];

  history_packer u_packer0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .ent_valid   (ent_valid && ent_pair == 2'd0),
    .ent_group   (ent_group),
    .ent_data    (ent_data),
    .ent_sat     (ent_sat),
    .ent_seq     (ent_seq),
    .ent_slot    (ent_slot),
    .ent_closing (ent_closing),
    .word_valid  (word_valid[0]),
    .word_high   (word_high[0]),
    .word_addr   (word_addr[0]),
    .word_data   (word_data[0]),
    .word_seq    (word_seq[0]),
    .word_count  (word_count[0])
  );

  history_packer u_packer1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .ent_valid   (ent_valid && ent_pair == 2'd1),
    .ent_group   (ent_group),
    .ent_data    (ent_data),
    .ent_sat     (ent_sat),
    .ent_seq     (ent_seq),
    .ent_slot    (ent_slot),
    .ent_closing (ent_closing),
    .word_valid  (word_valid[1]),
    .word_high   (word_high[1]),
    .word_addr   (word_addr[1]),
    .word_data   (word_data[1]),
    .word_seq    (word_seq[1]),
    .word_count  (word_count[1])
  );

  history_packer u_packer2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .ent_valid   (ent_valid && ent_pair == 2'd2),
    .ent_group   (ent_group),
    .ent_data    (ent_data),
    .ent_sat     (ent_sat),
    .ent_seq     (ent_seq),
    .ent_slot    (ent_slot),
    .ent_closing (ent_closing),
    .word_valid  (word_valid[2]),
    .word_high   (word_high[2]),
    .word_addr   (word_addr[2]),
    .word_data   (word_data[2]),
    .word_seq    (word_seq[2]),
    .word_count  (word_count[2])
  );

  // BANKS
  // Bank 2p holds groups 0 to 31 of pair p and bank 2p+1 groups 32 to 63.
  logic [5:0]  bank_full;
  logic [23:0] bank_data [6];
  logic [5:0]  bank_sat;

  hist_bank #(
    .LANES (LANES),
    .BANK  (0)
  ) u_bank0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .push         (word_valid[0] && !word_high[0]),
    .push_addr    (word_addr[0]),
    .push_data    (word_data[0]),
    .push_seq     (word_seq[0]),
    .push_count   (word_count[0]),
    .rd_en        (rd_en),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_entry     (rd_entry),
    .read_data    (bank_data[0]),
    .read_sat     (bank_sat[0]),
    .full         (bank_full[0]),
    .commit_seq   (commit_seq[0]),
    .commit_count (commit_count[0])
  );

  hist_bank #(
    .LANES (LANES),
    .BANK  (1)
  ) u_bank1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .push         (word_valid[0] && word_high[0]),
    .push_addr    (word_addr[0]),
    .push_data    (word_data[0]),
    .push_seq     (word_seq[0]),
    .push_count   (word_count[0]),
    .rd_en        (rd_en),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_entry     (rd_entry),
    .read_data    (bank_data[1]),
    .read_sat     (bank_sat[1]),
    .full         (bank_full[1]),
    .commit_seq   (commit_seq[1]),
    .commit_count (commit_count[1])
  );

  hist_bank #(
    .LANES (LANES),
    .BANK  (2)
  ) u_bank2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .push         (word_valid[1] && !word_high[1]),
    .push_addr    (word_addr[1]),
    .push_data    (word_data[1]),
    .push_seq     (word_seq[1]),
    .push_count   (word_count[1]),
    .rd_en        (rd_en),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_entry     (rd_entry),
    .read_data    (bank_data[2]),
    .read_sat     (bank_sat[2]),
    .full         (bank_full[2]),
    .commit_seq   (commit_seq[2]),
    .commit_count (commit_count[2])
  );

  hist_bank #(
    .LANES (LANES),
    .BANK  (3)
  ) u_bank3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .push         (word_valid[1] && word_high[1]),
    .push_addr    (word_addr[1]),
    .push_data    (word_data[1]),
    .push_seq     (word_seq[1]),
    .push_count   (word_count[1]),
    .rd_en        (rd_en),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_entry     (rd_entry),
    .read_data    (bank_data[3]),
    .read_sat     (bank_sat[3]),
    .full         (bank_full[3]),
    .commit_seq   (commit_seq[3]),
    .commit_count (commit_count[3])
  );

  hist_bank #(
    .LANES (LANES),
    .BANK  (4)
  ) u_bank4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .push         (word_valid[2] && !word_high[2]),
    .push_addr    (word_addr[2]),
    .push_data    (word_data[2]),
    .push_seq     (word_seq[2]),
    .push_count   (word_count[2]),
    .rd_en        (rd_en),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_entry     (rd_entry),
    .read_data    (bank_data[4]),
    .read_sat     (bank_sat[4]),
    .full         (bank_full[4]),
    .commit_seq   (commit_seq[4]),
    .commit_count (commit_count[4])
  );

  hist_bank #(
    .LANES (LANES),
    .BANK  (5)
  ) u_bank5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .push         (word_valid[2] && word_high[2]),
    .push_addr    (word_addr[2]),
    .push_data    (word_data[2]),
    .push_seq     (word_seq[2]),
    .push_count   (word_count[2]),
    .rd_en        (rd_en),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_entry     (rd_entry),
    .read_data    (bank_data[5]),
    .read_sat     (bank_sat[5]),
    .full         (bank_full[5]),
    .commit_seq   (commit_seq[5]),
    .commit_count (commit_count[5])
  );

  assign lane_stall = |bank_full;

  // LANE INPUT REGISTERS
  // The bank read register holds a lane's entry two cycles after rd_en, and
  // this register presents it in the third.
  logic [LANES-1:0]      issued [2];
  logic [LANES-1:0][2:0] issued_bank [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued[0] <= '0;
      issued[1] <= '0;
      hist_valid <= '0;
    end else begin
      issued[0] <= rd_en;
      issued[1] <= issued[0];
      hist_valid <= issued[1];
    end
  end

  always_ff @(posedge clk) begin
    issued_bank[0] <= rd_bank;
    issued_bank[1] <= issued_bank[0];
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      case (issued_bank[1][j])
        3'd0: begin
          hist_data[j] <= bank_data[0];
          hist_sat[j] <= bank_sat[0];
        end
        3'd1: begin
          hist_data[j] <= bank_data[1];
          hist_sat[j] <= bank_sat[1];
        end
        3'd2: begin
          hist_data[j] <= bank_data[2];
          hist_sat[j] <= bank_sat[2];
        end
        3'd3: begin
          hist_data[j] <= bank_data[3];
          hist_sat[j] <= bank_sat[3];
        end
        3'd4: begin
          hist_data[j] <= bank_data[4];
          hist_sat[j] <= bank_sat[4];
        end
        default: begin
          hist_data[j] <= bank_data[5];
          hist_sat[j] <= bank_sat[5];
        end
      endcase
    end
  end

endmodule

// History bank: one SRAM with its two-word write buffer and read select register.
module hist_bank #(
  parameter int LANES = 2,
  parameter int BANK = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  push,
  input  logic [7:0]            push_addr,
  input  logic [124:0]          push_data,
  input  logic [7:0]            push_seq,
  input  logic [5:0]            push_count,

  input  logic [LANES-1:0]      rd_en,
  input  logic [LANES-1:0][2:0] rd_bank,
  input  logic [LANES-1:0][7:0] rd_addr,
  input  logic [LANES-1:0][2:0] rd_entry,

  output logic [23:0]           read_data,
  output logic                  read_sat,
  output logic                  full,
  output logic [1:0][7:0]       commit_seq,     // by sequence parity
  output logic [1:0][5:0]       commit_count
);

  // READ SELECT
  // Lanes in step never read the same bank, so the lane fields are OR-ed.
  logic       read_hit;
  logic [7:0] read_addr;
  logic [2:0] read_entry;

  always_comb begin
    read_hit = 1'b0;
    read_addr = '0;
    read_entry = '0;
    for (int j = 0; j < LANES; j++) begin
      if (rd_en[j] && rd_bank[j] == 3'(BANK)) begin
        read_hit = 1'b1;
        read_addr = read_addr | rd_addr[j];
        read_entry = read_entry | rd_entry[j];
      end
    end
  end

  // WRITE BUFFER
  // A word that finds the buffer empty and the port free is written at once.
  logic         head_valid;
  logic         tail_valid;
  logic [7:0]   head_addr;
  logic [124:0] head_data;
  logic [7:0]   head_seq;
  logic [5:0]   head_count;
  logic [7:0]   tail_addr;
  logic [124:0] tail_data;
  logic [7:0]   tail_seq;
  logic [5:0]   tail_count;
  logic         drain;
  logic         bypass;
  logic         head_load;
  logic         tail_load;
  logic         head_clk;
  logic         tail_clk;

  assign drain = head_valid && !read_hit;
  assign bypass = push && !head_valid && !read_hit;
  assign head_load = drain ? (tail_valid || push) : (push && !head_valid && read_hit);
  assign tail_load = push && (drain ? tail_valid : head_valid);
  assign full = head_valid && tail_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (drain) begin
      head_valid <= tail_valid || push;
      tail_valid <= tail_valid && push;
    end else begin
      head_valid <= head_valid || (push && read_hit);
      tail_valid <= head_valid && (tail_valid || push);
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gclk        (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (test_enable),
    .gclk        (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (drain && tail_valid) begin
      head_addr <= tail_addr;
      head_data <= tail_data;
      head_seq <= tail_seq;
      head_count <= tail_count;
    end else begin
      head_addr <= push_addr;
      head_data <= push_data;
      head_seq <= push_seq;
      head_count <= push_count;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_addr <= push_addr;
    tail_data <= push_data;
    tail_seq <= push_seq;
    tail_count <= push_count;
  end

  // WRITE COMMIT
  // Words of two consecutive packets can interleave, so the last word written is
  // kept for each sequence parity. Words of one packet are written in order.
  logic       commit;
  logic [7:0] commit_word_seq;
  logic [5:0] commit_word_count;

  assign commit            = drain || bypass;
  assign commit_word_seq   = drain ? head_seq : push_seq;
  assign commit_word_count = drain ? head_count : push_count;

  for (genvar w = 0; w < 2; w++) begin : g_commit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        commit_seq[w] <= 8'hfe + 8'(w);
        commit_count[w] <= 6'd32;
      end else if (commit && commit_word_seq[0] == 1'(w)) begin
        commit_seq[w] <= commit_word_seq;
        commit_count[w] <= commit_word_count;
      end
    end
  end

  // SRAM
  // A read takes the port and the buffered word waits, so the SRAM address
  // comes from the scheduler's read register through this one select.
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wd;
  logic [127:0] ram_rd;

  assign ram_ce = read_hit || head_valid || push;
  assign ram_we = drain || bypass;

  always_comb begin
    if (read_hit) begin
      ram_addr = read_addr;
    end else if (head_valid) begin
      ram_addr = head_addr;
    end else begin
      ram_addr = push_addr;
    end
  end

  assign ram_wd = head_valid ? {3'd0, head_data} : {3'd0, push_data};

  fakeram_256x128 u_ram (
    .rd_out  (ram_rd),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wd),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  // READ REGISTER
  // rd_out is valid only in the cycle after a read, so it is captured then.
  logic       read_taken;
  logic [2:0] taken_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= read_hit;
    end
  end

  always_ff @(posedge clk) begin
    taken_entry <= read_entry;
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      case (taken_entry)
        3'd0: begin
          read_data <= ram_rd[23:0];
          read_sat <= ram_rd[120];
        end
        3'd1: begin
          read_data <= ram_rd[47:24];
          read_sat <= ram_rd[121];
        end
        3'd2: begin
          read_data <= ram_rd[71:48];
          read_sat <= ram_rd[122];
        end
        3'd3: begin
          read_data <= ram_rd[95:72];
          read_sat <= ram_rd[123];
        end
        default: begin
          read_data <= ram_rd[119:96];
          read_sat <= ram_rd[124];
        end
      endcase
    end
  end

endmodule

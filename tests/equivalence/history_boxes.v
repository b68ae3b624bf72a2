// History packer and bank with free outputs, for read_verilog -formal -sv.
module history_packer (
  input          clk,
  input          rst_n,
  input          test_enable,
  input          ent_valid,
  input  [5:0]   ent_group,
  input  [23:0]  ent_data,
  input          ent_sat,
  input  [7:0]   ent_seq,
  input  [5:0]   ent_slot,
  input          ent_closing,
  output         word_valid,
  output         word_high,
  output [7:0]   word_addr,
  output [124:0] word_data,
  output [7:0]   word_seq,
  output [5:0]   word_count
);

  (* anyseq *) wire [155:0] free;

  assign {word_valid, word_high, word_addr, word_data, word_seq, word_count} = free;

endmodule

// LANES = 2, as built. The instance's parameters are dropped (read_slang -Wno-undefined-param-override).
module hist_bank (
  input                  clk,
  input                  rst_n,
  input                  test_enable,
  input                  push,
  input  [7:0]           push_addr,
  input  [124:0]         push_data,
  input  [7:0]           push_seq,
  input  [5:0]           push_count,
  input  [1:0]           rd_en,
  input  [5:0]           rd_bank,
  input  [15:0]          rd_addr,
  input  [5:0]           rd_entry,
  output [23:0]          read_data,
  output                 read_sat,
  output                 full,
  output [15:0]          commit_seq,     // by sequence parity
  output [11:0]          commit_count
);

  (* anyseq *) wire [53:0] free;

  assign {read_data, read_sat, full, commit_seq, commit_count} = free;

endmodule

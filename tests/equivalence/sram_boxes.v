// SRAM macros with a free read word, for read_verilog -formal, which keeps the anyseq attribute.
module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);

  (* anyseq *) wire [127:0] word;

  assign rd_out = word;

endmodule

module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);

  (* anyseq *) wire [63:0] word;

  assign rd_out = word;

endmodule

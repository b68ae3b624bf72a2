// Doppler lane submodules with free outputs, for read_verilog -formal -sv.
module window_multiplier (
  input         clk,
  input         rst_n,
  input         clear,
  input         advance,
  input         test_enable,
  input         in_valid,
  input  [4:0]  in_position,
  input  [11:0] in_i,
  input  [11:0] in_q,
  output        out_valid,
  output [4:0]  out_position,
  output [15:0] out_i,
  output [15:0] out_q
);

  (* anyseq *) wire [37:0] free;

  assign {out_valid, out_position, out_i, out_q} = free;

endmodule

// The instance's STAGE is dropped (read_slang -Wno-undefined-param-override).
module transform_stage (
  input         clk,
  input         rst_n,
  input         clear,
  input         advance,
  input         test_enable,
  input         in_valid,
  input  [4:0]  in_position,
  input  [20:0] in_i,
  input  [20:0] in_q,
  output        out_valid,
  output [4:0]  out_position,
  output [20:0] out_i,
  output [20:0] out_q
);

  (* anyseq *) wire [47:0] free;

  assign {out_valid, out_position, out_i, out_q} = free;

endmodule

module octant_multiplier (
  input         clk,
  input         rst_n,
  input         clear,
  input         advance,
  input         test_enable,
  input         in_valid,
  input  [4:0]  in_position,
  input  [20:0] in_i,
  input  [20:0] in_q,
  output        out_valid,
  output [4:0]  out_position,
  output [20:0] out_i,
  output [20:0] out_q
);

  (* anyseq *) wire [47:0] free;

  assign {out_valid, out_position, out_i, out_q} = free;

endmodule

// The instance's STAGE is dropped (read_slang -Wno-undefined-param-override).
module twiddle_multiplier (
  input         clk,
  input         rst_n,
  input         clear,
  input         advance,
  input         test_enable,
  input         in_valid,
  input  [4:0]  in_position,
  input  [20:0] in_i,
  input  [20:0] in_q,
  output        out_valid,
  output [4:0]  out_position,
  output [20:0] out_i,
  output [20:0] out_q
);

  (* anyseq *) wire [47:0] free;

  assign {out_valid, out_position, out_i, out_q} = free;

endmodule

module spectrum_staging (
  input          clk,
  input          rst_n,
  input          clear,
  input          test_enable,
  input          write,
  input  [127:0] write_data,
  input  [15:0]  write_user,
  input          write_last,
  output         room,
  output         empty,
  output         out_valid,
  output [127:0] out_data,
  output [15:0]  out_user,
  output         out_last,
  input          out_ready
);

  (* anyseq *) wire [147:0] free;

  assign {room, empty, out_valid, out_data, out_user, out_last} = free;

endmodule

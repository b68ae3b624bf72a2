// Twelve-beat staging buffer between a Doppler lane and the spectrum transmitter.
module spectrum_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         test_enable,

  input  logic         write,
  input  logic [127:0] write_data,
  input  logic [15:0]  write_user,
  input  logic         write_last,
  output logic         room,          // a beat may be written in this cycle
  output logic         empty,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [15:0]  out_user,
  output logic         out_last,
  input  logic         out_ready
);

  localparam int DEPTH = 12;
  localparam int GROUP_BITS = 16;   // out_data bits per read pointer copy

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;         // counter, also selects out_user and out_last
  logic [3:0] read_pointer_next;
  logic [3:0] count;
  logic [3:0] count_next;
  logic       read;

  assign read = out_valid && out_ready;

  // BEAT STORAGE
  logic [127:0] beat_data [DEPTH];
  logic [15:0]  beat_user [DEPTH];
  logic         beat_last [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && write_pointer == 4'(entry)),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    logic [127:0] data;
    logic [15:0]  user;
    logic         last;

    always_ff @(posedge entry_clk) begin
      data <= write_data;
      user <= write_user;
      last <= write_last;
    end

    assign beat_data[entry] = data;
    assign beat_user[entry] = user;
    assign beat_last[entry] = last;
  end

  // READ SELECT
  // The read pointer is registered in copies, one for each 16 bits of out_data, because a single register
  // driving all 145 bits of the beat multiplexer needed a chain of buffers that was the slowest path at
  // 1.1 GHz. keep on the always_ff blocks stops synthesis from merging the equal registers.
  always_comb begin
    read_pointer_next = read_pointer;
    if (read) begin
      read_pointer_next = (read_pointer == 4'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer_next;
    end
  end

  assign out_user = beat_user[read_pointer];
  assign out_last = beat_last[read_pointer];

  for (genvar group = 0; group < 128 / GROUP_BITS; group++) begin : g_select
    logic [3:0] read_pointer_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        read_pointer_copy <= '0;
      end else begin
        read_pointer_copy <= read_pointer_next;
      end
    end

    assign out_data[GROUP_BITS * group +: GROUP_BITS] = beat_data[read_pointer_copy][GROUP_BITS * group +: GROUP_BITS];
  end

  // POINTERS AND COUNT
  // room is registered from the next count, so the lane pipeline stops one
  // cycle after the twelfth beat is written and never writes into a full buffer.
  always_comb begin
    count_next = count;
    if (write && !read) begin
      count_next = count + 1'b1;
    end else if (read && !write) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      count <= '0;
      room <= 1'b1;
      out_valid <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      count <= count_next;
      room <= count_next != 4'(DEPTH);
      out_valid <= count_next != '0;
    end
  end

  assign empty = !out_valid;

endmodule

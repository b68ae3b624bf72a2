// Pin check for the two copies of an SRAM macro in a proof, which share one read word.
module sram_pins_alike #(
  parameter int BITS = 128
) (
  input logic [BITS-1:0] gold_rd_out,
  input logic [BITS-1:0] gate_rd_out,
  input logic            gold_ce_in,
  input logic            gate_ce_in,
  input logic            gold_we_in,
  input logic            gate_we_in,
  input logic [7:0]      gold_addr_in,
  input logic [7:0]      gate_addr_in,
  input logic [BITS-1:0] gold_wd_in,
  input logic [BITS-1:0] gate_wd_in
);

  // The macro reads the word at addr_in when ce_in is high and also writes wd_in there when we_in is high,
  // so two copies whose pins agree wherever they are used hold the same words and read them alike.
  always_comb begin
    assume (gold_rd_out == gate_rd_out);
    assert (gold_ce_in == gate_ce_in);
    if (gold_ce_in) begin
      assert (gold_we_in == gate_we_in);
      assert (gold_addr_in == gate_addr_in);
      if (gold_we_in) begin
        assert (gold_wd_in == gate_wd_in);
      end
    end
  end

endmodule

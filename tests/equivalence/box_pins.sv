// Pin check for the two copies of a boxed module in a proof.
module box_pins_alike #(
  parameter int IN_BITS = 1,
  parameter int OUT_BITS = 1
) (
  input logic [IN_BITS-1:0]  gold_in,
  input logic [IN_BITS-1:0]  gate_in,
  input logic [OUT_BITS-1:0] gold_out,
  input logic [OUT_BITS-1:0] gate_out
);

  // Every output of a boxed module is a register, so two copies whose inputs agree in every cycle give
  // equal outputs. The outputs are tied together on that ground, and the inputs are checked.
  always_comb begin
    assume (gold_out == gate_out);
    assert (gold_in == gate_in);
  end

endmodule

// Two-flop synchronizer from an asynchronous active-low reset pin to a synchronous active-high reset
module rdo_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst
);

  logic meta;

  // Assertion is synchronous too, because ASAP7's scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    meta <= ~rst_pin_n;
    rst <= meta;
  end

endmodule

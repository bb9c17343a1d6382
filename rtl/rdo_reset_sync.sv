// Two-flop synchronizer from an asynchronous active-low reset pin to a synchronous active-high reset
module rdo_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic synchronized;

  // Assertion is synchronous too, because ASAP7's scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    meta <= ~rst_pin_n;
    synchronized <= meta;
  end

  // In scan mode the reset comes straight from the pin, so the tester controls it in capture cycles.
  assign rst = test_mode ? ~rst_pin_n : synchronized;

endmodule

// Behavioural model of fakeram7_64x256: write-through, output held between accesses
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [0:63];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // The macro's output is not defined in a write cycle, and the kit has no model of it. We drive the written word
  // there, so that a design which expects the last read word to survive a write fails in simulation.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= we_in ? wd_in : mem[addr_in];
    end
  end

endmodule

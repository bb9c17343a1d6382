// Scan shift bench for a gate-level netlist, one scan_in vector a cycle from a file
`timescale 1ns/1ps

module scan_shift_tb;

  logic       clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  string      path;
  int         file;

  // Both clocks from one tester pin, functional inputs held low
  batken_rdo dut (
    .core_clk    (clock),
    .apb_pclk    (clock),
    .core_rst_n  (1'b1),
    .apb_presetn (1'b1),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .resid0_valid('0),
    .resid0_data ('0),
    .resid1_valid('0),
    .resid1_data ('0),
    .resid2_valid('0),
    .resid2_data ('0),
    .resid3_valid('0),
    .resid3_data ('0),
    .desc_valid  ('0),
    .desc_data   ('0),
    .result_ready('0),
    .winres_ready('0),
    .apb_psel    ('0),
    .apb_penable ('0),
    .apb_pwrite  ('0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0)
  );

  // Shift at 100 MHz
  // The scan inputs change on the falling edge and the outputs are read 4 ns after the rising edge.
  initial begin
    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("SCAN ERROR no +stimulus file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN ERROR cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%b\n", scan_in) == 1) begin
      #5 clock = 1'b1;
      #4 $display("SCAN %b", scan_out);
      #1 clock = 1'b0;
    end
    $display("SCAN DONE");
  end

endmodule

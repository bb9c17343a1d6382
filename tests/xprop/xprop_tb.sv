// Four-state reset check: no control output is unknown once both resets have acted
`timescale 1ns/1ps
module xprop_tb;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  integer failures = 0;

  logic [3:0] resid_valid = 4'b0;
  logic [3:0] resid_ready;
  logic desc_ready;
  logic result_valid;
  logic [63:0] result_data;
  logic winres_valid;
  logic winres_last;
  logic [511:0] winres_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

  always #0.4545 core_clk = ~core_clk;
  always #5.0 apb_pclk = ~apb_pclk;

  batken_rdo dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .resid0_valid(resid_valid[0]),
    .resid0_data(256'd0),
    .resid0_ready(resid_ready[0]),
    .resid1_valid(resid_valid[1]),
    .resid1_data(256'd0),
    .resid1_ready(resid_ready[1]),
    .resid2_valid(resid_valid[2]),
    .resid2_data(256'd0),
    .resid2_ready(resid_ready[2]),
    .resid3_valid(resid_valid[3]),
    .resid3_data(256'd0),
    .resid3_ready(resid_ready[3]),
    .desc_valid(1'b0),
    .desc_data(128'd0),
    .desc_ready(desc_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_ready(1'b1),
    .winres_valid(winres_valid),
    .winres_last(winres_last),
    .winres_data(winres_data),
    .winres_ready(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Control outputs
  task automatic check_controls(input [8*16-1:0] phase);
    begin
      if (^{resid_ready, desc_ready, result_valid, winres_valid, winres_last} === 1'bx) begin
        $display("XPROP FAIL %0s: core control output unknown (resid_ready %b desc_ready %b result_valid %b winres_valid %b winres_last %b)",
                 phase, resid_ready, desc_ready, result_valid, winres_valid, winres_last);
        failures = failures + 1;
      end
      if (^{apb_pready, apb_pslverr} === 1'bx) begin
        $display("XPROP FAIL %0s: APB control output unknown (pready %b pslverr %b)", phase, apb_pready, apb_pslverr);
        failures = failures + 1;
      end
      if (^scan_out === 1'bx) begin
        $display("XPROP FAIL %0s: scan_out unknown (%b)", phase, scan_out);
        failures = failures + 1;
      end
    end
  endtask

  integer cycle;

  initial begin
    repeat (6) @(posedge apb_pclk);

    // In reset, after the synchronizers have acted
    @(negedge core_clk);
    check_controls("in reset");

    // Released, idle
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge core_clk);
      check_controls("after reset");
    end

    // Residual valid with no header: ports must stay closed
    resid_valid = 4'hf;
    for (cycle = 0; cycle < 50; cycle = cycle + 1) begin
      @(negedge core_clk);
      check_controls("valid, no header");
      if (resid_ready !== 4'b0) begin
        $display("XPROP FAIL residual ready %b before any header", resid_ready);
        failures = failures + 1;
      end
    end

    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d checks", failures);
    end
    $finish;
  end

endmodule

// Measures the context update and the decision-to-first-bin gap on the RTL, beside the top-level bench
module rdo_probe;
  import rdo_cabac_pkg::*;

  int max_decision_to_bin = 6;
  int decision_gaps = 0;
  int worst_gap = 0;
  int dependent_pairs = 0;
  int failures = 0;
  bit waiting = 0;
  int gap = 0;

  logic [3:0] last_regular;
  logic [3:0][5:0] last_context;
  logic [3:0][5:0] expected_state;
  logic [3:0] expected_mps;
  logic last_was_final;
  bit last_valid = 0;

  function automatic logic [5:0] state_after(input logic [5:0] state, input logic mps, input logic value);
    logic [5:0] clamped;
    clamped = (state > 6'd62) ? 6'd62 : state;
    if (value == mps) begin
      state_after = (clamped == 6'd62) ? 6'd62 : clamped + 6'd1;
    end else begin
      state_after = next_lps(clamped);
    end
  endfunction

  initial begin
    void'($value$plusargs("max_decision_to_bin=%d", max_decision_to_bin));
  end

  // Decision to first bin
  always @(posedge batken_rdo_tb.dut.core_clk) begin
    if (batken_rdo_tb.dut.u_seq.first_batch && waiting) begin
      decision_gaps++;
      if (gap > worst_gap) begin
        worst_gap = gap;
      end
      waiting = 0;
    end
    if (waiting) begin
      gap++;
    end
    if (batken_rdo_tb.dut.u_decide.dec_valid) begin
      waiting = 1;
      gap = 1;
    end
    if (batken_rdo_tb.dut.core_rst) begin
      waiting = 0;
    end
  end

  // Context update: a bin that follows in the next cycle reads the state written by this one
  always @(posedge batken_rdo_tb.dut.core_clk) begin
    if (last_valid && !last_was_final && !batken_rdo_tb.dut.core_rst) begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          if (batken_rdo_tb.dut.u_ctx_file.update_regular[j] && last_regular[i]
              && batken_rdo_tb.dut.u_ctx_file.update_context[j] == last_context[i]) begin
            dependent_pairs++;
            if (batken_rdo_tb.dut.u_ctx_file.read_state[j] != expected_state[i]
                || batken_rdo_tb.dut.u_ctx_file.read_mps[j] != expected_mps[i]) begin
              failures++;
              $display("PROBE FAIL context %0d read state %0d mps %0d, expected %0d %0d one cycle after its update",
                       last_context[i], batken_rdo_tb.dut.u_ctx_file.read_state[j],
                       batken_rdo_tb.dut.u_ctx_file.read_mps[j], expected_state[i], expected_mps[i]);
            end
          end
        end
      end
    end
    last_valid = 1;
    last_was_final = batken_rdo_tb.dut.u_ctx_file.update_last;
    last_regular = batken_rdo_tb.dut.u_ctx_file.update_regular;
    last_context = batken_rdo_tb.dut.u_ctx_file.update_context;
    for (int i = 0; i < 4; i++) begin
      expected_state[i] = state_after(batken_rdo_tb.dut.u_ctx_file.read_state[i], batken_rdo_tb.dut.u_ctx_file.read_mps[i],
                                      batken_rdo_tb.dut.u_ctx_file.update_value[i]);
      expected_mps[i] = batken_rdo_tb.dut.u_ctx_file.read_mps[i];
      if (batken_rdo_tb.dut.u_ctx_file.update_value[i] != batken_rdo_tb.dut.u_ctx_file.read_mps[i]
          && batken_rdo_tb.dut.u_ctx_file.read_state[i] == 6'd0) begin
        expected_mps[i] = ~batken_rdo_tb.dut.u_ctx_file.read_mps[i];
      end
    end
  end

  final begin
    $display("PROBE decision_to_first_bin_cycles %0d over %0d groups", worst_gap, decision_gaps);
    $display("PROBE dependent_bin_pairs %0d", dependent_pairs);
    if (decision_gaps == 0 || dependent_pairs == 0) begin
      $display("PROBE FAIL nothing measured");
    end else if (failures != 0 || worst_gap > max_decision_to_bin) begin
      $display("PROBE FAIL %0d update mismatches, decision to first bin %0d against %0d", failures, worst_gap, max_decision_to_bin);
    end else begin
      $display("PROBE PASS");
    end
  end

endmodule

// Measures the context update and the decision-to-first-bin gap on the RTL, and checks the Gray group count, beside the
// top-level bench
module rdo_probe;
  import rdo_cabac_pkg::*;

  // +probe=targets judges the two cycle targets, +probe=gray the Gray count in core resets
  string checks = "targets";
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
    void'($value$plusargs("probe=%s", checks));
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

  // Gray count steps
  // The APB side synchronizes each bit of the group count on its own, so the count may change in one bit per core edge
  // at most. A step of several bits reads wrongly only with real wire delays, so the bench cannot see it at the ports.
  // We count the core resets that meet two or more set bits, because only there can a step of several bits happen, and
  // a gray run without one fails.
  logic [15:0] gray_last;
  bit gray_sampled = 0;
  bit reset_last = 0;
  int gray_steps = 0;
  int gray_resets = 0;

  always @(posedge batken_rdo_tb.dut.core_clk) begin
    logic [15:0] gray_now;
    gray_now = batken_rdo_tb.dut.u_status.groups_gray;
    if (gray_sampled && !$isunknown(gray_last) && !$isunknown(gray_now)) begin
      assert ($countones(gray_last ^ gray_now) <= 1)
      else begin
        gray_steps++;
        $display("PROBE FAIL core cycle %0d: Gray group count stepped from %04h to %04h", batken_rdo_tb.core_cycle,
                 gray_last, gray_now);
      end
    end
    if (batken_rdo_tb.dut.core_rst && !reset_last && $countones(gray_now) >= 2) begin
      gray_resets++;
    end
    reset_last = batken_rdo_tb.dut.core_rst;
    gray_last = gray_now;
    gray_sampled = 1;
  end

  final begin
    bit measured;
    // The cycle figures mean something only on back-to-back groups, so a gray run leaves them out.
    if (checks == "targets") begin
      $display("PROBE decision_to_first_bin_cycles %0d over %0d groups", worst_gap, decision_gaps);
      $display("PROBE dependent_bin_pairs %0d", dependent_pairs);
    end
    $display("PROBE gray_count_resets %0d with two or more bits set, %0d steps of several bits", gray_resets, gray_steps);
    if (checks == "targets") begin
      measured = decision_gaps != 0 && dependent_pairs != 0;
    end else begin
      measured = checks == "gray" && gray_resets != 0;
    end
    if (!measured) begin
      $display("PROBE FAIL nothing measured for +probe=%s", checks);
    end else if (checks == "targets" && (failures != 0 || gray_steps != 0 || worst_gap > max_decision_to_bin)) begin
      $display("PROBE FAIL %0d update mismatches, %0d Gray count steps of several bits, decision to first bin %0d against %0d",
               failures, gray_steps, worst_gap, max_decision_to_bin);
    end else if (failures != 0 || gray_steps != 0) begin
      $display("PROBE FAIL %0d update mismatches, %0d Gray count steps of several bits", failures, gray_steps);
    end else begin
      $display("PROBE PASS");
    end
  end

endmodule

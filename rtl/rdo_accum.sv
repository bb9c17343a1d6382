// The accumulator sums the four lanes' SATDs and block rates of each block set and keeps a running D and residual rate for
// the candidate in flight. A candidate's last block set writes the totals to that candidate's entry and marks it complete,
// and the decision unit reads the entries through a one-hot select and clears the mark when it takes one. The rate is not
// clamped here, since a sticky flag records that it has reached 2^20 and the decision unit saturates R from it.
module rdo_accum (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             lane_valid,
  input  logic [3:0]       lane_candidate,
  input  logic             lane_last,
  input  logic [3:0][17:0] lane_satd,
  input  logic [3:0][19:0] lane_rate,
  input  logic [15:0]      sum_select,
  input  logic             sum_take,
  output logic             sum_complete,
  output logic [23:0]      sum_distortion,
  output logic [19:0]      sum_rate,
  output logic             sum_rate_saturated
);

  localparam int LaneDepth = 6;

  // Carry-save adder
  function automatic logic [43:0] compress(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    logic [21:0] sum;
    logic [21:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[20:0] & b[20:0]) | (a[20:0] & c[20:0]) | (b[20:0] & c[20:0]), 1'b0};
    return {carry, sum};
  endfunction

  // Block marks, delayed to meet the lane outputs
  logic       mark_valid [LaneDepth];
  logic [3:0] mark_candidate [LaneDepth];
  logic       mark_last [LaneDepth];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LaneDepth; i++) begin
        mark_valid[i] <= 1'b0;
      end
    end else begin
      mark_valid[0] <= lane_valid;
      for (int i = 1; i < LaneDepth; i++) begin
        mark_valid[i] <= mark_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    mark_candidate[0] <= lane_candidate;
    mark_last[0] <= lane_last;
    for (int i = 1; i < LaneDepth; i++) begin
      mark_candidate[i] <= mark_candidate[i - 1];
      mark_last[i] <= mark_last[i - 1];
    end
  end

  // Cross-lane sums
  logic        set_valid;
  logic [3:0]  set_candidate;
  logic        set_last;
  logic [19:0] set_distortion;
  logic [21:0] set_rate;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= mark_valid[LaneDepth - 1];
    end
  end

  // Each four-operand sum is one 4:2 compression and one carry propagate add.
  logic [43:0] satd_first;
  logic [43:0] satd_second;
  logic [43:0] rate_first;
  logic [43:0] rate_second;

  assign satd_first = compress(22'(lane_satd[0]), 22'(lane_satd[1]), 22'(lane_satd[2]));
  assign satd_second = compress(satd_first[21:0], satd_first[43:22], 22'(lane_satd[3]));
  assign rate_first = compress(22'(lane_rate[0]), 22'(lane_rate[1]), 22'(lane_rate[2]));
  assign rate_second = compress(rate_first[21:0], rate_first[43:22], 22'(lane_rate[3]));

  always_ff @(posedge clk) begin
    set_candidate <= mark_candidate[LaneDepth - 1];
    set_last <= mark_last[LaneDepth - 1];
    set_distortion <= 20'(satd_second[21:0] + satd_second[43:22]);
    set_rate <= rate_second[21:0] + rate_second[43:22];
  end

  // Running totals
  logic [23:0] running_distortion;
  logic [19:0] running_rate;
  logic        running_saturated;
  logic [23:0] total_distortion;
  logic [22:0] total_rate;
  logic        total_saturated;

  assign total_distortion = running_distortion + 24'(set_distortion);
  assign total_rate = 23'(running_rate) + 23'(set_rate);
  assign total_saturated = running_saturated || (|total_rate[22:20]);

  always_ff @(posedge clk) begin
    if (rst) begin
      running_distortion <= 24'd0;
      running_rate <= 20'd0;
      running_saturated <= 1'b0;
    end else if (set_valid && set_last) begin
      running_distortion <= 24'd0;
      running_rate <= 20'd0;
      running_saturated <= 1'b0;
    end else if (set_valid) begin
      running_distortion <= total_distortion;
      running_rate <= total_rate[19:0];
      running_saturated <= total_saturated;
    end
  end

  // Candidate entries
  logic [23:0] entry_distortion [16];
  logic [19:0] entry_rate [16];
  logic [15:0] entry_saturated;
  logic [15:0] entry_complete;

  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [23:0] distortion;
    logic [19:0] rate;
    logic        saturated;

    assign entry_write = set_valid && set_last && set_candidate == 4'(k);

    rdo_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_write),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      distortion <= total_distortion;
      rate <= total_rate[19:0];
      saturated <= total_saturated;
    end

    assign entry_distortion[k] = distortion;
    assign entry_rate[k] = rate;
    assign entry_saturated[k] = saturated;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_complete[k] <= 1'b0;
      end else if (entry_write) begin
        entry_complete[k] <= 1'b1;
      end else if (sum_take && sum_select[k]) begin
        entry_complete[k] <= 1'b0;
      end
    end
  end

  // Read port
  assign sum_complete = |(entry_complete & sum_select);
  assign sum_rate_saturated = |(entry_saturated & sum_select);

  always_comb begin
    sum_distortion = 24'd0;
    sum_rate = 20'd0;
    for (int k = 0; k < 16; k++) begin
      sum_distortion = sum_distortion | (entry_distortion[k] & {24{sum_select[k]}});
      sum_rate = sum_rate | (entry_rate[k] & {20{sum_select[k]}});
    end
  end

endmodule

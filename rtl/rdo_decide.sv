// The decision unit costs a group's candidates in index order, each once both its header rate and its residual sums are
// in. Stage 1 fetches the candidate's entries, stage 2 forms R = min(HR + RR, 2^20 - 1), stage 3 reduces lambda x R, the
// rounding constant and D << 16 to two rows, stage 4 adds them into J and stage 5 compares J with the best so far. The last
// candidate decides the group, pulses dec_valid and pushes the result beat into a two-entry queue before the result port.
module rdo_decide (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        grp_valid,
  input  logic [4:0]  grp_count,
  input  logic [7:0]  grp_tag,
  input  logic [15:0] grp_lambda,
  input  logic        grp_count_clamped,
  input  logic        grp_slot_refused,
  input  logic        hr_valid,
  input  logic [3:0]  hr_index,
  input  logic [15:0] hr_rate,
  input  logic        hr_format,
  output logic [15:0] sum_select,
  output logic        sum_take,
  input  logic        sum_complete,
  input  logic [23:0] sum_distortion,
  input  logic [19:0] sum_rate,
  input  logic        sum_rate_saturated,
  output logic        dec_valid,
  output logic [3:0]  dec_winner,
  output logic        result_valid,
  output logic [63:0] result_data,
  input  logic        result_ready,
  output logic        result_sent
);

  localparam logic [19:0] RateMax = 20'hFFFFF;

  // Carry-save adder
  function automatic logic [81:0] compress(input logic [40:0] a, input logic [40:0] b, input logic [40:0] c);
    logic [40:0] sum;
    logic [40:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[39:0] & b[39:0]) | (a[39:0] & c[39:0]) | (b[39:0] & c[39:0]), 1'b0};
    return {carry, sum};
  endfunction

  // Group parameters
  // A group's parameters are loaded at its grp_valid. The sequencer takes the next header only after dec_valid, which
  // follows the last use of lambda and comes with the push of the result beat, so the previous group never sees them change.
  logic        group_active;
  logic [3:0]  last_index;
  logic [7:0]  tag;
  logic [15:0] lambda;
  logic        count_clamped;
  logic        slot_refused;
  logic        format_seen;
  logic [3:0]  cursor;
  logic [15:0] cursor_select;
  logic        cursor_last;
  logic        queue_full;
  logic        fire;

  always_ff @(posedge clk) begin
    if (grp_valid) begin
      last_index <= 4'(grp_count - 5'd1);
      tag <= grp_tag;
      lambda <= grp_lambda;
      count_clamped <= grp_count_clamped;
      slot_refused <= grp_slot_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_active <= 1'b0;
      cursor <= 4'd0;
      cursor_select <= 16'd1;
      format_seen <= 1'b0;
    end else begin
      if (grp_valid) begin
        group_active <= 1'b1;
        cursor <= 4'd0;
        cursor_select <= 16'd1;
        format_seen <= hr_valid && hr_format;
      end else begin
        if (fire && cursor_last) begin
          group_active <= 1'b0;
        end
        if (fire) begin
          cursor <= cursor + 4'd1;
          cursor_select <= {cursor_select[14:0], cursor_select[15]};
        end
        if (hr_valid && hr_format) begin
          format_seen <= 1'b1;
        end
      end
    end
  end

  // Header rates
  logic [15:0] header_rate [16];
  logic [15:0] header_ready;

  for (genvar k = 0; k < 16; k++) begin : g_header
    logic        header_write;
    logic        header_clk;
    logic [15:0] rate;

    assign header_write = hr_valid && hr_index == 4'(k);

    rdo_clock_gate u_header_gate (
      .clk        (clk),
      .enable     (header_write),
      .test_enable(test_enable),
      .gated_clk  (header_clk)
    );

    always_ff @(posedge header_clk) begin
      rate <= hr_rate;
    end

    assign header_rate[k] = rate;

    always_ff @(posedge clk) begin
      if (rst) begin
        header_ready[k] <= 1'b0;
      end else if (header_write) begin
        header_ready[k] <= 1'b1;
      end else if (fire && cursor_select[k]) begin
        header_ready[k] <= 1'b0;
      end
    end
  end

  // Candidate selection
  // The cursor is kept one-hot as well, so the entry selects here and in the accumulator are plain AND-OR trees.
  // The last candidate waits for a free result queue entry, so a decided group never has to stall in the pipeline.
  logic        header_hit;
  logic [15:0] header_selected;

  assign cursor_last = cursor == last_index;
  assign header_hit = |(header_ready & cursor_select);
  assign fire = group_active && sum_complete && header_hit && !(cursor_last && queue_full);
  assign sum_select = cursor_select;
  assign sum_take = fire;

  always_comb begin
    header_selected = 16'd0;
    for (int k = 0; k < 16; k++) begin
      header_selected = header_selected | (header_rate[k] & {16{cursor_select[k]}});
    end
  end

  // Stage 1 fetch
  // The entry selects and the rate add would not fit one stage together, so the selected entries are registered first.
  logic        fetch_valid;
  logic        fetch_last;
  logic [3:0]  fetch_index;
  logic [23:0] fetch_distortion;
  logic [15:0] fetch_header;
  logic [19:0] fetch_rate;
  logic        fetch_saturated;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    fetch_last <= cursor_last;
    fetch_index <= cursor;
    fetch_distortion <= sum_distortion;
    fetch_header <= header_selected;
    fetch_rate <= sum_rate;
    fetch_saturated <= sum_rate_saturated;
  end

  // Stage 2 rate
  logic        rate_valid;
  logic        rate_last;
  logic [3:0]  rate_index;
  logic [23:0] rate_distortion;
  logic [19:0] rate;
  logic [20:0] rate_sum;

  assign rate_sum = 21'(fetch_header) + 21'(fetch_rate);

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_valid <= 1'b0;
    end else begin
      rate_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    rate_last <= fetch_last;
    rate_index <= fetch_index;
    rate_distortion <= fetch_distortion;
    rate <= (fetch_saturated || rate_sum[20]) ? RateMax : rate_sum[19:0];
  end

  // Stage 3 cost in carry-save form
  // Seventeen rows: one per bit of lambda and one holding D << 16 with the rounding constant 2^15 below it. Since D << 16
  // has no bits below 16, (lambda x R + 2^15 + (D << 16)) >> 16 equals D + ((lambda x R + 2^15) >> 16).
  logic [40:0] cost_row [17];
  logic [81:0] level1 [5];
  logic [81:0] level2 [4];
  logic [81:0] level3 [2];
  logic [81:0] level4 [2];
  logic [81:0] level5;
  logic [81:0] level6;
  logic        partial_valid;
  logic        partial_last;
  logic [3:0]  partial_index;
  logic [19:0] partial_rate;
  logic [40:0] cost_partial [2];

  for (genvar j = 0; j < 16; j++) begin : g_cost_row
    assign cost_row[j] = lambda[j] ? 41'(rate) << j : 41'd0;
  end

  assign cost_row[16] = {1'b0, rate_distortion, 16'h8000};

  for (genvar i = 0; i < 5; i++) begin : g_level1
    assign level1[i] = compress(cost_row[3 * i], cost_row[3 * i + 1], cost_row[3 * i + 2]);
  end

  assign level2[0] = compress(level1[0][40:0], level1[0][81:41], level1[1][40:0]);
  assign level2[1] = compress(level1[1][81:41], level1[2][40:0], level1[2][81:41]);
  assign level2[2] = compress(level1[3][40:0], level1[3][81:41], level1[4][40:0]);
  assign level2[3] = compress(level1[4][81:41], cost_row[15], cost_row[16]);
  assign level3[0] = compress(level2[0][40:0], level2[0][81:41], level2[1][40:0]);
  assign level3[1] = compress(level2[1][81:41], level2[2][40:0], level2[2][81:41]);
  assign level4[0] = compress(level3[0][40:0], level3[0][81:41], level3[1][40:0]);
  assign level4[1] = compress(level3[1][81:41], level2[3][40:0], level2[3][81:41]);
  assign level5 = compress(level4[0][40:0], level4[0][81:41], level4[1][40:0]);
  assign level6 = compress(level5[40:0], level5[81:41], level4[1][81:41]);

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= rate_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_last <= rate_last;
    partial_index <= rate_index;
    partial_rate <= rate;
    cost_partial[0] <= level6[40:0];
    cost_partial[1] <= level6[81:41];
  end

  // Stage 4 cost
  logic        cost_valid;
  logic        cost_last;
  logic [3:0]  cost_index;
  logic [19:0] cost_rate;
  logic [24:0] cost;
  logic [40:0] cost_total;

  assign cost_total = cost_partial[0] + cost_partial[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    cost_last <= partial_last;
    cost_index <= partial_index;
    cost_rate <= partial_rate;
    cost <= 25'(cost_total >> 16);
  end

  // Stage 5 best candidate
  // Candidate 0 always loads, and a later one replaces the best only on a strictly lower cost, so ties go to the lower index.
  logic [24:0] best_cost;
  logic [19:0] best_rate;
  logic [3:0]  best_index;
  logic        better;
  logic [24:0] next_cost;
  logic [19:0] next_rate;
  logic [3:0]  next_index;
  logic        push;
  logic [63:0] push_data;

  assign better = cost_index == 4'd0 || cost < best_cost;
  assign next_cost = better ? cost : best_cost;
  assign next_rate = better ? cost_rate : best_rate;
  assign next_index = better ? cost_index : best_index;
  assign push = cost_valid && cost_last;
  assign push_data = {4'd0, format_seen, slot_refused, count_clamped, next_rate, next_cost, next_index, tag};

  always_ff @(posedge clk) begin
    if (cost_valid) begin
      best_cost <= next_cost;
      best_rate <= next_rate;
      best_index <= next_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= push;
    end
  end

  assign dec_winner = best_index;

  // Result queue, output register and one spare
  logic        result_held;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        pop;

  assign result_valid = result_held && !rst;
  assign pop = result_valid && result_ready;
  assign queue_full = result_held && spare_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_held <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!result_held || pop) begin
      result_held <= spare_valid || push;
      spare_valid <= spare_valid && push;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!result_held || pop) begin
      result_data <= spare_valid ? spare_data : push_data;
      spare_data <= push_data;
    end else if (push) begin
      spare_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_sent <= 1'b0;
    end else begin
      result_sent <= pop;
    end
  end

endmodule

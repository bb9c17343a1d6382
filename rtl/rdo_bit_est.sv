// Bin batcher and header rate.
// The batcher copies each candidate from the descriptor buffer and takes up to four of its bins a cycle, closing a batch
// before a regular bin whose context is already in it. A batch never spans two candidates, and an empty candidate still
// takes one. The batch is registered for the update stage in the context file, whose read states come back here and are
// costed from the fractional-bit table one stage later. A last stage sums the costs, and the candidate's rate leaves
// after its last batch.
module rdo_bit_est
  import rdo_cabac_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic            group_start,
  input  logic            first_batch,
  input  logic [4:0]      grp_count,
  input  logic [5:0]      store_base,

  input  logic            head_valid,
  input  logic            head_header,
  input  logic [3:0]      head_bin_count,
  input  logic [95:0]     head_bins,
  input  logic            head_format,
  output logic            candidate_pop,
  output logic            candidate_ready,

  output logic            update_last,
  output logic [3:0]      update_regular,
  output logic [3:0][5:0] update_context,
  output logic [3:0]      update_value,
  output logic [5:0]      update_slot,
  input  logic [3:0][5:0] read_state,
  input  logic [3:0]      read_mps,

  output logic            hr_valid,
  output logic [3:0]      hr_index,
  output logic [15:0]     hr_rate,
  output logic            hr_format
);

  localparam logic [11:0] BypassCost = 12'd256;

  // Current candidate and batcher
  logic             current_valid;
  logic [3:0]       current_left;
  logic [95:0]      current_bins;
  logic             current_format;
  logic [4:0]       candidates_left;
  logic [4:0]       left_now;
  logic [4:0]       available;
  logic [3:0]       taken;
  logic [3:1]       conflict;
  logic [5:0]       bin_context [4];
  logic [3:0]       bin_bypass;
  logic [3:0]       bin_value;
  logic             form;
  logic             last;
  logic             finish;
  logic             load;

  // Update stage
  logic [3:0]       update_bypass;
  logic             update_format;
  logic [3:0]       candidate_index;
  logic [3:0]       index_now;

  // Cost stages
  logic             cost_last;
  logic             cost_format;
  logic [3:0]       cost_index;
  logic [3:0]       cost_regular;
  logic [3:0]       cost_bypass;
  logic [3:0]       cost_match;
  logic [3:0][5:0]  cost_state;
  logic             sum_last;
  logic             sum_format;
  logic [3:0]       sum_index;
  logic [11:0]      bin_cost [4];
  logic [12:0]      pair_cost [2];
  logic [15:0]      rate_sum;
  logic [15:0]      batch_total;

  // Candidate register
  // The batcher works on its own copy of the candidate, shifted down by each batch, so that the buffer pop
  // depends only on the first four bins and not on a bin pointer.
  assign left_now = group_start ? grp_count : candidates_left;
  assign form = current_valid & (left_now != 5'd0);
  assign finish = form & last;
  assign load = (~current_valid | finish) & head_valid & ~head_header;
  assign candidate_pop = load;
  assign candidate_ready = current_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (load) begin
      current_valid <= 1'b1;
    end else if (finish) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current_bins <= head_bins;
      current_left <= head_bin_count;
      current_format <= head_format;
    end else if (form) begin
      case (taken)
        4'b0001: current_bins <= {8'd0, current_bins[95:8]};
        4'b0011: current_bins <= {16'd0, current_bins[95:16]};
        4'b0111: current_bins <= {24'd0, current_bins[95:24]};
        default: current_bins <= {32'd0, current_bins[95:32]};
      endcase
      current_left <= current_left - 4'(taken[0]) - 4'(taken[1]) - 4'(taken[2]) - 4'(taken[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidates_left <= 5'd0;
    end else if (finish) begin
      candidates_left <= left_now - 5'd1;
    end else begin
      candidates_left <= left_now;
    end
  end

  // Bin window
  for (genvar j = 0; j < 5; j++) begin : g_available
    assign available[j] = current_left > 4'(j);
  end

  for (genvar j = 0; j < 4; j++) begin : g_bin
    assign bin_context[j] = current_bins[8*j +: 6];
    assign bin_bypass[j] = current_bins[8*j+6];
    assign bin_value[j] = current_bins[8*j+7];
  end

  // Batch closing
  always_comb begin
    conflict = 3'b000;
    for (int j = 1; j < 4; j++) begin
      for (int i = 0; i < 3; i++) begin
        if (i < j && !bin_bypass[i] && !bin_bypass[j] && bin_context[i] == bin_context[j]) begin
          conflict[j] = 1'b1;
        end
      end
    end
  end

  assign taken[0] = available[0];
  assign taken[1] = taken[0] & available[1] & ~conflict[1];
  assign taken[2] = taken[1] & available[2] & ~conflict[2];
  assign taken[3] = taken[2] & available[3] & ~conflict[3];
  assign last = ~available[4] & (taken == available[3:0]);

  // Update stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      update_last <= 1'b0;
      update_regular <= 4'b0000;
      update_bypass <= 4'b0000;
    end else begin
      update_last <= finish;
      update_regular <= form ? taken & ~bin_bypass : 4'b0000;
      update_bypass <= form ? taken & bin_bypass : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (form) begin
      update_context[0] <= bin_context[0];
      update_context[1] <= bin_context[1];
      update_context[2] <= bin_context[2];
      update_context[3] <= bin_context[3];
      update_value <= bin_value;
      update_format <= current_format;
    end
  end

  // Candidate index and store slot
  assign index_now = first_batch ? 4'd0 : candidate_index;
  assign update_slot = store_base + {2'b00, index_now};

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_index <= 4'd0;
    end else if (update_last) begin
      candidate_index <= index_now + 4'd1;
    end else if (first_batch) begin
      candidate_index <= 4'd0;
    end
  end

  // Cost stage one
  always_ff @(posedge clk) begin
    if (rst) begin
      cost_last <= 1'b0;
      cost_regular <= 4'b0000;
      cost_bypass <= 4'b0000;
    end else begin
      cost_last <= update_last;
      cost_regular <= update_regular;
      cost_bypass <= update_bypass;
    end
  end

  always_ff @(posedge clk) begin
    cost_format <= update_format;
    cost_index <= index_now;
    cost_state <= read_state;
    cost_match <= read_mps ~^ update_value;
  end

  // Cost stage two
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_last <= 1'b0;
    end else begin
      sum_last <= cost_last;
    end
  end

  always_ff @(posedge clk) begin
    sum_format <= cost_format;
    sum_index <= cost_index;
  end

  for (genvar p = 0; p < 4; p++) begin : g_cost
    logic [11:0] mps_cost;
    logic [11:0] lps_cost;
    logic [11:0] table_cost;
    logic [11:0] other_cost;

    // We decode the state and OR in the tables' constants rather than index the tables with the register's output.
    // Yosys turns an indexed table into a ROM and merges cost_state into it, which pulls the table into the read cycle.
    always_comb begin
      mps_cost = 12'd0;
      lps_cost = 12'd0;
      for (int s = 0; s < 64; s++) begin
        mps_cost = mps_cost | ({12{cost_state[p] == 6'(s)}} & cost_mps(6'(s)));
        lps_cost = lps_cost | ({12{cost_state[p] == 6'(s)}} & cost_lps(6'(s)));
      end
    end

    assign table_cost = cost_match[p] ? mps_cost : lps_cost;
    assign other_cost = cost_bypass[p] ? BypassCost : 12'd0;
    assign bin_cost[p] = cost_regular[p] ? table_cost : other_cost;
  end

  // The rate sum adds the pair sums in every cycle, so they are reset with the stage's valid flags. Otherwise one reset edge in
  // scan capture would leave the dropped batch's costs here for the first cycle after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_cost[0] <= 13'd0;
      pair_cost[1] <= 13'd0;
    end else begin
      pair_cost[0] <= 13'(bin_cost[0]) + 13'(bin_cost[1]);
      pair_cost[1] <= 13'(bin_cost[2]) + 13'(bin_cost[3]);
    end
  end

  // Candidate rate
  assign batch_total = rate_sum + 16'(pair_cost[0]) + 16'(pair_cost[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_sum <= 16'd0;
      hr_valid <= 1'b0;
    end else begin
      rate_sum <= sum_last ? 16'd0 : batch_total;
      hr_valid <= sum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_last) begin
      hr_index <= sum_index;
      hr_rate <= batch_total;
      hr_format <= sum_format;
    end
  end

endmodule

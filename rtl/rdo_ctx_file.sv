// Context file: 64 CABAC contexts of 7 bits in a working plane and a base plane, both flops.
// In the update cycle each entry that a regular bin of the batch names applies the state transition to its own value, so
// the next batch sees it, while four read ports give the batch's old states for costing. The edge that ends a candidate's
// last batch restores the working plane from the base and loads the store register with the candidate's end state.
// The base plane loads from snapshot read data.
module rdo_ctx_file
  import rdo_cabac_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            test_enable,

  input  logic            group_start,
  input  logic            update_last,
  input  logic [3:0]      update_regular,
  input  logic [3:0][5:0] update_context,
  input  logic [3:0]      update_value,
  input  logic [5:0]      update_slot,
  output logic [3:0][5:0] read_state,
  output logic [3:0]      read_mps,

  input  logic            base_load,
  input  logic [447:0]    base_data,

  output logic            store_valid,
  output logic [5:0]      store_slot,
  output logic [447:0]    store_data
);

  localparam int Contexts = 64;
  localparam logic [5:0] MaxState = 6'd62;

  logic [6:0]   working [Contexts];
  logic [6:0]   base [Contexts];
  logic [6:0]   read_value [4];
  logic         restore;
  logic         restore_select;
  logic         base_enable;
  logic         base_clk;
  logic         store_clk;
  logic [447:0] store_next;

  // Read ports for the costs
  for (genvar p = 0; p < 4; p++) begin : g_port
    assign read_value[p] = working[update_context[p]];
    assign read_state[p] = read_value[p][6:1];
    assign read_mps[p] = read_value[p][0];
  end

  // Restore takes priority over the batch's own writes, which only the store register keeps.
  assign restore = group_start | update_last;
  assign restore_select = restore & ~rst;

  // Working plane
  // Each entry applies the transition to its own value, selected by its hit from the registered batch indices, so the
  // update loop stays inside the entry and neither a read mux nor a broadcast of the new value sits in it.
  for (genvar e = 0; e < Contexts; e++) begin : g_entry
    logic [3:0] hit;
    logic       written;
    logic       bin;
    logic [6:0] value;
    logic [5:0] state;
    logic       mps;
    logic       lps;
    logic [5:0] lps_state;
    logic [5:0] mps_state;
    logic [6:0] updated;
    logic [6:0] next_entry;
    logic       entry_clk;

    for (genvar p = 0; p < 4; p++) begin : g_hit
      assign hit[p] = update_regular[p] & (update_context[p] == 6'(e));
    end

    // The batch's contexts are distinct, so at most one port hits an entry and the bin values can be ORed.
    assign written = |hit;
    assign bin = |(hit & update_value);

    // Transition
    assign state = value[6:1];
    assign mps = value[0];
    assign lps = bin ^ mps;
    assign mps_state = (state >= MaxState) ? MaxState : state + 6'd1;

    // We decode the state and OR in the table's constants rather than index the table with the flop's output. Yosys
    // turns an indexed table into a ROM, merges the entry flop into it and registers the table's output in six more flops.
    always_comb begin
      lps_state = 6'd0;
      for (int s = 0; s < 64; s++) begin
        lps_state = lps_state | ({6{state == 6'(s)}} & next_lps(6'(s)));
      end
    end

    assign updated = lps ? {lps_state, mps ^ (state == 6'd0)} : {mps_state, mps};

    // The entry's clock is gated off when nothing writes it, so the loop needs no hold term in front of the flops.
    assign next_entry = restore_select ? base[e] : ({7{~rst}} & updated);

    rdo_clock_gate u_gate (
      .clk        (clk),
      .enable     (rst | restore | written),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= next_entry;
    end

    assign working[e] = value;

    // End state for the store register
    assign store_next[7*e +: 7] = written ? updated : value;
  end

  // Base plane
  assign base_enable = rst | base_load;

  rdo_clock_gate u_base_gate (
    .clk        (clk),
    .enable     (base_enable),
    .test_enable(test_enable),
    .gated_clk  (base_clk)
  );

  always_ff @(posedge base_clk) begin
    for (int e = 0; e < Contexts; e++) begin
      base[e] <= rst ? 7'd0 : base_data[7*e +: 7];
    end
  end

  // Store register
  rdo_clock_gate u_store_gate (
    .clk        (clk),
    .enable     (update_last),
    .test_enable(test_enable),
    .gated_clk  (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_data <= store_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= update_last;
    end
  end

  always_ff @(posedge clk) begin
    if (update_last) begin
      store_slot <= update_slot;
    end
  end

endmodule

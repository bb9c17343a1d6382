// Context file: 64 CABAC contexts of 7 bits in a working plane and a base plane, both flops.
// In the update cycle each regular bin of the batch reads its context, applies the state transition and writes the new
// value back, so the next batch sees it. The edge that ends a candidate's last batch restores the working plane from the
// base and loads the store register with the candidate's end state. The base plane loads from snapshot read data.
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
  logic [6:0]   next_value [4];
  logic         restore;
  logic         restore_select;
  logic         base_enable;
  logic         base_clk;
  logic         store_clk;
  logic [447:0] store_next;

  // Read ports and transition
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [5:0] state;
    logic       mps;
    logic       lps;
    logic [5:0] mps_state;

    assign read_value[p] = working[update_context[p]];
    assign state = read_value[p][6:1];
    assign mps = read_value[p][0];
    assign read_state[p] = state;
    assign read_mps[p] = mps;

    assign lps = update_value[p] ^ mps;
    assign mps_state = (state >= MaxState) ? MaxState : state + 6'd1;
    assign next_value[p] = lps ? {next_lps(state), mps ^ (state == 6'd0)} : {mps_state, mps};
  end

  // Restore takes priority over the batch's own writes, which only the store register keeps.
  assign restore = group_start | update_last;
  assign restore_select = restore & ~rst;

  // Working plane
  for (genvar e = 0; e < Contexts; e++) begin : g_entry
    logic [3:0] hit;
    logic [6:0] write_value;
    logic [6:0] next_entry;
    logic [6:0] value;
    logic       entry_clk;

    for (genvar p = 0; p < 4; p++) begin : g_hit
      assign hit[p] = update_regular[p] & (update_context[p] == 6'(e));
    end

    // The batch's contexts are distinct, so at most one port hits an entry and the ports can be ORed.
    always_comb begin
      write_value = 7'd0;
      for (int p = 0; p < 4; p++) begin
        write_value = write_value | ({7{hit[p]}} & next_value[p]);
      end
    end

    // The entry's clock is gated off when nothing writes it, so the loop needs no hold term in front of the flops.
    assign next_entry = restore_select ? base[e] : ({7{~rst}} & write_value);

    rdo_clock_gate u_gate (
      .clk        (clk),
      .enable     (rst | restore | (|hit)),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= next_entry;
    end

    assign working[e] = value;

    // End state for the store register
    assign store_next[7*e +: 7] = (|hit) ? write_value : value;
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

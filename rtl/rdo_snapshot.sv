// Snapshot port: base reloads, candidate stores and slot initializations share the two slot macros.
// A reload reads one slot and the base plane takes the macro output in the next cycle. A store writes the store register
// in the cycle after it is loaded. An initialization from APB waits for an idle cycle and is acknowledged by a
// four-phase level handshake, so its slot and data, held stable on the APB side, are only used after the request.
module rdo_snapshot (
  input  logic         clk,
  input  logic         rst,

  input  logic         reload_request,
  input  logic [5:0]   reload_slot,
  output logic         base_load,

  input  logic         store_valid,
  input  logic [5:0]   store_slot,
  input  logic [447:0] store_data,
  input  logic         grp_slot_refused,

  input  logic         init_req,
  input  logic [5:0]   init_slot,
  input  logic [447:0] init_data,
  output logic         init_ack,

  output logic         snap_ce,
  output logic         snap_we,
  output logic [5:0]   snap_addr,
  output logic [511:0] snap_wdata
);

  logic init_request;
  logic store;
  logic init_write;

  rdo_sync_bit u_init_sync (
    .clk(clk),
    .rst(rst),
    .d  (init_req),
    .q  (init_request)
  );

  // Arbitration
  // A reload never meets a store: the sequencer reloads only after the decision, which comes at least two cycles after
  // the group's last store. A store can't wait, because the next candidate may reload the store register one cycle later.
  assign store = store_valid & ~grp_slot_refused;
  assign init_write = init_request & ~init_ack & ~reload_request & ~store;

  assign snap_ce = reload_request | store | init_write;
  assign snap_we = ~reload_request & (store | init_write);

  always_comb begin
    if (reload_request) begin
      snap_addr = reload_slot;
    end else if (store) begin
      snap_addr = store_slot;
    end else begin
      snap_addr = init_slot;
    end
  end

  assign snap_wdata = {64'd0, store ? store_data : init_data};

  // Read data and handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      base_load <= 1'b0;
      init_ack <= 1'b0;
    end else begin
      base_load <= reload_request;
      if (init_write) begin
        init_ack <= 1'b1;
      end else if (!init_request) begin
        init_ack <= 1'b0;
      end
    end
  end

endmodule

// The intake holds one block per residual port and moves the four ports in lock step. When all four holding registers are
// full, their blocks go to lanes 0 to 3 and to banks 0 to 3 at the group's beat index in the same cycle. The ports open once
// a group's header has been taken and the banks are free after the previous winner's last read, and close with the group's
// last beat, so a new group never overwrites a winner that is still to be read. The read-out borrows the bank port between
// a group's last write and its last read. A clamped 32x32 group still takes every beat that its header announced, and the
// beats past its fourth candidate pass through the holding registers without reaching a lane or a bank.
module rdo_intake (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  resid0_valid,
  input  logic [255:0]          resid0_data,
  output logic                  resid0_ready,
  input  logic                  resid1_valid,
  input  logic [255:0]          resid1_data,
  output logic                  resid1_ready,
  input  logic                  resid2_valid,
  input  logic [255:0]          resid2_data,
  output logic                  resid2_ready,
  input  logic                  resid3_valid,
  input  logic [255:0]          resid3_data,
  output logic                  resid3_ready,
  input  logic                  grp_valid,
  input  logic                  grp_size,
  input  logic [4:0]            grp_resid_count,
  input  logic [14:0]           grp_threshold,
  input  logic [15:0]           grp_kappa,
  input  logic [15:0]           grp_cbf,
  output logic                  lane_valid,
  output logic [3:0]            lane_candidate,
  output logic                  lane_last,
  output logic [3:0][175:0]     lane_samples,
  output logic [14:0]           lane_threshold,
  output logic [15:0]           lane_kappa,
  output logic [15:0]           lane_cbf,
  output logic                  group_size,
  input  logic                  read_request,
  input  logic [5:0]            read_address,
  input  logic                  read_done,
  output logic                  bank_ce,
  output logic                  bank_we,
  output logic [5:0]            bank_addr,
  output logic [1023:0]         bank_wdata
);

  // Pending group
  // The next group's header can be taken while the previous winner is still being read, so its parameters wait here.
  logic        pending_valid;
  logic        pending_size;
  logic [7:0]  pending_last_beat;
  logic [5:0]  pending_stored_last;
  logic [14:0] pending_threshold;
  logic [15:0] pending_kappa;
  logic [15:0] pending_cbf;
  logic        open_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (grp_valid) begin
      pending_valid <= 1'b1;
    end else if (open_group) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grp_valid) begin
      pending_size <= grp_size;
      pending_last_beat <= grp_size ? {4'(grp_resid_count - 5'd1), 4'hF} : {2'b00, 4'(grp_resid_count - 5'd1), 2'h3};
      pending_stored_last <= grp_size ? {2'(grp_resid_count - 5'd1) | {2{grp_resid_count > 5'd4}}, 4'hF}
                                      : {4'(grp_resid_count - 5'd1), 2'h3};
      pending_threshold <= grp_threshold;
      pending_kappa <= grp_kappa;
      pending_cbf <= grp_cbf;
    end
  end

  // Active group
  logic        intake_open;
  logic        bank_hold;
  logic [7:0]  last_beat;
  logic [5:0]  stored_last;
  logic [7:0]  beat_index;
  logic        close_group;
  logic        close_store;
  logic        discard;

  assign open_group = pending_valid && !intake_open && (!bank_hold || read_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_open <= 1'b0;
    end else if (open_group) begin
      intake_open <= 1'b1;
    end else if (close_group) begin
      intake_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_hold <= 1'b0;
    end else if (close_store) begin
      bank_hold <= 1'b1;
    end else if (read_done) begin
      bank_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (open_group) begin
      group_size <= pending_size;
      last_beat <= pending_last_beat;
      stored_last <= pending_stored_last;
      lane_threshold <= pending_threshold;
      lane_kappa <= pending_kappa;
      lane_cbf <= pending_cbf;
    end
  end

  // Holding registers
  logic [3:0]          port_valid;
  logic [3:0][255:0]   port_data;
  logic [3:0]          port_ready;
  logic [3:0]          accept;
  logic [3:0]          full;
  logic [3:0]          full_next;
  logic                all_full;
  logic [3:0][255:0]   holding;

  assign port_valid = {resid3_valid, resid2_valid, resid1_valid, resid0_valid};
  assign port_data = {resid3_data, resid2_data, resid1_data, resid0_data};
  assign all_full = &full;
  assign port_ready = {4{intake_open && !rst}} & (~full | {4{all_full}});
  assign accept = port_valid & port_ready;
  assign full_next = accept | (full & ~{4{all_full}});
  assign resid0_ready = port_ready[0];
  assign resid1_ready = port_ready[1];
  assign resid2_ready = port_ready[2];
  assign resid3_ready = port_ready[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 4'd0;
    end else begin
      full <= full_next;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_holding
    logic         holding_clk;
    logic [255:0] block;

    rdo_clock_gate u_holding_gate (
      .clk        (clk),
      .enable     (accept[n]),
      .test_enable(test_enable),
      .gated_clk  (holding_clk)
    );

    always_ff @(posedge holding_clk) begin
      block <= port_data[n];
    end

    assign holding[n] = block;
  end

  // Beat count
  // The ports close on the edge that puts the group's last beat into the last holding register still empty. Until then a
  // port that already holds its last beat sees no ready, because its ready needs all four registers full.
  // The banks are handed to the read-out at the same point for the last stored beat, which ends a clamped group's
  // stored part while its discarded beats still come in. The read-out may then finish before the ports close.
  logic at_last_beat;
  logic before_last_beat;
  logic at_stored_last;
  logic before_stored_last;

  assign at_last_beat = beat_index == last_beat;
  assign before_last_beat = beat_index + 8'd1 == last_beat;
  assign close_group = intake_open && (&full_next) && (all_full ? before_last_beat : at_last_beat);
  assign at_stored_last = beat_index == {2'b00, stored_last};
  assign before_stored_last = beat_index + 8'd1 == {2'b00, stored_last};
  assign close_store = intake_open && (&full_next) && (all_full ? before_stored_last : at_stored_last);

  always_ff @(posedge clk) begin
    if (rst || open_group) begin
      beat_index <= 8'd0;
    end else if (all_full) begin
      beat_index <= beat_index + 8'd1;
    end
  end

  assign discard = |beat_index[7:6];

  // Lanes
  assign lane_valid = all_full && !discard;
  assign lane_candidate = group_size ? {2'd0, beat_index[5:4]} : beat_index[5:2];
  assign lane_last = group_size ? &beat_index[3:0] : &beat_index[1:0];

  for (genvar n = 0; n < 4; n++) begin : g_lane_port
    for (genvar s = 0; s < 16; s++) begin : g_lane_sample
      assign lane_samples[n][11 * s +: 11] = holding[n][16 * s +: 11];
    end
  end

  // Bank port
  // Writes and reads never meet, because reads run between a group's last write and the read_done that lets the next
  // group in.
  assign bank_we = all_full && !discard;
  assign bank_ce = bank_we || read_request;
  assign bank_addr = bank_we ? beat_index[5:0] : read_address;
  assign bank_wdata = holding;

endmodule

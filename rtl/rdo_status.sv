// Core side of the status crossings to the APB registers, and the core's copy of CTRL.ENABLE.
// Each error type flips its own toggle flop, the result count runs in Gray code, and ACTIVE is a flop set while a taken group
// still owes its result beat. The APB side synchronizes every one of these bits on its own, so each is driven straight from a
// flop and the count changes at most one bit per cycle, in a core reset too. CORE_RESET is held for a while after the core
// leaves reset, so that the APB side sees every core reset and reads no count while the reset walks it back to 0.
module rdo_status (
  input  logic        clk,
  input  logic        rst,
  input  logic        apb_rst_pin_n,
  input  logic        test_mode,

  input  logic        ctrl_enable,
  output logic        core_enable,

  input  logic        grp_valid,
  input  logic        result_sent,
  input  logic        err_count_clamped,
  input  logic        err_slot_refused,
  input  logic        err_format,

  output logic        status_active,
  output logic        status_core_reset,
  output logic [2:0]  error_toggle,
  output logic [15:0] groups_gray
);

  localparam int HOLD_CYCLES = 16;
  localparam int RESET_HOLD_CYCLES = 48;

  // Enable from the APB side
  rdo_sync_bit u_enable_sync (
    .clk(clk),
    .rst(rst),
    .d  (ctrl_enable),
    .q  (core_enable)
  );

  // Core reset as status
  // We hold it for RESET_HOLD_CYCLES after the reset, 43.6 ns, which covers the Gray count's walk back to 0 (up to 16 cycles)
  // and the count's three-stage synchronizer on the APB side, so GROUPS reads only settled counts once CORE_RESET falls there.
  logic [5:0] reset_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_hold <= 6'(RESET_HOLD_CYCLES);
      status_core_reset <= 1'b1;
    end else begin
      if (reset_hold != 6'd0) begin
        reset_hold <= reset_hold - 6'd1;
      end
      status_core_reset <= reset_hold != 6'd0;
    end
  end

  // Groups in flight
  logic [2:0] groups_open;
  logic [2:0] groups_open_next;

  always_comb begin
    groups_open_next = groups_open;
    if (grp_valid & ~result_sent) begin
      groups_open_next = groups_open + 3'd1;
    end
    if (result_sent & ~grp_valid) begin
      groups_open_next = groups_open - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      groups_open <= 3'd0;
      status_active <= 1'b0;
    end else begin
      groups_open <= groups_open_next;
      status_active <= groups_open_next != 3'd0;
    end
  end

  // Result count in Gray code
  // The crossing count follows the binary count one bit per cycle, its highest differing bit first. A result moves it by one
  // step, and a reset walks it back to 0 from its top bit down, so no edge changes two bits that the APB side samples apart.
  logic [15:0] groups_sent;
  logic [15:0] groups_target;
  logic [15:0] groups_differ;
  logic [15:0] groups_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      groups_sent <= 16'd0;
    end else if (result_sent) begin
      groups_sent <= groups_sent + 16'd1;
    end
  end

  assign groups_target = groups_sent ^ (groups_sent >> 1);
  assign groups_differ = groups_gray ^ groups_target;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      groups_step[i] = groups_differ[i] & ~|(groups_differ >> (i + 1));
    end
  end

  // In reset the walk clears the top set bit, written so that it also clears a count that starts unknown.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 16; i++) begin
        groups_gray[i] <= groups_gray[i] & |(groups_gray >> (i + 1));
      end
    end else begin
      groups_gray <= groups_gray ^ groups_step;
    end
  end

  // Error toggles
  // We clear the toggles with the APB reset, brought in here, and not with the core reset. A core reset that cleared a toggle
  // at 1 would look like a new error on the APB side, while an APB reset primes its history from whatever the toggles settle to.
  logic error_rst;

  rdo_reset_sync u_error_rst_sync (
    .clk      (clk),
    .rst_pin_n(apb_rst_pin_n),
    .test_mode(test_mode),
    .rst      (error_rst)
  );

  // Toggles are spaced HOLD_CYCLES apart (14.5 ns at 1.1 GHz), longer than an APB cycle, so that the APB side samples every
  // level. Events in between wait in error_pending and go out together with the next toggle.
  logic [2:0] error_pending;
  logic [2:0] error_events;
  logic [3:0] hold_count;

  assign error_events = error_pending | {err_format, err_slot_refused, err_count_clamped};

  always_ff @(posedge clk) begin
    if (error_rst) begin
      error_toggle <= 3'b000;
      error_pending <= 3'b000;
      hold_count <= 4'd0;
    end else if ((hold_count == 4'd0) & (error_events != 3'b000)) begin
      error_toggle <= error_toggle ^ error_events;
      error_pending <= 3'b000;
      hold_count <= 4'(HOLD_CYCLES - 1);
    end else begin
      error_pending <= error_events;
      if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end
    end
  end

endmodule

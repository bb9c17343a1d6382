// APB3 register file on apb_pclk, and the APB side of every crossing to the core.
// Each access takes one wait state: the first access cycle decodes the address, commits a write and registers the read data and
// response, which go out with apb_pready in the next cycle. Core status comes in through two-flop synchronizers, errors as
// toggles and the group count in Gray code, which reads 0 while the core is in reset. A slot initialization is a four-phase request whose slot and data stay stable until
// the core's acknowledge has risen and fallen again.
module rdo_apb_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  // Byte offset bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         ctrl_enable,

  output logic         init_req,
  output logic [5:0]   init_slot,
  output logic [447:0] init_data,
  input  logic         init_ack,

  input  logic         status_active,
  input  logic         status_core_reset,
  input  logic [2:0]   error_toggle,
  input  logic [15:0]  groups_gray
);

  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_ERROR = 10'h002;
  localparam logic [9:0] WORD_GROUPS = 10'h003;
  localparam logic [9:0] WORD_INIT_CMD = 10'h004;
  localparam logic [9:0] WORD_INIT_DATA_FIRST = 10'h010;
  localparam logic [9:0] WORD_INIT_DATA_LAST = 10'h01D;

  // Core status synchronizers
  logic        init_ack_sync;
  logic        active_sync;
  logic        core_reset_sync;
  logic [2:0]  error_sync;
  logic [15:0] groups_gray_sync;

  // The status synchronizers are not reset. They keep following the core through an APB reset, so an access in the first
  // cycle after it already sees the core's state.
  rdo_sync_bit u_init_ack_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (init_ack),
    .q  (init_ack_sync)
  );

  rdo_sync_bit u_active_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (status_active),
    .q  (active_sync)
  );

  rdo_sync_bit u_core_reset_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (status_core_reset),
    .q  (core_reset_sync)
  );

  // In scan mode the error synchronizers and the history behind them are reset with the toggles, at the same edges. A reset of
  // one to three edges would otherwise end before the cleared toggles had passed them, and the change would arrive as an event.
  // In functional mode they follow the toggles through the reset, which lasts long enough for the cleared toggles to pass, so
  // that reports after it keep their spacing.
  logic error_sync_rst;

  assign error_sync_rst = rst & test_mode;

  for (genvar i = 0; i < 3; i++) begin : g_error_sync
    rdo_sync_bit u_sync (
      .clk(clk),
      .rst(error_sync_rst),
      .d  (error_toggle[i]),
      .q  (error_sync[i])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : g_groups_sync
    rdo_sync_bit u_sync (
      .clk(clk),
      .rst(1'b0),
      .d  (groups_gray[i]),
      .q  (groups_gray_sync[i])
    );
  end

  // Group count to binary
  // The count takes one stage more than CORE_RESET, so a step of the core's reset walk can't reach the decoder before CORE_RESET
  // masks it, even when the two bits are sampled one APB edge apart.
  logic [15:0] groups_gray_late;
  logic [15:0] groups_count;

  always_ff @(posedge clk) begin
    groups_gray_late <= groups_gray_sync;
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      groups_count[i] = ^(groups_gray_late >> i);
    end
  end

  // Access decode
  logic [9:0] word;
  logic       access;
  logic       response_ready;
  logic       response_error;
  logic       write;
  logic       read;

  assign word = apb_paddr[11:2];
  assign access = apb_psel & apb_penable & ~response_ready;
  assign write = access & apb_pwrite;
  assign read = access & ~apb_pwrite;

  logic sel_ctrl;
  logic sel_status;
  logic sel_error;
  logic sel_groups;
  logic sel_init_cmd;
  logic sel_init_data;
  logic mapped;

  assign sel_ctrl = word == WORD_CTRL;
  assign sel_status = word == WORD_STATUS;
  assign sel_error = word == WORD_ERROR;
  assign sel_groups = word == WORD_GROUPS;
  assign sel_init_cmd = word == WORD_INIT_CMD;
  assign sel_init_data = (word >= WORD_INIT_DATA_FIRST) & (word <= WORD_INIT_DATA_LAST);
  assign mapped = sel_ctrl | sel_status | sel_error | sel_groups | sel_init_cmd | sel_init_data;

  // Write refusal
  logic init_busy;
  logic refused;
  logic init_start;

  assign init_busy = init_req | init_ack_sync;
  assign refused = (sel_init_cmd & (init_busy | core_reset_sync)) | (sel_init_data & init_busy);
  assign init_start = write & sel_init_cmd & ~refused;

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
    end else if (write & sel_ctrl) begin
      ctrl_enable <= apb_pwdata[0];
    end
  end

  // Initialization request
  logic slot_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_req <= 1'b0;
      slot_written <= 1'b0;
    end else if (init_start) begin
      init_req <= 1'b1;
      slot_written <= 1'b1;
    end else if (init_ack_sync) begin
      init_req <= 1'b0;
    end
  end

  // Initialization staging
  // No reset, so that a reset on either side can only repeat a pending write with the same slot and data.
  logic [31:0] init_word [14];

  always_ff @(posedge clk) begin
    if (init_start) begin
      init_slot <= apb_pwdata[5:0];
    end
    if (write & sel_init_data & ~refused) begin
      init_word[word[3:0]] <= apb_pwdata;
    end
  end

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      init_data[32 * i +: 32] = init_word[i];
    end
  end

  // Error flags
  logic [2:0] error_seen;
  logic [2:0] error_event;
  logic [2:0] error_clear;

  always_ff @(posedge clk) begin
    if (error_sync_rst) begin
      error_seen <= 3'b000;
    end else begin
      error_seen <= error_sync;
    end
  end

  assign error_event = error_sync ^ error_seen;
  assign error_clear = (write & sel_error) ? apb_pwdata[2:0] : 3'b000;

  logic [2:0] error_flags;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_flags <= 3'b000;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_event;
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (sel_ctrl) begin
      read_value[0] = ctrl_enable;
    end
    if (sel_status) begin
      read_value[2:0] = {core_reset_sync, init_busy, active_sync};
    end
    if (sel_error) begin
      read_value[2:0] = error_flags;
    end
    if (sel_groups & ~core_reset_sync) begin
      read_value[15:0] = groups_count;
    end
    if (sel_init_cmd) begin
      read_value[5:0] = slot_written ? init_slot : 6'd0;
      read_value[8] = init_busy;
    end
    if (sel_init_data) begin
      read_value = init_word[word[3:0]];
    end
  end

  // Response
  // The answer is gated with the reset, because the flops clear only at an edge that samples it, and the edge at which a
  // scan-mode pin first reads low would still see the last cycle's answer.
  always_ff @(posedge clk) begin
    if (rst) begin
      response_ready <= 1'b0;
      response_error <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      response_ready <= access;
      response_error <= access & (~mapped | (apb_pwrite & refused));
      apb_prdata <= read ? read_value : 32'd0;
    end
  end

  assign apb_pready = response_ready & ~rst;
  assign apb_pslverr = response_error & ~rst;

endmodule

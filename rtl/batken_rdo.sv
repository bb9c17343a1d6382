// Batken-RDO top level: ports, reset synchronizers and the units
module batken_rdo (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,

  input  logic         resid0_valid,
  input  logic [255:0] resid0_data,
  output logic         resid0_ready,
  input  logic         resid1_valid,
  input  logic [255:0] resid1_data,
  output logic         resid1_ready,
  input  logic         resid2_valid,
  input  logic [255:0] resid2_data,
  output logic         resid2_ready,
  input  logic         resid3_valid,
  input  logic [255:0] resid3_data,
  output logic         resid3_ready,

  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic         desc_ready,

  output logic         result_valid,
  output logic [63:0]  result_data,
  input  logic         result_ready,

  output logic         winres_valid,
  output logic         winres_last,
  output logic [511:0] winres_data,
  input  logic         winres_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  // The scan inputs reach the chains when the flow stitches them.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Resets
  logic core_rst;
  logic apb_rst;

  rdo_reset_sync u_core_rst_sync (
    .clk      (core_clk),
    .rst_pin_n(core_rst_n),
    .test_mode(scan_mode),
    .rst      (core_rst)
  );

  rdo_reset_sync u_apb_rst_sync (
    .clk      (apb_pclk),
    .rst_pin_n(apb_presetn),
    .test_mode(scan_mode),
    .rst      (apb_rst)
  );

  // Clock gates stay open in shift
  logic test_enable;

  assign test_enable = scan_en;

  // Scan outputs stay low until the chains are stitched
  assign scan_out = 8'd0;

  // Descriptor side
  logic         head_valid;
  logic         head_header;
  logic         head_size;
  logic [4:0]   head_count;
  logic [4:0]   head_resid_count;
  logic [7:0]   head_tag;
  logic [15:0]  head_lambda;
  logic [15:0]  head_kappa;
  logic [14:0]  head_threshold;
  logic [15:0]  head_cbf;
  logic [5:0]   head_store_base;
  logic         head_load_en;
  logic [5:0]   head_load_slot;
  logic         head_count_clamped;
  logic         head_slot_refused;
  logic [3:0]   head_bin_count;
  logic [95:0]  head_bins;
  logic         head_format;
  logic         header_pop;
  logic         candidate_pop;
  logic         candidate_ready;
  logic         err_count_clamped;
  logic         err_slot_refused;
  logic         err_format;

  rdo_desc u_desc (
    .clk               (core_clk),
    .rst               (core_rst),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_ready        (desc_ready),
    .head_valid        (head_valid),
    .head_header       (head_header),
    .head_size         (head_size),
    .head_count        (head_count),
    .head_resid_count  (head_resid_count),
    .head_tag          (head_tag),
    .head_lambda       (head_lambda),
    .head_kappa        (head_kappa),
    .head_threshold    (head_threshold),
    .head_cbf          (head_cbf),
    .head_store_base   (head_store_base),
    .head_load_en      (head_load_en),
    .head_load_slot    (head_load_slot),
    .head_count_clamped(head_count_clamped),
    .head_slot_refused (head_slot_refused),
    .head_bin_count    (head_bin_count),
    .head_bins         (head_bins),
    .head_format       (head_format),
    .header_pop        (header_pop),
    .candidate_pop     (candidate_pop),
    .err_count_clamped (err_count_clamped),
    .err_slot_refused  (err_slot_refused),
    .err_format        (err_format)
  );

  // Group sequencer
  logic         core_enable;
  logic         dec_valid;
  logic [3:0]   dec_winner;
  logic         grp_valid;
  logic         grp_size;
  logic [4:0]   grp_count;
  logic [4:0]   grp_resid_count;
  logic [7:0]   grp_tag;
  logic [15:0]  grp_lambda;
  logic [15:0]  grp_kappa;
  logic [14:0]  grp_threshold;
  logic [15:0]  grp_cbf;
  logic         grp_count_clamped;
  logic         grp_slot_refused;
  logic [5:0]   store_base;
  logic         reload_request;
  logic [5:0]   reload_slot;
  logic         group_start;
  logic         first_batch;

  rdo_seq u_seq (
    .clk               (core_clk),
    .rst               (core_rst),
    .core_enable       (core_enable),
    .dec_valid         (dec_valid),
    .dec_winner        (dec_winner),
    .head_valid        (head_valid),
    .head_header       (head_header),
    .head_size         (head_size),
    .head_count        (head_count),
    .head_resid_count  (head_resid_count),
    .head_tag          (head_tag),
    .head_lambda       (head_lambda),
    .head_kappa        (head_kappa),
    .head_threshold    (head_threshold),
    .head_cbf          (head_cbf),
    .head_store_base   (head_store_base),
    .head_load_en      (head_load_en),
    .head_load_slot    (head_load_slot),
    .head_count_clamped(head_count_clamped),
    .head_slot_refused (head_slot_refused),
    .header_pop        (header_pop),
    .candidate_ready   (candidate_ready),
    .grp_valid         (grp_valid),
    .grp_size          (grp_size),
    .grp_count         (grp_count),
    .grp_resid_count   (grp_resid_count),
    .grp_tag           (grp_tag),
    .grp_lambda        (grp_lambda),
    .grp_kappa         (grp_kappa),
    .grp_threshold     (grp_threshold),
    .grp_cbf           (grp_cbf),
    .grp_count_clamped (grp_count_clamped),
    .grp_slot_refused  (grp_slot_refused),
    .store_base        (store_base),
    .reload_request    (reload_request),
    .reload_slot       (reload_slot),
    .group_start       (group_start),
    .first_batch       (first_batch)
  );

  // Bit estimator and context file
  logic            update_last;
  logic [3:0]      update_regular;
  logic [3:0][5:0] update_context;
  logic [3:0]      update_value;
  logic [5:0]      update_slot;
  logic [3:0][5:0] read_state;
  logic [3:0]      read_mps;
  logic            hr_valid;
  logic [3:0]      hr_index;
  logic [15:0]     hr_rate;
  logic            hr_format;

  rdo_bit_est u_bit_est (
    .clk            (core_clk),
    .rst            (core_rst),
    .group_start    (group_start),
    .first_batch    (first_batch),
    .grp_count      (grp_count),
    .store_base     (store_base),
    .head_valid     (head_valid),
    .head_header    (head_header),
    .head_bin_count (head_bin_count),
    .head_bins      (head_bins),
    .head_format    (head_format),
    .candidate_pop  (candidate_pop),
    .candidate_ready(candidate_ready),
    .update_last    (update_last),
    .update_regular (update_regular),
    .update_context (update_context),
    .update_value   (update_value),
    .update_slot    (update_slot),
    .read_state     (read_state),
    .read_mps       (read_mps),
    .hr_valid       (hr_valid),
    .hr_index       (hr_index),
    .hr_rate        (hr_rate),
    .hr_format      (hr_format)
  );

  logic         base_load;

  // A slot's bits 511:448 hold no context
  /* verilator lint_off UNUSEDSIGNAL */
  logic [511:0] snap_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         store_valid;
  logic [5:0]   store_slot;
  logic [447:0] store_data;

  rdo_ctx_file u_ctx_file (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_enable   (test_enable),
    .group_start   (group_start),
    .update_last   (update_last),
    .update_regular(update_regular),
    .update_context(update_context),
    .update_value  (update_value),
    .update_slot   (update_slot),
    .read_state    (read_state),
    .read_mps      (read_mps),
    .base_load     (base_load),
    .base_data     (snap_rdata[447:0]),
    .store_valid   (store_valid),
    .store_slot    (store_slot),
    .store_data    (store_data)
  );

  // Snapshot port and slots
  logic         init_req;
  logic [5:0]   init_slot;
  logic [447:0] init_data;
  logic         init_ack;
  logic         snap_ce;
  logic         snap_we;
  logic [5:0]   snap_addr;
  logic [511:0] snap_wdata;

  rdo_snapshot u_snapshot (
    .clk             (core_clk),
    .rst             (core_rst),
    .reload_request  (reload_request),
    .reload_slot     (reload_slot),
    .base_load       (base_load),
    .store_valid     (store_valid),
    .store_slot      (store_slot),
    .store_data      (store_data),
    .grp_slot_refused(grp_slot_refused),
    .init_req        (init_req),
    .init_slot       (init_slot),
    .init_data       (init_data),
    .init_ack        (init_ack),
    .snap_ce         (snap_ce),
    .snap_we         (snap_we),
    .snap_addr       (snap_addr),
    .snap_wdata      (snap_wdata)
  );

  rdo_sram_64x256 u_snap_lo (
    .clk  (core_clk),
    .ce   (snap_ce),
    .we   (snap_we),
    .addr (snap_addr),
    .wdata(snap_wdata[255:0]),
    .rdata(snap_rdata[255:0])
  );

  rdo_sram_64x256 u_snap_hi (
    .clk  (core_clk),
    .ce   (snap_ce),
    .we   (snap_we),
    .addr (snap_addr),
    .wdata(snap_wdata[511:256]),
    .rdata(snap_rdata[511:256])
  );

  // Residual intake and banks
  logic                 lane_valid;
  logic [3:0]           lane_candidate;
  logic                 lane_last;
  logic [3:0][175:0]    lane_samples;
  logic [14:0]          lane_threshold;
  logic [15:0]          lane_kappa;
  logic [15:0]          lane_cbf;
  logic                 group_size;
  logic                 read_request;
  logic [5:0]           read_address;
  logic                 read_done;
  logic                 bank_ce;
  logic                 bank_we;
  logic [5:0]           bank_addr;
  logic [1023:0]        bank_wdata;
  logic [1023:0]        bank_rdata;

  rdo_intake u_intake (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_enable   (test_enable),
    .resid0_valid  (resid0_valid),
    .resid0_data   (resid0_data),
    .resid0_ready  (resid0_ready),
    .resid1_valid  (resid1_valid),
    .resid1_data   (resid1_data),
    .resid1_ready  (resid1_ready),
    .resid2_valid  (resid2_valid),
    .resid2_data   (resid2_data),
    .resid2_ready  (resid2_ready),
    .resid3_valid  (resid3_valid),
    .resid3_data   (resid3_data),
    .resid3_ready  (resid3_ready),
    .grp_valid     (grp_valid),
    .grp_size      (grp_size),
    .grp_resid_count(grp_resid_count),
    .grp_threshold (grp_threshold),
    .grp_kappa     (grp_kappa),
    .grp_cbf       (grp_cbf),
    .lane_valid    (lane_valid),
    .lane_candidate(lane_candidate),
    .lane_last     (lane_last),
    .lane_samples  (lane_samples),
    .lane_threshold(lane_threshold),
    .lane_kappa    (lane_kappa),
    .lane_cbf      (lane_cbf),
    .group_size    (group_size),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_done     (read_done),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata)
  );

  rdo_sram_64x256 u_resid_bank0 (
    .clk  (core_clk),
    .ce   (bank_ce),
    .we   (bank_we),
    .addr (bank_addr),
    .wdata(bank_wdata[255:0]),
    .rdata(bank_rdata[255:0])
  );

  rdo_sram_64x256 u_resid_bank1 (
    .clk  (core_clk),
    .ce   (bank_ce),
    .we   (bank_we),
    .addr (bank_addr),
    .wdata(bank_wdata[511:256]),
    .rdata(bank_rdata[511:256])
  );

  rdo_sram_64x256 u_resid_bank2 (
    .clk  (core_clk),
    .ce   (bank_ce),
    .we   (bank_we),
    .addr (bank_addr),
    .wdata(bank_wdata[767:512]),
    .rdata(bank_rdata[767:512])
  );

  rdo_sram_64x256 u_resid_bank3 (
    .clk  (core_clk),
    .ce   (bank_ce),
    .we   (bank_we),
    .addr (bank_addr),
    .wdata(bank_wdata[1023:768]),
    .rdata(bank_rdata[1023:768])
  );

  // SATD lanes
  logic [3:0][17:0] lane_satd;
  logic [3:0][19:0] lane_rate;

  rdo_satd_lane u_lane0 (
    .clk       (core_clk),
    .samples   (lane_samples[0]),
    .threshold (lane_threshold),
    .kappa     (lane_kappa),
    .cbf       (lane_cbf),
    .satd      (lane_satd[0]),
    .block_rate(lane_rate[0])
  );

  rdo_satd_lane u_lane1 (
    .clk       (core_clk),
    .samples   (lane_samples[1]),
    .threshold (lane_threshold),
    .kappa     (lane_kappa),
    .cbf       (lane_cbf),
    .satd      (lane_satd[1]),
    .block_rate(lane_rate[1])
  );

  rdo_satd_lane u_lane2 (
    .clk       (core_clk),
    .samples   (lane_samples[2]),
    .threshold (lane_threshold),
    .kappa     (lane_kappa),
    .cbf       (lane_cbf),
    .satd      (lane_satd[2]),
    .block_rate(lane_rate[2])
  );

  rdo_satd_lane u_lane3 (
    .clk       (core_clk),
    .samples   (lane_samples[3]),
    .threshold (lane_threshold),
    .kappa     (lane_kappa),
    .cbf       (lane_cbf),
    .satd      (lane_satd[3]),
    .block_rate(lane_rate[3])
  );

  // Accumulation and decision
  logic [15:0] sum_select;
  logic        sum_take;
  logic        sum_complete;
  logic [23:0] sum_distortion;
  logic [19:0] sum_rate;
  logic        sum_rate_saturated;
  logic        result_sent;

  rdo_accum u_accum (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (test_enable),
    .lane_valid        (lane_valid),
    .lane_candidate    (lane_candidate),
    .lane_last         (lane_last),
    .lane_satd         (lane_satd),
    .lane_rate         (lane_rate),
    .sum_select        (sum_select),
    .sum_take          (sum_take),
    .sum_complete      (sum_complete),
    .sum_distortion    (sum_distortion),
    .sum_rate          (sum_rate),
    .sum_rate_saturated(sum_rate_saturated)
  );

  rdo_decide u_decide (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (test_enable),
    .grp_valid         (grp_valid),
    .grp_count         (grp_count),
    .grp_tag           (grp_tag),
    .grp_lambda        (grp_lambda),
    .grp_count_clamped (grp_count_clamped),
    .grp_slot_refused  (grp_slot_refused),
    .hr_valid          (hr_valid),
    .hr_index          (hr_index),
    .hr_rate           (hr_rate),
    .hr_format         (hr_format),
    .sum_select        (sum_select),
    .sum_take          (sum_take),
    .sum_complete      (sum_complete),
    .sum_distortion    (sum_distortion),
    .sum_rate          (sum_rate),
    .sum_rate_saturated(sum_rate_saturated),
    .dec_valid         (dec_valid),
    .dec_winner        (dec_winner),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .result_ready      (result_ready),
    .result_sent       (result_sent)
  );

  // Winner read-out
  rdo_readout u_readout (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_enable (test_enable),
    .dec_valid   (dec_valid),
    .dec_winner  (dec_winner),
    .group_size  (group_size),
    .read_request(read_request),
    .read_address(read_address),
    .read_done   (read_done),
    .bank_rdata  (bank_rdata),
    .winres_valid(winres_valid),
    .winres_last (winres_last),
    .winres_data (winres_data),
    .winres_ready(winres_ready)
  );

  // Registers and status crossings
  logic        ctrl_enable;
  logic        status_active;
  logic        status_core_reset;
  logic [2:0]  error_toggle;
  logic [15:0] groups_gray;

  rdo_apb_regs u_apb (
    .clk              (apb_pclk),
    .rst              (apb_rst),
    .test_mode        (scan_mode),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .ctrl_enable      (ctrl_enable),
    .init_req         (init_req),
    .init_slot        (init_slot),
    .init_data        (init_data),
    .init_ack         (init_ack),
    .status_active    (status_active),
    .status_core_reset(status_core_reset),
    .error_toggle     (error_toggle),
    .groups_gray      (groups_gray)
  );

  rdo_status u_status (
    .clk              (core_clk),
    .rst              (core_rst),
    .apb_rst_pin_n    (apb_presetn),
    .test_mode        (scan_mode),
    .ctrl_enable      (ctrl_enable),
    .core_enable      (core_enable),
    .grp_valid        (grp_valid),
    .result_sent      (result_sent),
    .err_count_clamped(err_count_clamped),
    .err_slot_refused (err_slot_refused),
    .err_format       (err_format),
    .status_active    (status_active),
    .status_core_reset(status_core_reset),
    .error_toggle     (error_toggle),
    .groups_gray      (groups_gray)
  );

endmodule

// Self-checking top-level testbench of batken_rdo, driven by the case files in tests/cases
`timescale 1ns/1ps

module batken_rdo_tb;

  localparam int MAX_GROUPS = 256;
  localparam int MAX_DESC = 8192;
  localparam int MAX_RESID = 8192;
  localparam int MAX_WINRES = 8192;
  localparam int MAX_INITS = 512;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h008;
  localparam logic [11:0] ADDR_GROUPS = 12'h00C;
  localparam logic [11:0] ADDR_INIT_CMD = 12'h010;
  localparam logic [11:0] ADDR_INIT_DATA = 12'h040;

  // Flags of groups.hex
  localparam int FLAG_CAPTURE_CLOCKS = 28;
  localparam int FLAG_EXPECT_RESULT = 32;
  localparam int FLAG_CORE_RESET_MID = 33;
  localparam int FLAG_APB_RESET_MID = 34;
  localparam int FLAG_ALT = 35;
  localparam int FLAG_APB_RESET_DURING_INIT = 36;
  localparam int FLAG_CORE_RESET_DURING_INIT = 37;
  localparam int FLAG_CORE_RESET_RESULT_HELD = 38;
  localparam int FLAG_INIT_RETRY_IN_CORE_RESET = 39;
  localparam int FLAG_WINRES_STALL = 40;
  localparam int FLAG_SCAN_CORE_RESET = 41;
  localparam int FLAG_APB_RESET_FAULTS = 42;
  localparam int FLAG_APB_RESET_ORDER = 43;
  localparam int FLAG_SCAN_RESET_BINS = 44;
  localparam int FLAG_SCAN_APB_RESET_ERROR = 45;
  localparam int FLAG_APB_RESET_ACCESS = 46;
  localparam int FLAG_SHORT_CORE_RESET = 47;
  localparam int POLL_GROUPS = 'h10;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int RETRY_RESET_CYCLES = 24;
  localparam int APB_RESET_CYCLES = 4;
  localparam int STALL_CYCLES = 100;
  localparam int ORDER_TRIALS = 3;
  localparam int SHORT_RESET_CYCLES = 4;
  localparam int SHORT_RESET_READS = 16;

  // Ports

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  logic [3:0] resid_valid = '0;
  logic [255:0] resid_data [4];
  logic [3:0] resid_ready;

  logic desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic desc_ready;

  logic result_valid;
  logic [63:0] result_data;
  logic result_ready = 1'b0;

  logic winres_valid;
  logic winres_last;
  logic [511:0] winres_data;
  logic winres_ready = 1'b0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  batken_rdo dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .resid0_valid (resid_valid[0]),
    .resid0_data  (resid_data[0]),
    .resid0_ready (resid_ready[0]),
    .resid1_valid (resid_valid[1]),
    .resid1_data  (resid_data[1]),
    .resid1_ready (resid_ready[1]),
    .resid2_valid (resid_valid[2]),
    .resid2_data  (resid_data[2]),
    .resid2_ready (resid_ready[2]),
    .resid3_valid (resid_valid[3]),
    .resid3_data  (resid_data[3]),
    .resid3_ready (resid_ready[3]),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .winres_valid (winres_valid),
    .winres_last  (winres_last),
    .winres_data  (winres_data),
    .winres_ready (winres_ready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run options

  string test_name = "workload";
  string case_name = "";
  int ready_pct = 100;
  int gap_pct = 0;
  int seed = 1;
  real period_ns = 0.909;
  bit registers_run = 1'b0;

  // Case contents

  logic [31:0] count_mem [0:1];
  logic [63:0] groups_mem [0:MAX_GROUPS-1];
  logic [31:0] init_counts_mem [0:MAX_GROUPS-1];
  logic [127:0] desc_mem [0:MAX_DESC-1];
  logic [1023:0] resid_mem [0:MAX_RESID-1];
  logic [63:0] result_mem [0:MAX_GROUPS-1];
  logic [63:0] result_alt_mem [0:MAX_GROUPS-1];
  logic [512:0] winres_mem [0:MAX_WINRES-1];
  logic [455:0] inits_mem [0:MAX_INITS-1];

  int num_groups = 0;
  int num_inits = 0;
  int desc_base [MAX_GROUPS];
  int resid_base [MAX_GROUPS];
  int winres_base [MAX_GROUPS];
  int expected_before [MAX_GROUPS+1];
  int winres_before [MAX_GROUPS+1];
  int results_expected = 0;
  int winres_expected = 0;
  int result_group [MAX_GROUPS];
  int winres_group [MAX_WINRES];
  bit group_is_32x32 [MAX_GROUPS];
  bit group_one_context [MAX_GROUPS];
  logic [2:0] expected_error = '0;
  logic [2:0] group_error [MAX_GROUPS];
  bit [63:0] slots_named = '0;
  bit case_loaded = 1'b0;

  // Progress shared between the drivers, monitors and the sequence

  bit gate [MAX_GROUPS+1];
  longint core_cycle = 0;
  longint first_resid_cycle [MAX_GROUPS];
  longint last_winres_cycle [MAX_GROUPS];
  int desc_groups_done = 0;
  int resid_groups_done [4];
  int results_received = 0;
  int winres_received = 0;
  int winres_in_group = 0;
  int results_since_core_reset = 0;
  int resid_accepted = 0;
  int headers_accepted = 0;
  int apb_resets = 0;
  int error_count = 0;

  // A directed winner stall holds winres_ready low from the group's chosen winner beat on, for STALL_CYCLES cycles
  // counted from the first one in which winres_valid is high. Meanwhile every driver presents without gaps.
  int stall_group = -1;
  int stall_last = -1;
  int stall_cycles = 0;
  int stall_full_cycles = 0;
  int stall_resid_start = 0;
  int stalls_expected = 0;
  int stalls_done = 0;

  // Candidate beats outside any group, put on the descriptor port by the sequence between groups
  bit stray_request = 1'b0;
  bit stray_presented = 1'b0;
  bit stray_in_apb_reset = 1'b0;
  longint stray_cycle = -1;
  longint header_cycle = -1;

  // Fault order after an APB reset, over each set of ORDER_TRIALS trials
  int order_trials = 0;
  int order_trials_expected = 0;
  int order_first_group = 0;
  bit order_alone_seen = 1'b0;
  string order_reads = "";

  logic core_reset_window = 1'b0;
  logic core_reset_quiet = 1'b1;
  logic apb_reset_window = 1'b0;
  logic apb_judged = 1'b0;
  logic core_judged = 1'b0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %s", message);
    if (error_count >= 10) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic bit draw(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // groups.hex fields
  function automatic int desc_beats(int g);
    return int'(groups_mem[g][7:0]);
  endfunction

  function automatic int resid_beats(int g);
    return int'(groups_mem[g][19:8]);
  endfunction

  function automatic int winres_beats(int g);
    return int'(groups_mem[g][27:20]);
  endfunction

  function automatic int stall_beat(int g);
    return int'(groups_mem[g][55:48]);
  endfunction

  function automatic bit flag(int g, int position);
    return groups_mem[g][position];
  endfunction

  // Reset edge after the header, APB reset length or APB phase of a directed reset
  function automatic int reset_setting(int g);
    return int'(groups_mem[g][63:56]);
  endfunction

  // A group cut by a core reset sends only the first half of its residual beats.
  function automatic int resid_sent(int g);
    return flag(g, FLAG_CORE_RESET_MID) ? resid_beats(g) / 2 : resid_beats(g);
  endfunction

  // Clocks
  // Groups with FLAG_CAPTURE_CLOCKS run with both clocks at 10 ns in phase, as a tester gives them in scan capture. The
  // APB clock parks low after a falling edge, and the core clock's process then drives both until the request drops.

  localparam real CAPTURE_PERIOD_NS = 10.0;

  bit capture_request = 1'b0;
  bit capture_clocks = 1'b0;
  bit apb_clock_parked = 1'b0;

  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));

    // Halves in whole picoseconds, so that the period is exact
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      capture_clocks = capture_request && apb_clock_parked;
      if (capture_clocks) begin
        #(CAPTURE_PERIOD_NS / 2.0);
        core_clk = 1'b1;
        apb_pclk = 1'b1;
        #(CAPTURE_PERIOD_NS / 2.0);
        core_clk = 1'b0;
        apb_pclk = 1'b0;
      end else begin
        #(low_ns);
        core_clk = 1'b1;
        #(high_ns);
        core_clk = 1'b0;
      end
    end
  end

  // The APB clock starts 3.7 ns after a core cycle, so that its edges fall between the core clock's. It restarts the
  // same way after capture.
  initial begin
    #3.7;
    forever begin
      #5.0 apb_pclk = 1'b1;
      #5.0 apb_pclk = 1'b0;
      if (capture_request) begin
        apb_clock_parked = 1'b1;
        wait (!capture_request && !capture_clocks);
        apb_clock_parked = 1'b0;
        #3.7;
      end
    end
  end

  // Clock switch
  task automatic set_capture_clocks(input bit capture);
    capture_request = capture;
    wait (capture_clocks == capture);
    core_wait(2);
    apb_wait(2);
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Case loading

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_case(string directory);
    string names [8] = '{"count.hex", "groups.hex", "init_counts.hex", "desc.hex", "resid.hex", "result.hex",
                         "winres.hex", "inits.hex"};
    int lines;

    foreach (names[i]) begin
      if (!file_exists({directory, "/", names[i]})) begin
        fail($sformatf("case file %s/%s is missing", directory, names[i]));
        return 1'b0;
      end
    end

    $readmemh({directory, "/count.hex"}, count_mem);
    num_groups = int'(count_mem[0]);
    num_inits = int'(count_mem[1]);
    if (num_groups < 1 || num_groups > MAX_GROUPS || num_inits > MAX_INITS) begin
      fail($sformatf("case %s has %0d groups and %0d inits, beyond the bench's arrays", directory, num_groups, num_inits));
      return 1'b0;
    end

    foreach (result_alt_mem[i]) begin
      result_alt_mem[i] = '0;
    end
    $readmemh({directory, "/groups.hex"}, groups_mem, 0, num_groups - 1);
    $readmemh({directory, "/init_counts.hex"}, init_counts_mem, 0, num_groups - 1);
    $readmemh({directory, "/result.hex"}, result_mem, 0, num_groups - 1);
    if (file_exists({directory, "/result_alt.hex"})) begin
      $readmemh({directory, "/result_alt.hex"}, result_alt_mem, 0, num_groups - 1);
    end

    // Line offsets of each group
    desc_base[0] = 0;
    resid_base[0] = 0;
    winres_base[0] = 0;
    expected_before[0] = 0;
    winres_before[0] = 0;
    lines = 0;
    for (int g = 0; g < num_groups; g++) begin
      bit expects;
      expects = flag(g, FLAG_EXPECT_RESULT);
      if (g + 1 < num_groups) begin
        desc_base[g+1] = desc_base[g] + desc_beats(g);
        resid_base[g+1] = resid_base[g] + resid_beats(g);
        winres_base[g+1] = winres_base[g] + (expects ? winres_beats(g) : 0);
      end
      if (expects) begin
        result_group[expected_before[g]] = g;
        for (int b = 0; b < winres_beats(g) && winres_before[g] + b < MAX_WINRES; b++) begin
          winres_group[winres_before[g] + b] = g;
        end
      end
      expected_before[g+1] = expected_before[g] + (expects ? 1 : 0);
      winres_before[g+1] = winres_before[g] + (expects ? winres_beats(g) : 0);
      lines += int'(init_counts_mem[g]);
      if (expects && winres_beats(g) == 0) begin
        fail($sformatf("case %s group %0d expects a result but no winner beats", directory, g));
        return 1'b0;
      end
      if (flag(g, FLAG_WINRES_STALL)) begin
        if (!expects || stall_beat(g) >= winres_beats(g) || g + 1 >= num_groups) begin
          fail($sformatf("case %s group %0d asks for a stall that cannot happen", directory, g));
          return 1'b0;
        end
        stalls_expected++;
      end
      if (flag(g, FLAG_APB_RESET_ORDER)) begin
        if (!expects || init_counts_mem[g] != 0) begin
          fail($sformatf("case %s group %0d asks for faults after an APB reset but has inits or no result", directory,
                         g));
          return 1'b0;
        end
        order_trials_expected++;
      end
    end
    if (order_trials_expected % ORDER_TRIALS != 0) begin
      fail($sformatf("case %s has %0d groups with faults after an APB reset, not a multiple of %0d", directory,
                     order_trials_expected, ORDER_TRIALS));
      return 1'b0;
    end
    results_expected = expected_before[num_groups];
    winres_expected = winres_before[num_groups];

    if (lines != num_inits) begin
      fail($sformatf("case %s applies %0d inits but inits.hex has %0d", directory, lines, num_inits));
      return 1'b0;
    end
    if (desc_base[num_groups-1] + desc_beats(num_groups - 1) > MAX_DESC
        || resid_base[num_groups-1] + resid_beats(num_groups - 1) > MAX_RESID || winres_expected > MAX_WINRES) begin
      fail($sformatf("case %s is larger than the bench's arrays", directory));
      return 1'b0;
    end

    $readmemh({directory, "/desc.hex"}, desc_mem, 0, desc_base[num_groups-1] + desc_beats(num_groups - 1) - 1);
    if (resid_base[num_groups-1] + resid_beats(num_groups - 1) > 0) begin
      $readmemh({directory, "/resid.hex"}, resid_mem, 0, resid_base[num_groups-1] + resid_beats(num_groups - 1) - 1);
    end
    if (winres_expected > 0) begin
      $readmemh({directory, "/winres.hex"}, winres_mem, 0, winres_expected - 1);
    end
    if (num_inits > 0) begin
      $readmemh({directory, "/inits.hex"}, inits_mem, 0, num_inits - 1);
    end
    return 1'b1;
  endfunction

  // Descriptor walk: the ERROR bits that the stream must raise, each group's size and the worst-context groups.
  // Group g's header is the stream's header number g, although a header that cuts a group is sent with the group
  // it cuts. The parser restarts at every core reset, which the bench applies only at group boundaries.
  function automatic void parse_descriptors();
    int remaining;
    int headers;
    bit saw_candidate;
    bit one_context;

    remaining = 0;
    headers = 0;
    for (int g = 0; g < num_groups; g++) begin
      group_is_32x32[g] = 1'b0;
    end
    for (int g = 0; g < num_groups; g++) begin
      if (flag(g, FLAG_CORE_RESET_DURING_INIT) || flag(g, FLAG_INIT_RETRY_IN_CORE_RESET)) begin
        remaining = 0;
      end
      saw_candidate = 1'b0;
      one_context = 1'b1;
      group_error[g] = '0;

      for (int b = 0; b < desc_beats(g); b++) begin
        logic [127:0] beat;
        int count;
        beat = desc_mem[desc_base[g] + b];

        // A header where a candidate is due ends that group with empty candidates and opens its own
        if (remaining != 0 && beat[0]) begin
          group_error[g][2] = 1'b1;
          remaining = 0;
        end

        if (remaining == 0) begin
          if (!beat[0]) begin
            group_error[g][2] = 1'b1;
            continue;
          end
          count = int'(beat[5:2]) + 1;
          if (beat[1] && count > 4) begin
            count = 4;
            group_error[g][0] = 1'b1;
          end
          if (int'(beat[82:77]) + count - 1 > 63) begin
            group_error[g][1] = 1'b1;
          end
          for (int k = 0; k < count; k++) begin
            if (int'(beat[82:77]) + k <= 63) begin
              slots_named[int'(beat[82:77]) + k] = 1'b1;
            end
          end
          if (beat[83]) begin
            slots_named[beat[89:84]] = 1'b1;
          end
          if (headers < num_groups) begin
            group_is_32x32[headers] = beat[1];
          end
          headers++;
          remaining = count;
        end else begin
          if (beat[4:1] > 12) begin
            group_error[g][2] = 1'b1;
          end
          if (beat[4:1] != 12) begin
            one_context = 1'b0;
          end else begin
            for (int i = 0; i < 12; i++) begin
              if (beat[8*i+14] || beat[8*i+8 +: 6] != beat[13:8]) begin
                one_context = 1'b0;
              end
            end
          end
          saw_candidate = 1'b1;
          remaining--;
        end
      end

      group_one_context[g] = saw_candidate && one_context;
      expected_error |= group_error[g];
      if (flag(g, FLAG_CORE_RESET_MID) || flag(g, FLAG_SCAN_RESET_BINS) || flag(g, FLAG_SHORT_CORE_RESET)) begin
        remaining = 0;
      end
    end

    if (headers != num_groups) begin
      fail($sformatf("the case's descriptor stream has %0d headers for %0d groups", headers, num_groups));
    end
    for (int i = 0; i < num_inits; i++) begin
      slots_named[inits_mem[i][453:448]] = 1'b1;
    end
  endfunction

  // Descriptor driver

  int desc_group = 0;
  int desc_beat = 0;

  // A group cut by a scan-mode core reset sends nothing from the reset edge on, where every driver moves to the next
  // group
  int cut_group = -1;

  always @(posedge core_clk) begin
    bit presented;
    presented = desc_valid;
    if (desc_valid && desc_ready) begin
      if (stray_presented) begin
        stray_presented = 1'b0;
        stray_in_apb_reset = !apb_presetn;
        stray_cycle = core_cycle;
      end else begin
        headers_accepted += int'(desc_data[0]);
        if (desc_data[0]) begin
          header_cycle = core_cycle;
        end
        desc_beat++;
      end
      desc_valid <= 1'b0;
      presented = 1'b0;
    end

    if (!core_rst_n && desc_group == cut_group) begin
      desc_beat = desc_beats(desc_group);
      desc_valid <= 1'b0;
      presented = 1'b0;
    end

    while (case_loaded && desc_group < num_groups && desc_beat >= desc_beats(desc_group)) begin
      desc_group++;
      desc_beat = 0;
      desc_groups_done = desc_group;
    end

    if (!presented && stray_request) begin
      desc_valid <= 1'b1;
      desc_data <= '0;
      stray_request = 1'b0;
      stray_presented = 1'b1;
    end else if (!presented && case_loaded && desc_group < num_groups && gate[desc_group]
                 && (stall_group >= 0 || !draw(gap_pct))) begin
      desc_valid <= 1'b1;
      desc_data <= desc_mem[desc_base[desc_group] + desc_beat];
    end
  end

  // Residual drivers, one per port

  int resid_group [4];
  int resid_beat [4];

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      bit presented;
      presented = resid_valid[p];
      if (resid_valid[p] && resid_ready[p]) begin
        if (first_resid_cycle[resid_group[p]] < 0) begin
          first_resid_cycle[resid_group[p]] = core_cycle;
        end
        resid_accepted++;
        resid_beat[p]++;
        resid_valid[p] <= 1'b0;
        presented = 1'b0;
      end

      if (!core_rst_n && resid_group[p] == cut_group) begin
        resid_beat[p] = resid_sent(resid_group[p]);
        resid_valid[p] <= 1'b0;
        presented = 1'b0;
      end

      while (case_loaded && resid_group[p] < num_groups && resid_beat[p] >= resid_sent(resid_group[p])) begin
        resid_group[p]++;
        resid_beat[p] = 0;
        resid_groups_done[p] = resid_group[p];
      end

      if (!presented && case_loaded && resid_group[p] < num_groups && gate[resid_group[p]]
          && (stall_group >= 0 || !draw(gap_pct))) begin
        resid_valid[p] <= 1'b1;
        resid_data[p] <= resid_mem[resid_base[resid_group[p]] + resid_beat[p]][256*p +: 256];
      end
    end
  end

  // Result and winner monitors

  function automatic void compare_result(int g, logic [63:0] got);
    logic [63:0] expected;
    string names [7] = '{"TAG", "WINNER", "J", "R", "COUNT_CLAMPED", "SLOT_REFUSED", "FORMAT"};
    int lows [7] = '{0, 8, 12, 37, 57, 58, 59};
    int widths [7] = '{8, 4, 25, 20, 1, 1, 1};

    expected = result_mem[g];
    if (got == expected || (flag(g, FLAG_ALT) && got == result_alt_mem[g])) begin
      return;
    end
    foreach (names[i]) begin
      logic [63:0] field_mask;
      field_mask = (64'd1 << widths[i]) - 64'd1;
      if (((got >> lows[i]) & field_mask) != ((expected >> lows[i]) & field_mask)) begin
        if (flag(g, FLAG_ALT)) begin
          fail($sformatf("group %0d result %s expected %0h (or %0h) got %0h", g, names[i],
                         (expected >> lows[i]) & field_mask, (result_alt_mem[g] >> lows[i]) & field_mask,
                         (got >> lows[i]) & field_mask));
        end else begin
          fail($sformatf("group %0d result %s expected %0h got %0h", g, names[i], (expected >> lows[i]) & field_mask,
                         (got >> lows[i]) & field_mask));
        end
      end
    end
    if (got[63:60] != 4'd0) begin
      fail($sformatf("group %0d result bits 63:60 expected 0 got %0h", g, got[63:60]));
    end
  endfunction

  function automatic void check_winres(logic last, logic [511:0] data);
    int g;
    logic [512:0] expected;
    bit expect_last;

    if (winres_received >= winres_expected) begin
      fail($sformatf("winner beat %0d is beyond the %0d expected, data %0h", winres_received, winres_expected, data));
      return;
    end
    g = winres_group[winres_received];
    expected = winres_mem[winres_received];
    expect_last = winres_in_group == winres_beats(g) - 1;

    if (expected[512] != expect_last) begin
      fail($sformatf("group %0d winner beat %0d: winres.hex gives last %0b", g, winres_in_group, expected[512]));
    end
    if (last != expect_last) begin
      fail($sformatf("group %0d winner beat %0d last expected %0b got %0b", g, winres_in_group, expect_last, last));
    end
    for (int half = 0; half < 2; half++) begin
      if (data[256*half +: 256] != expected[256*half +: 256]) begin
        fail($sformatf("group %0d winner beat %0d bits %0d:%0d expected %064h got %064h", g, winres_in_group,
                       256 * half + 255, 256 * half, expected[256*half +: 256], data[256*half +: 256]));
      end
    end

    winres_received++;
    if (expect_last) begin
      last_winres_cycle[g] = core_cycle;
      winres_in_group = 0;
    end else begin
      winres_in_group++;
    end
  endfunction

  // The stall must have overlapped the next group's header and its residual at all four ports, or it proves nothing.
  function automatic void end_stall();
    int g;
    g = stall_group;
    if (headers_accepted < g + 2) begin
      fail($sformatf("group %0d winner stall ended before group %0d's header was taken", g, g + 1));
    end
    if (stall_full_cycles < STALL_CYCLES - 1) begin
      fail($sformatf("group %0d winner stall: group %0d's residual presented on all four ports in %0d of %0d cycles", g,
                     g + 1, stall_full_cycles, STALL_CYCLES));
    end
    $display("group %0d winner stall from beat %0d for %0d cycles, %0d residual beats accepted during it", g,
             stall_beat(g), STALL_CYCLES, resid_accepted - stall_resid_start);
    stalls_done++;
    stall_group = -1;
  endfunction

  // A group whose result is to wait at the port holds both readies low once every earlier beat has arrived.
  int held_group = -1;

  function automatic bit holding_result();
    return held_group >= 0 && results_received >= expected_before[held_group];
  endfunction

  function automatic bit holding_winres();
    return held_group >= 0 && winres_received >= winres_before[held_group];
  endfunction

  logic result_held = 1'b0;
  logic [63:0] result_held_data;
  logic winres_held = 1'b0;
  logic winres_held_last;
  logic [511:0] winres_held_data;

  always @(posedge core_clk) begin
    if (result_valid && result_ready) begin
      if (results_received >= results_expected) begin
        fail($sformatf("result beat %0h is beyond the %0d expected", result_data, results_expected));
      end else begin
        compare_result(result_group[results_received], result_data);
      end
      results_received++;
      results_since_core_reset++;
    end

    if (winres_valid && winres_ready) begin
      check_winres(winres_last, winres_data);
    end

    // Directed winner stall
    if (stall_group >= 0) begin
      if (stall_cycles == 0 && winres_valid) begin
        stall_resid_start = resid_accepted;
      end
      if (stall_cycles > 0 || winres_valid) begin
        bit presented;
        presented = 1'b1;
        for (int p = 0; p < 4; p++) begin
          presented &= resid_valid[p] || resid_groups_done[p] > stall_group + 1;
        end
        stall_cycles++;
        stall_full_cycles += int'(presented);
      end
      if (stall_cycles == STALL_CYCLES) begin
        end_stall();
      end
    end else if (winres_received < winres_expected) begin
      int g;
      g = winres_group[winres_received];
      if (core_judged && flag(g, FLAG_WINRES_STALL) && g > stall_last
          && winres_received - winres_before[g] == stall_beat(g)) begin
        stall_group = g;
        stall_last = g;
        stall_cycles = 0;
        stall_full_cycles = 0;
      end
    end

    // Output readies, after the counts of this edge
    // Outputs are not taken before the first reset has acted, since a gate-level start leaves them random.
    result_ready <= core_judged && !holding_result() && draw(ready_pct);
    winres_ready <= core_judged && !holding_winres() && stall_group < 0 && draw(ready_pct);

    // Stable while stalled
    if (!core_reset_quiet && result_held && (!result_valid || result_data != result_held_data)) begin
      fail($sformatf("result beat changed while stalled: valid %0b data %0h, held %0h", result_valid, result_data,
                     result_held_data));
    end
    if (!core_reset_quiet && winres_held
        && (!winres_valid || winres_last != winres_held_last || winres_data != winres_held_data)) begin
      fail($sformatf("winner beat %0d changed while stalled", winres_received));
    end
    result_held <= result_valid && !result_ready;
    result_held_data <= result_data;
    winres_held <= winres_valid && !winres_ready;
    winres_held_last <= winres_last;
    winres_held_data <= winres_data;

    // Nothing moves in reset
    if (core_reset_window && (resid_ready != 4'd0 || desc_ready || result_valid || winres_valid)) begin
      fail($sformatf("core reset: resid_ready %04b desc_ready %0b result_valid %0b winres_valid %0b", resid_ready,
                     desc_ready, result_valid, winres_valid));
    end

    if (!core_reset_quiet || core_reset_window) begin
      assert (!$isunknown(resid_ready) && !$isunknown(desc_ready) && !$isunknown(result_valid)
              && !$isunknown(winres_valid))
      else fail($sformatf("unknown output: resid_ready %b desc_ready %b result_valid %b winres_valid %b", resid_ready,
                          desc_ready, result_valid, winres_valid));
      assert (!winres_valid || !$isunknown(winres_last))
      else fail("unknown winres_last");
    end
  end

  // Core edges with the reset pin low
  int low_edges = 0;
  longint last_low_edge = -1;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      low_edges++;
      last_low_edge = core_cycle;
    end
  end

  real last_apb_edge_ns = 0.0;

  always @(posedge apb_pclk) begin
    last_apb_edge_ns = $realtime;

    if (apb_reset_window && apb_pready) begin
      fail("apb_pready high in APB reset");
    end

    // In scan mode the pin resets the APB logic directly, so the slave answers nothing at any edge with it low.
    if (scan_mode && apb_presetn === 1'b0 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) begin
      fail($sformatf("scan mode, apb_presetn low: apb_pready %b apb_pslverr %b, psel %0b penable %0b", apb_pready,
                     apb_pslverr, apb_psel, apb_penable));
    end

    // One pready per access, and none outside the access phase
    if (apb_judged && !apb_reset_window && apb_pready === 1'b1 && !(apb_psel && apb_penable)) begin
      fail($sformatf("apb_pready high outside an access phase, psel %0b penable %0b", apb_psel, apb_penable));
    end
    if (apb_judged) begin
      assert (!$isunknown(apb_pready))
      else fail("unknown apb_pready");
      assert (!(apb_psel && apb_penable && apb_pready && $isunknown(apb_pslverr)))
      else fail("unknown apb_pslverr");
    end
  end

  // Sequence timing
  // The sequence drives its signals a little after the clock edge, never on it. Verilator lets a suspended
  // process's nonblocking write reach flops on the same edge, which would make the bench race the design.

  localparam real APB_DRIVE_NS = 1.0;

  function automatic real core_drive_ns();
    return (capture_clocks ? CAPTURE_PERIOD_NS : period_ns) / 4.0;
  endfunction

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(core_drive_ns());
  endtask

  task automatic apb_wait(input int cycles);
    repeat (cycles) @(posedge apb_pclk);
    #(APB_DRIVE_NS);
  endtask

  // APB master

  function automatic string access_kind(bit write);
    return write ? "write" : "read";
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, input int max_waits);
    int waits;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_wait(1);
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    waits = 0;
    while (apb_pready !== 1'b1 && waits <= max_waits) begin
      waits++;
      @(posedge apb_pclk);
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB %s of %03h got no pready in %0d wait states", access_kind(write), address, max_waits));
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1'b1, address, wdata, rdata, slverr, 1);
    if (slverr) begin
      fail($sformatf("APB write of %08h to %03h answered with pslverr", wdata, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit slverr;
    apb_access(1'b0, address, '0, rdata, slverr, 1);
    if (slverr) begin
      fail($sformatf("APB read of %03h answered with pslverr", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] field_mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if ((rdata & field_mask) != expected) begin
      fail($sformatf("%s: register %03h expected %08h got %08h", what, address, expected, rdata & field_mask));
    end
  endtask

  task automatic apb_expect_refused(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                    input string what);
    logic [31:0] rdata;
    bit slverr;
    apb_access(write, address, wdata, rdata, slverr, 1);
    if (!slverr) begin
      fail($sformatf("%s: %s of %03h expected pslverr got none", what, access_kind(write), address));
    end
    if (!write && rdata != 32'd0) begin
      fail($sformatf("%s: read of %03h expected 0 got %08h", what, address, rdata));
    end
  endtask

  task automatic wait_status_clear(input logic [31:0] field_mask, input string what);
    logic [31:0] rdata;
    for (int i = 0; i < 200; i++) begin
      apb_read(ADDR_STATUS, rdata);
      if ((rdata & field_mask) == 32'd0) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS stays at %08h", what, rdata));
  endtask

  // Resets
  // The internal resets rise on the second edge after the pin falls and fall on the second edge after it rises.
  // Ports are judged on every edge in between, since the logic behind them samples its reset there.

  task automatic core_reset_assert(input int next_group);
    core_rst_n = 1'b0;
    core_reset_quiet = 1'b1;
    results_since_core_reset = 0;
    core_wait(1);
    if (next_group >= 0 && next_group < num_groups) begin
      gate[next_group] = 1'b1;
    end
    core_wait(1);
    core_reset_window = 1'b1;
    core_judged = 1'b1;
  endtask

  task automatic core_reset_release();
    core_wait(1);
    core_rst_n = 1'b1;
    core_wait(2);
    core_reset_window = 1'b0;
    core_wait(2);
    core_reset_quiet = 1'b0;
  endtask

  // The next group's beats are presented from the third edge of the reset on, so that they wait at low
  // readies and go in the first cycle that the block takes them after release.
  task automatic core_reset_pulse(input int next_group, input int cycles = CORE_RESET_CYCLES);
    core_reset_assert(next_group);
    core_wait(cycles - 3);
    core_reset_release();
  endtask

  // In scan mode the pin bypasses the synchronizer, so the logic is in reset at the one edge with the pin low. The next
  // group's beats are presented from that edge on. scan_mode falls only once the synchronizer has let the pulse pass,
  // since it would otherwise replay it.
  task automatic scan_core_reset_pulse(input int next_group, input bit keep_scan = 1'b0);
    core_rst_n = 1'b0;
    core_reset_quiet = 1'b1;
    core_reset_window = 1'b1;
    core_judged = 1'b1;
    results_since_core_reset = 0;
    if (next_group >= 0 && next_group < num_groups) begin
      gate[next_group] = 1'b1;
    end
    core_wait(1);
    core_rst_n = 1'b1;
    core_reset_window = 1'b0;
    core_wait(2);
    core_reset_quiet = 1'b0;
    core_wait(2);
    if (!keep_scan) begin
      scan_mode = 1'b0;
    end
  endtask

  // The first access after release starts in the first APB cycle, while the synchronizer still holds the
  // internal reset, so it may see up to three extra wait states. In scan mode the pin acts on the logic from the next
  // edge to the edge after it rises, and the first access has the usual single wait state.
  task automatic apb_reset_pulse(input bit scan = 1'b0, input bit stray = 1'b0);
    logic [31:0] rdata;
    bit slverr;
    apb_presetn = 1'b0;
    apb_resets++;
    apb_reset_window = scan;
    apb_wait(2);
    apb_reset_window = 1'b1;
    apb_judged = 1'b1;
    if (stray) begin
      send_stray(1'b1);
    end
    apb_wait(APB_RESET_CYCLES - 2);
    apb_presetn = 1'b1;
    if (scan) begin
      apb_reset_window = 1'b0;
    end else begin
      fork
        begin
          apb_wait(2);
          apb_reset_window = 1'b0;
        end
      join_none
    end
    apb_access(1'b0, ADDR_CTRL, '0, rdata, slverr, scan ? 1 : 4);
    if (slverr || rdata != 32'd0) begin
      fail($sformatf("first read after APB reset: CTRL expected 00000000 got %08h pslverr %0b", rdata, slverr));
    end
  endtask

  // A stray beat goes in within a few core cycles, because the port is idle between groups.
  task automatic send_stray(input bit in_apb_reset);
    int cycles;
    stray_request = 1'b1;
    cycles = 0;
    while ((stray_request || stray_presented) && cycles < 20) begin
      @(posedge core_clk);
      cycles++;
    end
    if (stray_request || stray_presented) begin
      fail("stray descriptor beat not taken in 20 core cycles");
    end else if (stray_in_apb_reset != in_apb_reset) begin
      fail($sformatf("stray descriptor beat taken with apb_presetn at %0b", !stray_in_apb_reset));
    end
    #(core_drive_ns());
  endtask

  // Between two groups, an APB reset in functional mode and then one in scan mode, each after a stray candidate beat
  // whose FORMAT fault the reset must clear. A stray beat taken while the pin is low must leave ERROR clear, and one
  // taken after release must set FORMAT.
  task automatic apb_reset_faults(input int g);
    string mode;
    wait_sent(g);
    wait_drained(g + 1);
    for (int scan = 0; scan < 2; scan++) begin
      mode = scan != 0 ? "scan mode" : "functional mode";
      apb_wait(1);
      scan_mode = scan != 0;
      send_stray(1'b0);
      apb_wait(4);
      apb_expect(ADDR_ERROR, 32'h7, 32'h4, $sformatf("after group %0d, %s, fault before APB reset", g, mode));
      apb_reset_pulse(scan != 0, 1'b1);
      apb_wait(4);
      apb_expect(ADDR_ERROR, 32'h7, 32'h0, $sformatf("after group %0d, %s, APB reset with a fault in it", g, mode));
      send_stray(1'b0);
      apb_wait(4);
      apb_expect(ADDR_ERROR, 32'h7, 32'h4, $sformatf("after group %0d, %s, fault after APB reset", g, mode));
      apb_write(ADDR_ERROR, 32'h4);
      apb_expect(ADDR_ERROR, 32'h7, 32'h0, $sformatf("after group %0d, %s, ERROR after clearing", g, mode));
      apb_wait(1);
      scan_mode = 1'b0;
    end
    apb_write(ADDR_CTRL, 32'h1);
  endtask

  // Two faults one core cycle apart right after an APB reset. A stray beat goes in at the first core edge after
  // apb_presetn rises, which is the first fault that the block must record, and the group's header follows at the next
  // edge with a fault of its own. The two faults reach ERROR in separate reports, so some read must find FORMAT alone.
  // Reads come three APB cycles apart, so each trial of a set starts polling one APB cycle later than the one before,
  // and together they read ERROR at every APB edge after release.
  task automatic apb_reset_order(input int g);
    logic [127:0] header;
    logic [2:0] later;
    logic [2:0] value;
    logic [31:0] rdata;
    longint release_cycle;
    int count;
    int phase;
    string what;

    header = desc_mem[desc_base[g]];
    later[0] = header[1] && header[5:2] > 4'd3;
    count = later[0] ? 4 : int'(header[5:2]) + 1;
    later[1] = int'(header[82:77]) + count - 1 > 63;
    later[2] = 1'b0;
    phase = order_trials % ORDER_TRIALS;
    what = $sformatf("group %0d, faults one core cycle apart after an APB reset (trial %0d)", g, phase);
    if (!header[0] || later == 3'd0) begin
      fail($sformatf("%s: the group must open with a header that has a fault", what));
    end

    if (g > 0) begin
      wait_sent(g - 1);
    end
    wait_drained(g);

    // The pin rises a quarter core period after the edge that puts the stray beat on the port.
    apb_wait(1);
    apb_presetn = 1'b0;
    apb_resets++;
    apb_wait(2);
    apb_reset_window = 1'b1;
    apb_judged = 1'b1;
    apb_wait(APB_RESET_CYCLES - 2);
    core_wait(1);
    stray_request = 1'b1;
    gate[g] = 1'b1;
    core_wait(1);
    apb_presetn = 1'b1;
    release_cycle = core_cycle;
    fork
      begin
        apb_wait(2);
        apb_reset_window = 1'b0;
      end
    join_none

    // Poll until both faults are in
    apb_wait(1 + phase);
    if (phase == 0) begin
      order_first_group = g;
    end
    order_reads = {order_reads, phase > 0 ? " |" : ""};
    value = 3'd0;
    for (int i = 0; i < 8 && value != (later | 3'b100); i++) begin
      apb_read(ADDR_ERROR, rdata);
      value = rdata[2:0];
      order_reads = {order_reads, $sformatf(" %0h", value)};
      if (value == 3'b100) begin
        order_alone_seen = 1'b1;
      end
      if ((value & ~(later | 3'b100)) != 3'd0) begin
        fail($sformatf("%s: ERROR read %0h, which holds a fault of neither beat", what, value));
        break;
      end
      if (value != 3'd0 && !value[2]) begin
        fail($sformatf("%s: ERROR read %0h, the header's fault without FORMAT", what, value));
        break;
      end
    end
    if (value != (later | 3'b100)) begin
      fail($sformatf("%s: ERROR expected %0h in the end got %0h", what, later | 3'b100, value));
    end
    if (stray_cycle != release_cycle || header_cycle != release_cycle + 1) begin
      fail($sformatf("%s: stray beat taken %0d and header %0d core cycles after the first edge after release", what,
                     stray_cycle - release_cycle, header_cycle - release_cycle));
    end

    order_trials++;
    if (phase == ORDER_TRIALS - 1) begin
      $display("groups %0d to %0d, faults one core cycle apart after an APB reset, ERROR reads%s", order_first_group, g,
               order_reads);
      if (!order_alone_seen) begin
        fail($sformatf("groups %0d to %0d, faults one core cycle apart after an APB reset: ERROR never read 4 alone",
                       order_first_group, g));
      end
      order_alone_seen = 1'b0;
      order_reads = "";
    end

    apb_expect(ADDR_CTRL, 32'h1, 32'h0, $sformatf("%s, CTRL", what));
    apb_write(ADDR_ERROR, 32'h7);
    apb_expect(ADDR_ERROR, 32'h7, 32'h0, $sformatf("%s, ERROR after clearing", what));
    apb_write(ADDR_CTRL, 32'h1);
  endtask

  // Scan capture
  // A core reset of one edge in scan mode, placed the case's number of core edges after the group's header was taken,
  // while its bins are costed. The group's result and winner beats are held at the ports so that a late reset still
  // drops it. The next group's beats go out from the reset edge on, and scan_mode stays high until its result is in.
  task automatic scan_reset_bins(input int g);
    longint target;
    string what;

    what = $sformatf("group %0d, scan-mode core reset %0d core edges after its header", g, reset_setting(g));
    while (headers_accepted <= g) begin
      core_wait(1);
    end
    target = header_cycle + reset_setting(g);
    while (core_cycle < target) begin
      core_wait(1);
    end
    if (core_cycle != target) begin
      fail($sformatf("%s: the header was taken too late to place the reset", what));
    end

    low_edges = 0;
    cut_group = g;
    scan_core_reset_pulse(g + 1 < num_groups ? g + 1 : -1, 1'b1);
    held_group = -1;
    if (low_edges != 1 || last_low_edge != target) begin
      fail($sformatf("%s: core_rst_n low over %0d edges, the last %0d edges after the header", what, low_edges,
                     last_low_edge - (target - reset_setting(g))));
    end

    if (g + 1 < num_groups) begin
      wait_drained(g + 2);
    end
    core_wait(2);
    scan_mode = 1'b0;
  endtask

  // In scan mode the pin acts on the APB logic from the next edge, and the first access after it has one wait state.
  task automatic scan_apb_reset_pulse(input int edges);
    logic [31:0] rdata;
    bit slverr;
    apb_presetn = 1'b0;
    apb_resets++;
    apb_reset_window = 1'b1;
    apb_judged = 1'b1;
    apb_wait(edges);
    apb_presetn = 1'b1;
    apb_reset_window = 1'b0;
    apb_access(1'b0, ADDR_CTRL, '0, rdata, slverr, 1);
    if (slverr || rdata != 32'd0) begin
      fail($sformatf("first read after a scan-mode APB reset of %0d edges: CTRL expected 00000000 got %08h pslverr %0b",
                     edges, rdata, slverr));
    end
  endtask

  // An APB reset of one to three edges in scan mode, after firmware has cleared the group's clamp fault. The cleared
  // fault must not come back, so ERROR is read eight times after release.
  task automatic scan_apb_reset_error(input int g);
    logic [31:0] rdata;
    string what;
    what = $sformatf("group %0d, scan-mode APB reset of %0d edges", g, reset_setting(g));
    wait_sent(g);
    wait_drained(g + 1);
    apb_wait(4);
    apb_expect(ADDR_ERROR, 32'h7, 32'(group_error[g]), $sformatf("%s, ERROR of the group", what));
    apb_write(ADDR_ERROR, 32'h7);
    apb_expect(ADDR_ERROR, 32'h7, 32'h0, $sformatf("%s, ERROR after clearing", what));
    scan_apb_reset_pulse(reset_setting(g));
    for (int i = 0; i < 8; i++) begin
      apb_read(ADDR_ERROR, rdata);
      if (rdata[2:0] != 3'd0) begin
        fail($sformatf("%s: ERROR read %0d after release expected 0 got %0h", what, i + 1, rdata[2:0]));
        break;
      end
    end
    apb_write(ADDR_CTRL, 32'h1);
    apb_wait(2);
    scan_mode = 1'b0;
  endtask

  // An access to CTRL that an APB reset cuts in its access phase. In scan mode the pin falls after the first access
  // cycle, so the edge that would have completed the access is the reset's first. In functional mode the pin falls
  // just before the setup cycle, so the access phase begins at the second edge and the internal reset acts at the third.
  // apb_psel and apb_penable stay high until the pin rises.
  task automatic access_into_apb_reset(input bit write, input bit scan, input int edges);
    logic [31:0] rdata;
    bit slverr;
    string mode;
    string what;

    mode = scan ? "scan mode" : "functional mode";
    what = $sformatf("%s of CTRL cut by an APB reset of %0d edges in %s", access_kind(write), edges, mode);
    if (!scan) begin
      apb_presetn = 1'b0;
      apb_resets++;
      apb_judged = 1'b1;
      fork
        begin
          apb_wait(2);
          apb_reset_window = 1'b1;
        end
      join_none
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = ADDR_CTRL;
    apb_pwdata = 32'h1;
    apb_wait(1);
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    if (apb_pready !== 1'b0) begin
      fail($sformatf("%s: apb_pready %b in the first access cycle", what, apb_pready));
    end

    if (scan) begin
      #(APB_DRIVE_NS);
      apb_presetn = 1'b0;
      apb_resets++;
      apb_reset_window = 1'b1;
      apb_judged = 1'b1;
      @(posedge apb_pclk);
      if (apb_pready !== 1'b0) begin
        fail($sformatf("%s: apb_pready %b at the first edge with apb_presetn low", what, apb_pready));
      end
      repeat (edges - 1) @(posedge apb_pclk);
      #(APB_DRIVE_NS);
      apb_presetn = 1'b1;
      apb_reset_window = 1'b0;
    end else begin
      @(posedge apb_pclk);
      if (apb_pready !== 1'b0) begin
        fail($sformatf("%s: apb_pready %b at the third edge after apb_presetn fell", what, apb_pready));
      end
      repeat (edges - 3) @(posedge apb_pclk);
      #(APB_DRIVE_NS);
      apb_presetn = 1'b1;
      fork
        begin
          apb_wait(2);
          apb_reset_window = 1'b0;
        end
      join_none
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;

    apb_access(1'b0, ADDR_CTRL, '0, rdata, slverr, scan ? 1 : 4);
    if (slverr || rdata != 32'd0) begin
      fail($sformatf("%s: first read after it, CTRL expected 00000000 got %08h pslverr %0b", what, rdata, slverr));
    end
  endtask

  task automatic apb_reset_access(input int g);
    wait_sent(g);
    wait_drained(g + 1);
    for (int trial = 0; trial < 4; trial++) begin
      bit scan;
      bit write;
      scan = trial < 2;
      write = trial % 2 == 1;
      apb_wait(2);
      scan_mode = scan;
      apb_wait(2);
      access_into_apb_reset(write, scan, scan ? 1 + 2 * int'(write) : APB_RESET_CYCLES);
      apb_write(ADDR_CTRL, 32'h1);
    end
    apb_wait(2);
    scan_mode = 1'b0;
  endtask

  // Short core resets
  // After the group's result, a core reset of the minimum length starts at the case's core edge after an APB edge.
  // STATUS or GROUPS is read back to back from two reads before it until well after CORE_RESET has cleared. Every
  // reset must show in CORE_RESET, and GROUPS may only read the count from before the reset or 0.
  task automatic short_core_reset(input int g);
    logic [31:0] rdata;
    bit poll_groups;
    bit released;
    bit seen;
    bit zero_seen;
    int phase;
    int count_before;
    real offset_ns;
    string polled;
    string reads;
    string what;

    phase = reset_setting(g) & 'hF;
    poll_groups = (reset_setting(g) & POLL_GROUPS) != 0;
    wait_sent(g);
    wait_drained(g + 1);
    count_before = results_since_core_reset;
    released = 1'b0;
    seen = 1'b0;
    zero_seen = 1'b0;
    offset_ns = 0.0;
    reads = "";

    // GROUPS takes up to four APB cycles to show the last result
    apb_wait(6);

    fork
      begin
        repeat (6) @(posedge apb_pclk);
        repeat (phase + 1) @(posedge core_clk);
        #(core_drive_ns());
        offset_ns = $realtime - last_apb_edge_ns;
        core_reset_pulse(-1, SHORT_RESET_CYCLES);
        released = 1'b1;
      end
      begin
        for (int i = 0; i < SHORT_RESET_READS; i++) begin
          if (poll_groups) begin
            apb_read(ADDR_GROUPS, rdata);
            reads = {reads, $sformatf(" %0d", rdata[15:0])};
            if (i < 2 && rdata[15:0] != 16'(count_before)) begin
              fail($sformatf("group %0d: GROUPS read %0d before a short core reset, expected %0d", g, rdata[15:0],
                             count_before));
            end
            if (rdata[15:0] != 16'(count_before) && rdata[15:0] != 16'd0) begin
              fail($sformatf("group %0d: GROUPS read %0d around a short core reset, expected %0d or 0", g,
                             rdata[15:0], count_before));
            end else if (rdata[15:0] == 16'(count_before) && zero_seen) begin
              fail($sformatf("group %0d: GROUPS read %0d again after 0 around a short core reset", g, rdata[15:0]));
            end
            zero_seen |= rdata[15:0] == 16'd0;
          end else begin
            apb_read(ADDR_STATUS, rdata);
            reads = {reads, $sformatf(" %0d", rdata[2])};

            // One GROUPS read while CORE_RESET is seen
            if (rdata[2] && !seen) begin
              logic [31:0] count;
              apb_read(ADDR_GROUPS, count);
              reads = {reads, $sformatf(" (GROUPS %0d)", count[15:0])};
              if (count[15:0] != 16'(count_before) && count[15:0] != 16'd0) begin
                fail($sformatf("group %0d: GROUPS read %0d while STATUS.CORE_RESET is 1, expected %0d or 0", g,
                               count[15:0], count_before));
              end
            end
            seen |= rdata[2];
          end
        end
      end
    join

    what = $sformatf("group %0d, core reset of %0d core cycles %.2f ns after an apb_pclk edge", g, SHORT_RESET_CYCLES,
                     offset_ns);
    polled = poll_groups ? "GROUPS" : "STATUS.CORE_RESET";
    $display("%s, %s reads%s", what, polled, reads);
    if (!released) begin
      fail($sformatf("%s: the reset outlasted %0d reads", what, SHORT_RESET_READS));
    end
    if (!poll_groups && !seen) begin
      fail($sformatf("%s: STATUS.CORE_RESET never read 1 in %0d back-to-back reads", what, SHORT_RESET_READS));
    end
    if (poll_groups && rdata[15:0] != 16'd0) begin
      fail($sformatf("%s: GROUPS reads %0d at the end, expected 0", what, rdata[15:0]));
    end
    if (!poll_groups && rdata[2]) begin
      fail($sformatf("%s: STATUS.CORE_RESET still 1 at the last read", what));
    end
    apb_expect(poll_groups ? ADDR_STATUS : ADDR_GROUPS, poll_groups ? 32'h7 : 32'hFFFF, 32'h0,
               $sformatf("%s, after the reads", what));
  endtask

  // Slot initializations

  task automatic stage_init(input logic [447:0] data);
    for (int i = 0; i < 14; i++) begin
      apb_write(ADDR_INIT_DATA + 12'(4 * i), data[32*i +: 32]);
    end
  endtask

  task automatic apply_init(input int line, input int g, input bit last, input bit no_poll);
    logic [5:0] slot;
    slot = inits_mem[line][453:448];
    stage_init(inits_mem[line][447:0]);
    apb_write(ADDR_INIT_CMD, {26'd0, slot});
    if (no_poll) begin
      return;
    end

    if (last && flag(g, FLAG_APB_RESET_DURING_INIT)) begin
      apb_reset_pulse();
      wait_status_clear(32'h2, $sformatf("group %0d init of slot %0d after APB reset", g, slot));
      apb_write(ADDR_CTRL, 32'd1);
      return;
    end

    if (last && flag(g, FLAG_CORE_RESET_DURING_INIT)) begin
      core_reset_pulse(-1);
      apb_wait(1);
    end

    // INIT_BUSY may lag the write by a few APB cycles, so polling starts after them.
    apb_wait(3);
    wait_status_clear(32'h2, $sformatf("group %0d init of slot %0d", g, slot));
    apb_expect(ADDR_INIT_CMD, 32'h13F, {26'd0, slot}, $sformatf("group %0d INIT_CMD after init", g));
  endtask

  // The INIT_CMD follows the previous one after a single idle cycle, which can fall while INIT_BUSY still waits for the
  // core's acknowledge to drop, and the core reset starts during it. A refused write is repeated, and the one that is
  // accepted must land.
  task automatic retry_init(input int line, input int g);
    logic [5:0] slot;
    logic [31:0] rdata;
    bit slverr;
    bit reset_done;
    int attempts;

    slot = inits_mem[line][453:448];
    if (line == 0 || inits_mem[line][447:0] != inits_mem[line-1][447:0]) begin
      fail($sformatf("group %0d: the repeated init of slot %0d must carry the previous init's data", g, slot));
    end

    reset_done = 1'b0;
    apb_wait(1);
    fork
      begin
        apb_wait(1);
        core_reset_pulse(-1, RETRY_RESET_CYCLES);
        reset_done = 1'b1;
      end
    join_none

    attempts = 0;
    do begin
      apb_access(1'b1, ADDR_INIT_CMD, {26'd0, slot}, rdata, slverr, 1);
      attempts++;
    end while (slverr && attempts < 50);
    if (slverr) begin
      fail($sformatf("group %0d: INIT_CMD of slot %0d refused %0d times", g, slot, attempts));
    end

    wait (reset_done);
    apb_wait(3);
    wait_status_clear(32'h2, $sformatf("group %0d init of slot %0d around a core reset", g, slot));
    apb_expect(ADDR_INIT_CMD, 32'h13F, {26'd0, slot}, $sformatf("group %0d INIT_CMD after init", g));
  endtask

  task automatic wait_sent(input int g);
    while (desc_groups_done <= g || resid_groups_done[0] <= g || resid_groups_done[1] <= g
           || resid_groups_done[2] <= g || resid_groups_done[3] <= g) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_drained(input int g);
    while (results_received < expected_before[g] || winres_received < winres_before[g]) begin
      @(posedge core_clk);
    end
  endtask

  // A group without slot initializations may be presented while earlier groups are still in flight.
  function automatic bit free_running(int g);
    return int'(init_counts_mem[g]) == 0 && !registers_run && !flag(g, FLAG_APB_RESET_ORDER);
  endfunction

  int init_line = 0;

  task automatic start_group(input int g);
    int inits;
    inits = int'(init_counts_mem[g]);
    if (inits > 0) begin
      if (flag(g, FLAG_CORE_RESET_DURING_INIT) || flag(g, FLAG_INIT_RETRY_IN_CORE_RESET)) begin
        wait_drained(g);
      end
      apb_wait(1);
      for (int k = 0; k < inits; k++) begin
        if (flag(g, FLAG_INIT_RETRY_IN_CORE_RESET) && k == inits - 1) begin
          retry_init(init_line, g);
        end else begin
          apply_init(init_line, g, k == inits - 1, flag(g, FLAG_INIT_RETRY_IN_CORE_RESET) && k == inits - 2);
        end
        init_line++;
      end
    end
    if (flag(g, FLAG_CORE_RESET_RESULT_HELD)) begin
      held_group = g;
    end
    if (flag(g, FLAG_APB_RESET_ORDER)) begin
      apb_reset_order(g);
    end

    // The clocks change with nothing in flight
    if (flag(g, FLAG_CAPTURE_CLOCKS) != capture_clocks) begin
      if (g > 0) begin
        wait_sent(g - 1);
      end
      wait_drained(g);
      set_capture_clocks(flag(g, FLAG_CAPTURE_CLOCKS));
    end

    // Scan capture groups start alone, in scan mode
    if (flag(g, FLAG_SCAN_RESET_BINS) || flag(g, FLAG_SCAN_APB_RESET_ERROR)) begin
      if (g > 0) begin
        wait_sent(g - 1);
      end
      wait_drained(g);
      core_wait(2);
      scan_mode = 1'b1;
      core_wait(2);
    end
    if (flag(g, FLAG_SCAN_RESET_BINS)) begin
      held_group = g;
    end
    gate[g] = 1'b1;
  endtask

  task automatic finish_group(input int g);
    if (flag(g, FLAG_APB_RESET_MID)) begin
      bit next_idle;
      if (g + 1 < num_groups && free_running(g + 1)) begin
        gate[g+1] = 1'b1;
      end
      while (first_resid_cycle[g] < 0) begin
        @(posedge core_clk);
      end
      apb_wait(1);
      apb_reset_pulse();
      if (flag(g, FLAG_EXPECT_RESULT)) begin
        wait_drained(g + 1);
      end

      // The next header waits for ENABLE, unless it was taken before ENABLE fell.
      repeat (10) @(posedge core_clk);
      next_idle = g + 1 < num_groups && first_resid_cycle[g+1] < 0;
      repeat (150) @(posedge core_clk);
      if (next_idle && gap_pct == 0 && first_resid_cycle[g+1] >= 0) begin
        fail($sformatf("group %0d residual accepted while CTRL.ENABLE is 0 after the APB reset", g + 1));
      end
      apb_wait(1);
      apb_write(ADDR_CTRL, 32'd1);
    end

    // The scan-mode reset comes as the last beat of the group's half residual goes in, while the lanes are still full.
    // The group runs in scan mode from its start.
    if (flag(g, FLAG_CORE_RESET_MID) && flag(g, FLAG_SCAN_CORE_RESET)) begin
      core_wait(1);
      scan_mode = 1'b1;
      wait_sent(g);
      wait_drained(g);
      #(core_drive_ns());
      scan_core_reset_pulse(g + 1 < num_groups && free_running(g + 1) ? g + 1 : -1);
    end else if (flag(g, FLAG_CORE_RESET_MID)) begin
      wait_sent(g);
      wait_drained(g);
      core_wait(20);
      core_reset_pulse(g + 1 < num_groups && free_running(g + 1) ? g + 1 : -1);
    end

    if (flag(g, FLAG_CORE_RESET_RESULT_HELD)) begin
      wait_sent(g);
      while (result_valid !== 1'b1 || results_received != expected_before[g]) begin
        @(posedge core_clk);
      end
      core_wait(4);
      core_reset_pulse(g + 1 < num_groups && free_running(g + 1) ? g + 1 : -1);
      held_group = -1;
    end

    if (flag(g, FLAG_APB_RESET_FAULTS)) begin
      apb_reset_faults(g);
    end

    if (flag(g, FLAG_SCAN_RESET_BINS)) begin
      scan_reset_bins(g);
    end
    if (flag(g, FLAG_SCAN_APB_RESET_ERROR)) begin
      scan_apb_reset_error(g);
    end
    if (flag(g, FLAG_APB_RESET_ACCESS)) begin
      apb_reset_access(g);
    end
    if (flag(g, FLAG_SHORT_CORE_RESET)) begin
      short_core_reset(g);
    end
  endtask

  // Register checks

  function automatic int unused_slot(int skip);
    for (int s = 63; s >= 0; s--) begin
      if (!slots_named[s] && s != skip) begin
        return s;
      end
    end
    return 63 - skip;
  endfunction

  function automatic logic [31:0] staging_pattern(int i);
    return 32'h5A00_0000 ^ (32'h0101_0101 * (i + 1)) ^ 32'(i << 4);
  endfunction

  task automatic register_checks();
    logic [31:0] rdata;
    logic [447:0] staging;
    int slot_a;
    int slot_b;
    logic [11:0] unmapped [6] = '{12'h014, 12'h018, 12'h03C, 12'h078, 12'h400, 12'hFFC};

    // Reset values
    apb_wait(4);
    apb_expect(ADDR_CTRL, 32'h1, 32'h0, "CTRL reset value");
    apb_expect(ADDR_STATUS, 32'h7, 32'h0, "STATUS reset value");
    apb_expect(ADDR_ERROR, 32'h7, 32'h0, "ERROR reset value");
    apb_expect(ADDR_GROUPS, 32'hFFFF, 32'h0, "GROUPS reset value");
    apb_expect(ADDR_INIT_CMD, 32'h13F, 32'h0, "INIT_CMD reset value");

    // CTRL, with the byte offset ignored
    apb_write(ADDR_CTRL, 32'h1);
    apb_expect(ADDR_CTRL, 32'h1, 32'h1, "CTRL after writing 1");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_expect(ADDR_CTRL, 32'h1, 32'h0, "CTRL after writing 0");
    apb_write(ADDR_CTRL | 12'h3, 32'h1);
    apb_expect(ADDR_CTRL | 12'h2, 32'h1, 32'h1, "CTRL through byte offsets");
    apb_write(ADDR_CTRL | 12'h1, 32'h0);
    apb_expect(ADDR_CTRL, 32'h1, 32'h0, "CTRL through byte offsets");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      apb_expect_refused(1'b0, unmapped[i], '0, "unmapped read");
      apb_expect_refused(1'b1, unmapped[i], 32'hFFFF_FFFF, "unmapped write");
    end
    apb_expect(ADDR_CTRL, 32'h1, 32'h0, "CTRL after unmapped writes");
    apb_expect(ADDR_ERROR, 32'h7, 32'h0, "ERROR after unmapped writes");
    apb_expect(ADDR_INIT_CMD, 32'h13F, 32'h0, "INIT_CMD after unmapped writes");

    // Staging read-back
    for (int i = 0; i < 14; i++) begin
      staging[32*i +: 32] = staging_pattern(i);
    end
    stage_init(staging);
    for (int i = 0; i < 14; i++) begin
      apb_expect(ADDR_INIT_DATA + 12'(4 * i), 32'hFFFF_FFFF, staging_pattern(i), $sformatf("INIT_DATA%0d", i));
    end

    slot_a = unused_slot(-1);
    slot_b = unused_slot(slot_a);

    // INIT_CMD in core reset
    core_reset_assert(-1);
    apb_wait(1);
    for (int i = 0; i < 20; i++) begin
      apb_read(ADDR_STATUS, rdata);
      if (rdata[2]) begin
        break;
      end
    end
    if (!rdata[2]) begin
      fail($sformatf("STATUS.CORE_RESET not set while core_rst_n is low, STATUS %08h", rdata));
    end
    apb_expect_refused(1'b1, ADDR_INIT_CMD, 32'(slot_a), "INIT_CMD in core reset");
    apb_expect(ADDR_STATUS, 32'h2, 32'h0, "INIT_BUSY after a refused INIT_CMD");
    core_reset_release();
    apb_wait(1);
    wait_status_clear(32'h4, "STATUS.CORE_RESET after release");
    apb_expect(ADDR_STATUS, 32'h7, 32'h0, "STATUS after core reset");
    apb_expect(ADDR_INIT_CMD, 32'h13F, 32'h0, "INIT_CMD after a refused write");

    // INIT_DATA while busy
    apb_write(ADDR_INIT_CMD, 32'(slot_a));
    apb_expect_refused(1'b1, ADDR_INIT_DATA, ~staging_pattern(0), "INIT_DATA0 while INIT_BUSY");
    apb_wait(3);
    wait_status_clear(32'h2, $sformatf("init of slot %0d", slot_a));
    apb_expect(ADDR_INIT_DATA, 32'hFFFF_FFFF, staging_pattern(0), "INIT_DATA0 after a refused write");
    apb_expect(ADDR_INIT_CMD, 32'h13F, 32'(slot_a), "INIT_CMD after init");

    // INIT_CMD while busy
    apb_write(ADDR_INIT_CMD, 32'(slot_b));
    apb_expect_refused(1'b1, ADDR_INIT_CMD, 32'(slot_a), "INIT_CMD while INIT_BUSY");
    apb_wait(3);
    wait_status_clear(32'h2, $sformatf("init of slot %0d", slot_b));
    apb_expect(ADDR_INIT_CMD, 32'h13F, 32'(slot_b), "INIT_CMD after a refused INIT_CMD");
  endtask

  // With ENABLE low the first group's beats are presented, but no header may be taken.
  task automatic disabled_hold();
    repeat (300) @(posedge core_clk);
    if (resid_accepted != 0 || results_received != 0 || winres_received != 0) begin
      fail($sformatf("CTRL.ENABLE is 0 but %0d residual beats, %0d results and %0d winner beats moved", resid_accepted,
                     results_received, winres_received));
    end
    apb_wait(1);
    apb_write(ADDR_CTRL, 32'h1);
    apb_expect(ADDR_CTRL, 32'h1, 32'h1, "CTRL enabled");
  endtask

  // In the register run groups go one at a time, so that each group's faults and count can be read alone.
  task automatic group_register_checks(input int g, inout bit active_seen);
    logic [31:0] rdata;
    if (!flag(g, FLAG_EXPECT_RESULT)) begin
      return;
    end
    apb_wait(1);
    while (results_received <= expected_before[g] || winres_received < winres_before[g+1] || desc_groups_done <= g) begin
      apb_read(ADDR_STATUS, rdata);
      active_seen |= rdata[0];
    end
    apb_wait(4);
    apb_expect(ADDR_ERROR, 32'h7, 32'(group_error[g]), $sformatf("group %0d ERROR", g));
    apb_write(ADDR_ERROR, 32'h7);
    apb_expect(ADDR_ERROR, 32'h7, 32'h0, $sformatf("group %0d ERROR after clearing", g));
    apb_expect(ADDR_GROUPS, 32'hFFFF, 32'(results_since_core_reset % 65536), $sformatf("group %0d GROUPS", g));
    expected_error = '0;
  endtask

  // End of run

  task automatic final_register_checks();
    logic [31:0] rdata;
    logic [2:0] lowest;
    logic [2:0] others;

    apb_wait(6);
    apb_expect(ADDR_STATUS, 32'h7, 32'h0, "STATUS when idle");
    apb_expect(ADDR_GROUPS, 32'hFFFF, 32'(results_since_core_reset % 65536), "GROUPS");
    apb_expect(ADDR_CTRL, 32'h1, 32'h1, "CTRL at the end");

    apb_read(ADDR_ERROR, rdata);
    if (apb_resets == 1 && rdata[2:0] != expected_error) begin
      fail($sformatf("ERROR expected %0h got %0h", expected_error, rdata[2:0]));
    end
    if (rdata[2:0] != 3'd0) begin
      lowest = rdata[2:0] & -rdata[2:0];
      others = rdata[2:0] & ~lowest;
      apb_write(ADDR_ERROR, 32'(lowest));
      apb_expect(ADDR_ERROR, 32'h7, 32'(others), "ERROR after clearing its lowest bit");
      apb_write(ADDR_ERROR, 32'h0);
      apb_expect(ADDR_ERROR, 32'h7, 32'(others), "ERROR after writing 0");
    end
    apb_write(ADDR_ERROR, 32'h7);
    apb_expect(ADDR_ERROR, 32'h7, 32'h0, "ERROR after clearing");
  endtask

  function automatic void report_figures();
    longint latency;
    longint period;
    longint context_latency;
    longint latency_32x32;
    bit context_found;

    latency = 0;
    period = 0;
    context_latency = 0;
    latency_32x32 = 0;
    context_found = 1'b0;
    for (int g = 0; g < num_groups; g++) begin
      longint cycles;
      if (!flag(g, FLAG_EXPECT_RESULT) || first_resid_cycle[g] < 0 || last_winres_cycle[g] < 0) begin
        continue;
      end
      cycles = last_winres_cycle[g] - first_resid_cycle[g];
      if (group_is_32x32[g]) begin
        latency_32x32 = cycles > latency_32x32 ? cycles : latency_32x32;
      end else begin
        latency = cycles > latency ? cycles : latency;
      end
      if (group_one_context[g]) begin
        context_found = 1'b1;
        context_latency = cycles > context_latency ? cycles : context_latency;
      end
      if (g > 0 && flag(g - 1, FLAG_EXPECT_RESULT) && last_winres_cycle[g-1] >= 0) begin
        period = last_winres_cycle[g] - last_winres_cycle[g-1] > period ? last_winres_cycle[g] - last_winres_cycle[g-1]
                                                                        : period;
      end
    end

    if (test_name == "workload") begin
      $display("FIGURE group_cycles %0d", latency);
      $display("FIGURE group_period_cycles %0d", period);
    end
    if (test_name == "size32") begin
      $display("FIGURE group32_cycles %0d", latency_32x32);
    end
    if (test_name == "contexts") begin
      if (!context_found) begin
        fail("the contexts case has no group of twelve regular bins on one context");
      end
      $display("FIGURE worst_context_group_cycles %0d", context_latency);
    end
  endfunction

  // Watchdog

  int watchdog_cycles = 0;

  initial begin
    wait (case_loaded);
    watchdog_cycles = 20000 + 4000 * num_groups;
    repeat (watchdog_cycles) @(posedge core_clk);
    fail($sformatf("watchdog after %0d core cycles: %0d of %0d results, %0d of %0d winner beats, %0d descriptor groups sent",
                   watchdog_cycles, results_received, results_expected, winres_received, winres_expected,
                   desc_groups_done));
    $finish;
  end

  // Sequence

  initial begin
    logic [31:0] rdata;
    bit active_seen;
    int random_state;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("gap_pct=%d", gap_pct));
    void'($value$plusargs("seed=%d", seed));
    registers_run = test_name == "registers";
    case_name = test_name;
    if (registers_run) begin
      case_name = "malformed";
    end
    void'($value$plusargs("case=%s", case_name));
    random_state = seed;
    void'($urandom(random_state));

    foreach (first_resid_cycle[g]) begin
      first_resid_cycle[g] = -1;
      last_winres_cycle[g] = -1;
    end
    foreach (gate[g]) begin
      gate[g] = 1'b0;
    end
    for (int p = 0; p < 4; p++) begin
      resid_data[p] = '0;
      resid_group[p] = 0;
      resid_beat[p] = 0;
      resid_groups_done[p] = 0;
    end

    if (!load_case({"tests/cases/", case_name})) begin
      $finish;
    end
    parse_descriptors();
    $display("case %s: %0d groups, %0d results, %0d winner beats, %0d inits, ready %0d%%, gaps %0d%%, seed %0d", case_name,
             num_groups, results_expected, winres_expected, num_inits, ready_pct, gap_pct, seed);

    // Both resets at start, with the first group waiting at the ports when it needs no initialization.
    // The core leaves reset only after the APB side, because until then CTRL.ENABLE has no defined value.
    case_loaded = 1'b1;
    core_reset_assert(free_running(0) ? 0 : -1);
    apb_reset_pulse();
    core_reset_release();

    active_seen = 1'b0;
    if (registers_run) begin
      register_checks();
    end else begin
      apb_write(ADDR_CTRL, 32'h1);

      // CORE_RESET stays set for 48 core cycles after release, and INIT_CMD is refused until it clears.
      wait_status_clear(32'h4, "STATUS.CORE_RESET after the first reset");
    end

    for (int g = 0; g < num_groups; g++) begin
      start_group(g);
      if (g == 0 && registers_run) begin
        disabled_hold();
      end
      finish_group(g);
      if (registers_run) begin
        group_register_checks(g, active_seen);
      end
    end

    // Drain, sampling STATUS.ACTIVE in the register run
    while (results_received < results_expected || winres_received < winres_expected) begin
      if (registers_run) begin
        apb_read(ADDR_STATUS, rdata);
        active_seen |= rdata[0];
      end else begin
        @(posedge core_clk);
      end
    end
    if (registers_run && results_expected > 0 && !active_seen) begin
      fail("STATUS.ACTIVE never read 1 while groups were in flight");
    end

    // Late extra beats would show up here
    repeat (200) @(posedge core_clk);
    if (capture_clocks) begin
      set_capture_clocks(1'b0);
    end
    apb_wait(1);
    final_register_checks();
    if (stalls_done != stalls_expected) begin
      fail($sformatf("%0d of %0d winner stalls took place", stalls_done, stalls_expected));
    end

    report_figures();

    if (error_count == 0 && results_received == results_expected && winres_received == winres_expected) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, %0d of %0d results, %0d of %0d winner beats", error_count, results_received,
               results_expected, winres_received, winres_expected);
    end
    $finish;
  end

endmodule

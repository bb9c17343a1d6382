// Descriptor parser and four-entry descriptor buffer.
// A beat is first taken into an input register, where it is framed and checked. Framing counts candidate beats from the
// last header, so beats outside a group are dropped. A header where a candidate is due stays in the input register while
// an empty candidate is pushed for each candidate still due, and then opens its own group.
// Checked beats go into a four-entry circular buffer whose head is seen by the sequencer and the bin batcher.
module rdo_desc (
  input  logic         clk,
  input  logic         rst,

  input  logic         desc_valid,
  // Bits 127:104 are reserved in both beat types.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] desc_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         desc_ready,

  output logic         head_valid,
  output logic         head_header,
  output logic         head_size,
  output logic [4:0]   head_count,
  output logic [4:0]   head_resid_count,
  output logic [7:0]   head_tag,
  output logic [15:0]  head_lambda,
  output logic [15:0]  head_kappa,
  output logic [14:0]  head_threshold,
  output logic [15:0]  head_cbf,
  output logic [5:0]   head_store_base,
  output logic         head_load_en,
  output logic [5:0]   head_load_slot,
  output logic         head_count_clamped,
  output logic         head_slot_refused,
  output logic [3:0]   head_bin_count,
  output logic [95:0]  head_bins,
  output logic         head_format,
  input  logic         header_pop,
  input  logic         candidate_pop,

  output logic         err_count_clamped,
  output logic         err_slot_refused,
  output logic         err_format
);

  // An entry keeps the beat's own bit positions up to bit 103, with the count or bin count clamped in place.
  // Bit 104 holds COUNT_CLAMPED for a header and FORMAT for a candidate, bit 105 holds SLOT_REFUSED.
  // A header's reserved bits 93:90 take its unclamped COUNT_M1, which frames the residual ports.
  localparam int BeatWidth = 104;
  localparam int EntryWidth = 106;
  localparam int Depth = 4;

  logic                   beat_valid;
  logic [BeatWidth-1:0]   beat;
  logic                   beat_drain;
  logic [4:0]             remaining;

  logic [EntryWidth-1:0]  entry [Depth];
  logic [EntryWidth-1:0]  head;
  logic [2:0]             fill;
  logic [1:0]             read_pointer;
  logic [1:0]             write_pointer;
  logic                   full;
  logic                   pop;
  logic                   push;
  logic [EntryWidth-1:0]  new_entry;

  logic                   beat_header;
  logic                   expect_header;
  logic                   drop;
  logic                   header_as_candidate;
  logic [3:0]             count_m1;
  logic                   count_clamp;
  logic                   slot_refuse;
  logic                   bins_over;
  logic [3:0]             bin_count;

  // Input register
  // The reset gates ready directly, because a ready flop would still be high in the first cycle of a reset.
  assign desc_ready = ~rst & (~beat_valid | (~full & ~header_as_candidate));

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (desc_valid && desc_ready) begin
      beat_valid <= 1'b1;
    end else if (beat_drain) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      beat <= desc_data[BeatWidth-1:0];
    end
  end

  // Framing
  assign beat_header = beat[0];
  assign expect_header = (remaining == 5'd0);
  assign drop = ~beat_header & expect_header;
  assign header_as_candidate = beat_header & ~expect_header;

  // Header checks
  assign count_clamp = beat[1] & (beat[5:2] > 4'd3);
  assign count_m1 = count_clamp ? 4'd3 : beat[5:2];
  assign slot_refuse = ({1'b0, beat[82:77]} + {3'b000, count_m1}) > 7'd63;

  // Candidate checks
  assign bins_over = beat[4:1] > 4'd12;
  assign bin_count = bins_over ? 4'd12 : beat[4:1];

  always_comb begin
    new_entry = {2'b00, beat};
    if (expect_header) begin
      new_entry[5:2] = count_m1;
      new_entry[93:90] = beat[5:2];
      new_entry[104] = count_clamp;
      new_entry[105] = slot_refuse;
    end else if (header_as_candidate) begin
      new_entry[0] = 1'b0;
      new_entry[4:1] = 4'd0;
      new_entry[104] = 1'b1;
    end else begin
      new_entry[4:1] = bin_count;
      new_entry[104] = bins_over;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 5'd0;
    end else if (push) begin
      if (expect_header) begin
        remaining <= {1'b0, count_m1} + 5'd1;
      end else begin
        remaining <= remaining - 5'd1;
      end
    end
  end

  // Fault pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      err_count_clamped <= 1'b0;
      err_slot_refused <= 1'b0;
      err_format <= 1'b0;
    end else begin
      err_count_clamped <= beat_drain & expect_header & beat_header & count_clamp;
      err_slot_refused <= beat_drain & expect_header & beat_header & slot_refuse;
      err_format <= (beat_drain & (drop | (~beat_header & bins_over))) | (push & header_as_candidate);
    end
  end

  // Circular buffer
  // A pop arrives late in the cycle from the batcher, so it only moves the read pointer. A push waits while the buffer is
  // full, even in a cycle that pops, to keep the pop off the entries' write enables.
  assign pop = header_pop | candidate_pop;
  assign full = fill[2];
  assign beat_drain = beat_valid & (drop | (~full & ~header_as_candidate));
  assign push = beat_valid & ~drop & ~full;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 3'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      fill <= fill + 3'(push) - 3'(pop);
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < Depth; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_pointer == 2'(i)) begin
        entry[i] <= new_entry;
      end
    end
  end

  assign head = entry[read_pointer];

  // Head fields
  assign head_valid = (fill != 3'd0);
  assign head_header = head[0];
  assign head_size = head[1];
  assign head_count = {1'b0, head[5:2]} + 5'd1;
  assign head_resid_count = {1'b0, head[93:90]} + 5'd1;
  assign head_tag = head[13:6];
  assign head_lambda = head[29:14];
  assign head_kappa = head[45:30];
  assign head_threshold = head[60:46];
  assign head_cbf = head[76:61];
  assign head_store_base = head[82:77];
  assign head_load_en = head[83];
  assign head_load_slot = head[89:84];
  assign head_count_clamped = head[104];
  assign head_slot_refused = head[105];
  assign head_bin_count = head[4:1];
  assign head_bins = head[103:8];
  assign head_format = head[104];

endmodule

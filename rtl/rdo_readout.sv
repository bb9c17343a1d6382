// The read-out moves the winner's residual from the four banks to the winner residual port. Each read returns one beat index
// of all four ports, and while the banks hold that word a 2:1 select takes banks 1 and 0 and then banks 3 and 2 into the
// select register, so a read goes out every other cycle. The output register at the east edge has a skid register beside
// it, which gives the select register a registered ready and keeps winres_ready within the output stage.
module rdo_readout (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_enable,
  input  logic          dec_valid,
  input  logic [3:0]    dec_winner,
  input  logic          group_size,
  output logic          read_request,
  output logic [5:0]    read_address,
  output logic          read_done,
  input  logic [1023:0] bank_rdata,
  output logic          winres_valid,
  output logic          winres_last,
  output logic [511:0]  winres_data,
  input  logic          winres_ready
);

  // Read sequencing
  // A group's reads start at dec_valid. The next group is decided only after this group's last read has let its residual
  // in, so no reads are pending then. A read waits until both pairs of the previous word have been taken.
  logic [4:0] reads_left;
  logic       bank_loaded;
  logic       bank_last;
  logic       second_pair;
  logic       select_free;
  logic       take;

  assign take = bank_loaded && select_free;
  assign read_request = reads_left != 5'd0 && (!bank_loaded || (second_pair && take));
  // The next group may write the banks only once the last word has been taken, because the macro's output is not
  // specified during a write.
  assign read_done = take && second_pair && bank_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_left <= 5'd0;
    end else if (dec_valid) begin
      reads_left <= group_size ? 5'd16 : 5'd4;
    end else if (read_request) begin
      reads_left <= reads_left - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_address <= 6'd0;
    end else if (dec_valid) begin
      read_address <= group_size ? {dec_winner[1:0], 4'd0} : {dec_winner, 2'd0};
    end else if (read_request) begin
      read_address <= read_address + 6'd1;
    end
  end

  // Bank word state
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_loaded <= 1'b0;
      second_pair <= 1'b0;
    end else begin
      if (read_request) begin
        bank_loaded <= 1'b1;
      end else if (second_pair && take) begin
        bank_loaded <= 1'b0;
      end
      if (take) begin
        second_pair <= !second_pair;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      bank_last <= reads_left == 5'd1;
    end
  end

  // Select register
  logic         select_valid;
  logic         select_last;
  logic [511:0] select_data;
  logic         select_clk;
  logic         stage_ready;

  assign select_free = !select_valid || stage_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else if (select_free) begin
      select_valid <= bank_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_last <= 1'b0;
    end else if (take) begin
      select_last <= second_pair && bank_last;
    end
  end

  rdo_clock_gate u_select_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(test_enable),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_data <= second_pair ? bank_rdata[1023:512] : bank_rdata[511:0];
  end

  // Output register and skid register
  logic         output_valid;
  logic         skid_valid;
  logic         skid_last;
  logic [511:0] skid_data;
  logic         move;
  logic         output_free;
  logic         skid_load;
  logic         output_clk;
  logic         skid_clk;

  assign stage_ready = !skid_valid;
  assign move = select_valid && stage_ready;
  assign winres_valid = output_valid && !rst;
  assign output_free = !output_valid || winres_ready;
  assign skid_load = move && !output_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= skid_valid || move;
      skid_valid <= 1'b0;
    end else if (move) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      winres_last <= 1'b0;
    end else if (output_free) begin
      winres_last <= skid_valid ? skid_last : select_last;
    end
  end

  rdo_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_free),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  rdo_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(test_enable),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    winres_data <= skid_valid ? skid_data : select_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_last <= select_last;
    skid_data <= select_data;
  end

endmodule

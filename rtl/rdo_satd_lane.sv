// The lane takes one 4x4 block every cycle and gives its SATD and block rate six cycles later. Rows and then columns pass
// through two butterfly levels each, then the sixteen magnitudes are reduced in carry-save form over two stages while each
// is compared with the all-zero threshold. The rate multiply is a carry-save array in one stage, followed by the carry
// propagate add, scaling and saturation in the next. The lane has no valid, since the accumulator tracks which cycles hold a
// block, so its datapath flops need neither reset nor enable.
module rdo_satd_lane (
  input  logic         clk,
  input  logic [175:0] samples,
  input  logic [14:0]  threshold,
  input  logic [15:0]  kappa,
  input  logic [15:0]  cbf,
  output logic [17:0]  satd,
  output logic [19:0]  block_rate
);

  localparam logic [19:0] RateMax = 20'hFFFFF;

  // Carry-save adders
  function automatic logic [37:0] compress_sum(input logic [18:0] a, input logic [18:0] b, input logic [18:0] c);
    logic [18:0] sum;
    logic [18:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[17:0] & b[17:0]) | (a[17:0] & c[17:0]) | (b[17:0] & c[17:0]), 1'b0};
    return {carry, sum};
  endfunction

  function automatic logic [67:0] compress_product(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    logic [33:0] sum;
    logic [33:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[32:0] & b[32:0]) | (a[32:0] & c[32:0]) | (b[32:0] & c[32:0]), 1'b0};
    return {carry, sum};
  endfunction

  // Samples
  logic signed [10:0] sample [4][4];

  for (genvar r = 0; r < 4; r++) begin : g_sample_row
    for (genvar c = 0; c < 4; c++) begin : g_sample_column
      assign sample[r][c] = samples[44 * r + 11 * c +: 11];
    end
  end

  // L1 row transform
  logic signed [12:0] row_coef [4][4];

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic signed [11:0] sum01;
    logic signed [11:0] sum23;
    logic signed [11:0] diff01;
    logic signed [11:0] diff23;

    assign sum01 = 12'(sample[r][0]) + 12'(sample[r][1]);
    assign sum23 = 12'(sample[r][2]) + 12'(sample[r][3]);
    assign diff01 = 12'(sample[r][0]) - 12'(sample[r][1]);
    assign diff23 = 12'(sample[r][2]) - 12'(sample[r][3]);

    always_ff @(posedge clk) begin
      row_coef[r][0] <= 13'(sum01) + 13'(sum23);
      row_coef[r][1] <= 13'(sum01) - 13'(sum23);
      row_coef[r][2] <= 13'(diff01) - 13'(diff23);
      row_coef[r][3] <= 13'(diff01) + 13'(diff23);
    end
  end

  // L2 column transform
  logic signed [14:0] coef [4][4];

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic signed [13:0] sum01;
    logic signed [13:0] sum23;
    logic signed [13:0] diff01;
    logic signed [13:0] diff23;

    assign sum01 = 14'(row_coef[0][c]) + 14'(row_coef[1][c]);
    assign sum23 = 14'(row_coef[2][c]) + 14'(row_coef[3][c]);
    assign diff01 = 14'(row_coef[0][c]) - 14'(row_coef[1][c]);
    assign diff23 = 14'(row_coef[2][c]) - 14'(row_coef[3][c]);

    always_ff @(posedge clk) begin
      coef[0][c] <= 15'(sum01) + 15'(sum23);
      coef[1][c] <= 15'(sum01) - 15'(sum23);
      coef[2][c] <= 15'(diff01) - 15'(diff23);
      coef[3][c] <= 15'(diff01) + 15'(diff23);
    end
  end

  // L3 magnitudes, threshold test and first compression
  // A negative coefficient z is carried as ~z, which is |z| - 1 and fits 14 bits, and the count of negative coefficients is
  // added back in L4. This keeps a 15-bit increment out of the stage.
  logic [13:0] ones [4][4];
  logic [15:0] negative;
  logic [14:0] threshold_less;
  logic [15:0] below;
  logic [18:0] row_partial [4][2];
  logic [4:0]  negative_count;

  // The threshold changes only when a group opens, at least two cycles before the group's first block reaches L3, so we
  // register threshold - 1 to keep the decrement out of L3. A threshold of 0 gives 0, so no block is all-zero.
  always_ff @(posedge clk) begin
    threshold_less <= (threshold == 15'd0) ? 15'd0 : threshold - 15'd1;
  end

  for (genvar r = 0; r < 4; r++) begin : g_magnitude_row
    logic [37:0] first;
    logic [37:0] second;

    for (genvar c = 0; c < 4; c++) begin : g_magnitude_column
      assign negative[4 * r + c] = coef[r][c][14];
      assign ones[r][c] = coef[r][c][13:0] ^ {14{coef[r][c][14]}};

      always_ff @(posedge clk) begin
        if (negative[4 * r + c]) begin
          below[4 * r + c] <= 15'(ones[r][c]) < threshold_less;
        end else begin
          below[4 * r + c] <= 15'(ones[r][c]) < threshold;
        end
      end
    end

    assign first = compress_sum(19'(ones[r][0]), 19'(ones[r][1]), 19'(ones[r][2]));
    assign second = compress_sum(first[18:0], first[37:19], 19'(ones[r][3]));

    always_ff @(posedge clk) begin
      row_partial[r][0] <= second[18:0];
      row_partial[r][1] <= second[37:19];
    end
  end

  // Count of negative coefficients
  logic [1:0] count_pair [8];
  logic [2:0] count_quad [4];
  logic [3:0] count_half [2];

  for (genvar i = 0; i < 8; i++) begin : g_count_pair
    assign count_pair[i] = 2'(negative[2 * i]) + 2'(negative[2 * i + 1]);
  end

  for (genvar i = 0; i < 4; i++) begin : g_count_quad
    assign count_quad[i] = 3'(count_pair[2 * i]) + 3'(count_pair[2 * i + 1]);
  end

  for (genvar i = 0; i < 2; i++) begin : g_count_half
    assign count_half[i] = 4'(count_quad[2 * i]) + 4'(count_quad[2 * i + 1]);
  end

  always_ff @(posedge clk) begin
    negative_count <= 5'(count_half[0]) + 5'(count_half[1]);
  end

  // L4 SATD and all-zero flag
  // Nine operands reduce to two in four levels. The last carry vector has a free bit 0, which takes the rounding one.
  logic [37:0] level1 [3];
  logic [37:0] level2 [2];
  logic [37:0] level3;
  logic [37:0] level4;
  logic [18:0] rounded;
  logic [18:0] magnitude_sum;
  logic [17:0] satd_l4;
  logic        all_zero_l4;

  assign level1[0] = compress_sum(row_partial[0][0], row_partial[0][1], row_partial[1][0]);
  assign level1[1] = compress_sum(row_partial[1][1], row_partial[2][0], row_partial[2][1]);
  assign level1[2] = compress_sum(row_partial[3][0], row_partial[3][1], 19'(negative_count));
  assign level2[0] = compress_sum(level1[0][18:0], level1[0][37:19], level1[1][18:0]);
  assign level2[1] = compress_sum(level1[1][37:19], level1[2][18:0], level1[2][37:19]);
  assign level3 = compress_sum(level2[0][18:0], level2[0][37:19], level2[1][18:0]);
  assign level4 = compress_sum(level3[18:0], level3[37:19], level2[1][37:19]);
  assign rounded = level4[37:19] | 19'd1;
  assign magnitude_sum = level4[18:0] + rounded;

  always_ff @(posedge clk) begin
    satd_l4 <= 18'(magnitude_sum >> 1);
    all_zero_l4 <= &below;
  end

  // L5 rate product in carry-save form
  // One row per bit of kappa, sixteen rows reduced to two in six levels.
  logic [33:0] row_product [16];
  logic [67:0] product_level1 [5];
  logic [67:0] product_level2 [3];
  logic [67:0] product_level3 [2];
  logic [67:0] product_level4 [2];
  logic [67:0] product_level5;
  logic [67:0] product_level6;
  logic [33:0] product_partial [2];
  logic [17:0] satd_l5;
  logic        all_zero_l5;

  for (genvar j = 0; j < 16; j++) begin : g_row_product
    assign row_product[j] = kappa[j] ? 34'(satd_l4) << j : 34'd0;
  end

  for (genvar i = 0; i < 5; i++) begin : g_product_level1
    assign product_level1[i] = compress_product(row_product[3 * i], row_product[3 * i + 1], row_product[3 * i + 2]);
  end

  assign product_level2[0] = compress_product(product_level1[0][33:0], product_level1[0][67:34], product_level1[1][33:0]);
  assign product_level2[1] = compress_product(product_level1[1][67:34], product_level1[2][33:0], product_level1[2][67:34]);
  assign product_level2[2] = compress_product(product_level1[3][33:0], product_level1[3][67:34], product_level1[4][33:0]);
  assign product_level3[0] = compress_product(product_level2[0][33:0], product_level2[0][67:34], product_level2[1][33:0]);
  assign product_level3[1] = compress_product(product_level2[1][67:34], product_level2[2][33:0], product_level2[2][67:34]);
  assign product_level4[0] = compress_product(product_level3[0][33:0], product_level3[0][67:34], product_level3[1][33:0]);
  assign product_level4[1] = compress_product(product_level3[1][67:34], product_level1[4][67:34], row_product[15]);
  assign product_level5 = compress_product(product_level4[0][33:0], product_level4[0][67:34], product_level4[1][33:0]);
  assign product_level6 = compress_product(product_level5[33:0], product_level5[67:34], product_level4[1][67:34]);

  always_ff @(posedge clk) begin
    product_partial[0] <= product_level6[33:0];
    product_partial[1] <= product_level6[67:34];
    satd_l5 <= satd_l4;
    all_zero_l5 <= all_zero_l4;
  end

  // L6 block rate
  logic [33:0] product;
  logic [25:0] scaled;

  assign product = product_partial[0] + product_partial[1];
  assign scaled = 26'(product >> 8);

  always_ff @(posedge clk) begin
    satd <= satd_l5;
    if (all_zero_l5) begin
      block_rate <= 20'(cbf);
    end else if (|scaled[25:20]) begin
      block_rate <= RateMax;
    end else begin
      block_rate <= scaled[19:0];
    end
  end

endmodule

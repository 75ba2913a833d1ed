// -----------------------------------------------------------------------------
// trac_convert.sv
// BT.709 matrix, gain, offset and clamp
// -----------------------------------------------------------------------------

module trac_convert (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             advance,
  input  logic             beat_valid,
  input  logic [43:0]      beat_data,
  input  logic             parade,
  input  logic [5:0][9:0]  gain,
  input  logic [5:0][10:0] offset,
  output logic             sample_valid,
  output logic [3:0]       sample_flags,
  output logic             sample_parade,
  output logic [5:0][9:0]  wave_sample,
  output logic [9:0]       chroma_cb,
  output logic [9:0]       chroma_cr
);

  import trac_pkg::*;

  // ===========================================================================
  // Carry-save adder
  // ===========================================================================

  localparam int WIDE = 22;

  // Sum in entry 0, carry in entry 1
  function automatic logic [1:0][WIDE-1:0] compress(
    input logic [WIDE-1:0] first,
    input logic [WIDE-1:0] second,
    input logic [WIDE-1:0] third
  );
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // ===========================================================================
  // Stage clocks
  // ===========================================================================

  logic matrix_clk;
  logic product_clk;
  logic output_clk;

  trac_clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (matrix_clk)
  );

  trac_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  trac_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  // ===========================================================================
  // Stage 2: matrix
  // ===========================================================================

  // Each colour is Y plus the floor over 1024 of a chroma sum. The sums use
  // the unsigned Cb and Cr, and their biases fold in the chroma offset of 512,
  // the rounding term and the 1023 * 2^k left by every complemented row
  // (-x * 2^k = ~x * 2^k - 1023 * 2^k). Green is negated so that all three
  // are added to Y: -floor(a / 1024) = floor((1023 - a) / 1024).
  localparam int RED_BIAS   = 512 - 1577 * 512;
  localparam int GREEN_BIAS = 511 + (188 + 469) * 512 - 1023 * (256 + 512 + 16 + 4 + 1);
  localparam int BLUE_BIAS  = 512 - 1858 * 512 - 1023 * 256;

  logic [9:0]      luma0;
  logic [9:0]      luma1;
  logic [9:0]      cb_complement;
  logic [9:0]      cr_complement;
  logic [WIDE-1:0] cb;
  logic [WIDE-1:0] cr;
  logic [WIDE-1:0] cb_inverse;
  logic [WIDE-1:0] cr_inverse;

  assign luma0         = beat_data[9:0];
  assign luma1         = beat_data[19:10];
  assign cb_complement = ~beat_data[29:20];
  assign cr_complement = ~beat_data[39:30];
  assign cb            = WIDE'(beat_data[29:20]);
  assign cr            = WIDE'(beat_data[39:30]);
  assign cb_inverse    = WIDE'(cb_complement);
  assign cr_inverse    = WIDE'(cr_complement);

  // Red: 1577 = 1024 + 512 + 32 + 8 + 1
  logic [1:0][WIDE-1:0] red_level1_high;
  logic [1:0][WIDE-1:0] red_level1_low;
  logic [1:0][WIDE-1:0] red_level2;
  logic [1:0][WIDE-1:0] red_rows;

  assign red_level1_high = compress(cr << 10, cr << 9, cr << 5);
  assign red_level1_low  = compress(cr << 3, cr, WIDE'(RED_BIAS));
  assign red_level2      = compress(red_level1_high[0], red_level1_high[1], red_level1_low[0]);
  assign red_rows        = compress(red_level2[0], red_level2[1], red_level1_low[1]);

  // Green, negated: -188 = -256 + 64 + 4, -469 = -512 + 64 - 16 - 4 - 1
  logic [1:0][WIDE-1:0] green_level1_cb;
  logic [1:0][WIDE-1:0] green_level1_cr;
  logic [1:0][WIDE-1:0] green_level1_rest;
  logic [1:0][WIDE-1:0] green_level2_high;
  logic [1:0][WIDE-1:0] green_level2_low;
  logic [1:0][WIDE-1:0] green_level3;
  logic [1:0][WIDE-1:0] green_rows;

  assign green_level1_cb   = compress(cb_inverse << 8, cb << 6, cb << 2);
  assign green_level1_cr   = compress(cr_inverse << 9, cr << 6, cr_inverse << 4);
  assign green_level1_rest = compress(cr_inverse << 2, cr_inverse, WIDE'(GREEN_BIAS));
  assign green_level2_high = compress(green_level1_cb[0], green_level1_cb[1], green_level1_cr[0]);
  assign green_level2_low  = compress(green_level1_cr[1], green_level1_rest[0], green_level1_rest[1]);
  assign green_level3      = compress(green_level2_high[0], green_level2_high[1], green_level2_low[0]);
  assign green_rows        = compress(green_level3[0], green_level3[1], green_level2_low[1]);

  // Blue: 1858 = 2048 - 256 + 64 + 2
  logic [1:0][WIDE-1:0] blue_level1;
  logic [1:0][WIDE-1:0] blue_level2;
  logic [1:0][WIDE-1:0] blue_rows;

  assign blue_level1 = compress(cb << 11, cb_inverse << 8, cb << 6);
  assign blue_level2 = compress(blue_level1[0], blue_level1[1], cb << 1);
  assign blue_rows   = compress(blue_level2[0], blue_level2[1], WIDE'(BLUE_BIAS));

  // Y joins each sum as a third row, so every pixel adds one level and one carry-propagate add
  logic [1:0][2:0][11:0] colour;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : pixel_colour
    logic [WIDE-1:0]           luma_row;
    logic [2:0][1:0][WIDE-1:0] rows;

    assign luma_row = WIDE'(beat_data[10 * pixel +: 10]) << 10;
    assign rows[0]  = compress(red_rows[0], red_rows[1], luma_row);
    assign rows[1]  = compress(green_rows[0], green_rows[1], luma_row);
    assign rows[2]  = compress(blue_rows[0], blue_rows[1], luma_row);

    for (genvar component = 0; component < 3; component++) begin : component_sum
      logic [WIDE-1:0] total;

      assign total                    = rows[component][0] + rows[component][1];
      assign colour[pixel][component] = total[21:10];
    end
  end

  logic                  matrix_valid;
  logic [3:0]            matrix_flags;
  logic [9:0]            matrix_luma0;
  logic [9:0]            matrix_luma1;
  logic [1:0][2:0][11:0] matrix_colour;
  logic [9:0]            matrix_cb;
  logic [9:0]            matrix_cr;

  always_ff @(posedge matrix_clk or negedge rst_n) begin
    if (!rst_n) begin
      matrix_valid <= 1'b0;
    end else begin
      matrix_valid <= beat_valid;
    end
  end

  always_ff @(posedge matrix_clk) begin
    matrix_flags  <= beat_data[FLAG_EOF:FLAG_SOL];
    matrix_luma0  <= luma0;
    matrix_luma1  <= luma1;
    matrix_colour <= colour;
    matrix_cb     <= beat_data[29:20];
    matrix_cr     <= beat_data[39:30];
  end

  // ===========================================================================
  // Stage 3: gain products
  // ===========================================================================

  localparam int SLOT_Y0 = 0;
  localparam int SLOT_Y1 = 1;
  localparam int SLOT_R0 = 2;
  localparam int SLOT_R1 = 3;
  localparam int SLOT_G0 = 4;
  localparam int SLOT_G1 = 5;
  localparam int SLOT_B0 = 6;
  localparam int SLOT_B1 = 7;
  localparam int SLOT_CB = 8;
  localparam int SLOT_CR = 9;
  localparam int SLOTS   = 10;

  // Rounding term plus the constants of the signed partial products:
  // -b * 2^(11 + i) = ~b * 2^(11 + i) - 2^(11 + i), summed over the ten rows.
  localparam int PRODUCT_BIAS = 128 + (1 << 11) + (1 << 21);

  logic [SLOTS-1:0][11:0] factor;
  logic [SLOTS-1:0][9:0]  factor_gain;

  assign factor[SLOT_Y0] = {2'b00, matrix_luma0};
  assign factor[SLOT_Y1] = {2'b00, matrix_luma1};
  assign factor[SLOT_R0] = matrix_colour[0][0];
  assign factor[SLOT_R1] = matrix_colour[1][0];
  assign factor[SLOT_G0] = matrix_colour[0][1];
  assign factor[SLOT_G1] = matrix_colour[1][1];
  assign factor[SLOT_B0] = matrix_colour[0][2];
  assign factor[SLOT_B1] = matrix_colour[1][2];
  assign factor[SLOT_CB] = {{3{~matrix_cb[9]}}, matrix_cb[8:0]};
  assign factor[SLOT_CR] = {{3{~matrix_cr[9]}}, matrix_cr[8:0]};

  assign factor_gain[SLOT_Y0] = gain[COMPONENT_Y];
  assign factor_gain[SLOT_Y1] = gain[COMPONENT_Y];
  assign factor_gain[SLOT_R0] = gain[COMPONENT_R];
  assign factor_gain[SLOT_R1] = gain[COMPONENT_R];
  assign factor_gain[SLOT_G0] = gain[COMPONENT_G];
  assign factor_gain[SLOT_G1] = gain[COMPONENT_G];
  assign factor_gain[SLOT_B0] = gain[COMPONENT_B];
  assign factor_gain[SLOT_B1] = gain[COMPONENT_B];
  assign factor_gain[SLOT_CB] = gain[COMPONENT_CB];
  assign factor_gain[SLOT_CR] = gain[COMPONENT_CR];

  logic                   product_valid;
  logic [3:0]             product_flags;
  logic [SLOTS-1:0][13:0] product;

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= matrix_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    product_flags <= matrix_flags;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gain_product
    logic [11:0]           multiplicand;
    logic [9:0]            multiplier;
    logic [10:0][WIDE-1:0] rows;
    logic [1:0][WIDE-1:0]  level1_a;
    logic [1:0][WIDE-1:0]  level1_b;
    logic [1:0][WIDE-1:0]  level1_c;
    logic [1:0][WIDE-1:0]  level2_a;
    logic [1:0][WIDE-1:0]  level2_b;
    logic [1:0][WIDE-1:0]  level3_a;
    logic [1:0][WIDE-1:0]  level3_b;
    logic [1:0][WIDE-1:0]  level4;
    logic [1:0][WIDE-1:0]  level5;
    logic [WIDE-1:0]       total;

    assign multiplicand = factor[slot];
    assign multiplier   = factor_gain[slot];

    // Partial products with the sign bit complemented
    for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : partial
      assign rows[bit_index] = WIDE'({~(multiplier[bit_index] & multiplicand[11]),
                                      multiplicand[10:0] & {11{multiplier[bit_index]}}}) << bit_index;
    end

    assign rows[10] = WIDE'(PRODUCT_BIAS);

    // Eleven rows to two in five levels
    assign level1_a = compress(rows[0], rows[1], rows[2]);
    assign level1_b = compress(rows[3], rows[4], rows[5]);
    assign level1_c = compress(rows[6], rows[7], rows[8]);
    assign level2_a = compress(level1_a[0], level1_a[1], level1_b[0]);
    assign level2_b = compress(level1_b[1], level1_c[0], level1_c[1]);
    assign level3_a = compress(level2_a[0], level2_a[1], level2_b[0]);
    assign level3_b = compress(level2_b[1], rows[9], rows[10]);
    assign level4   = compress(level3_a[0], level3_a[1], level3_b[0]);
    assign level5   = compress(level4[0], level4[1], level3_b[1]);
    assign total    = level5[0] + level5[1];

    always_ff @(posedge product_clk) begin
      product[slot] <= total[21:8];
    end
  end

  // ===========================================================================
  // Stage 4: offset and clamp
  // ===========================================================================

  // Luma and red share output slots 0 and 1, so one adder serves both
  localparam int OUTPUTS = 8;

  logic [OUTPUTS-1:0][13:0] term;
  logic [OUTPUTS-1:0][11:0] term_offset;
  logic [OUTPUTS-1:0][9:0]  clamped;

  assign term[0] = parade ? product[SLOT_R0] : product[SLOT_Y0];
  assign term[1] = parade ? product[SLOT_R1] : product[SLOT_Y1];
  assign term[2] = product[SLOT_G0];
  assign term[3] = product[SLOT_G1];
  assign term[4] = product[SLOT_B0];
  assign term[5] = product[SLOT_B1];
  assign term[6] = product[SLOT_CB];
  assign term[7] = product[SLOT_CR];

  // Cb and Cr outputs are centred on 512
  assign term_offset[0] = 12'($signed(parade ? offset[COMPONENT_R] : offset[COMPONENT_Y]));
  assign term_offset[1] = 12'($signed(parade ? offset[COMPONENT_R] : offset[COMPONENT_Y]));
  assign term_offset[2] = 12'($signed(offset[COMPONENT_G]));
  assign term_offset[3] = 12'($signed(offset[COMPONENT_G]));
  assign term_offset[4] = 12'($signed(offset[COMPONENT_B]));
  assign term_offset[5] = 12'($signed(offset[COMPONENT_B]));
  assign term_offset[6] = 12'($signed(offset[COMPONENT_CB])) + 12'd512;
  assign term_offset[7] = 12'($signed(offset[COMPONENT_CR])) + 12'd512;

  for (genvar index = 0; index < OUTPUTS; index++) begin : offset_clamp
    logic [14:0] total;

    assign total = 15'($signed(term[index])) + 15'($signed(term_offset[index]));

    always_comb begin
      if (total[14]) begin
        clamped[index] = '0;
      end else if (total[13:10] != '0) begin
        clamped[index] = '1;
      end else begin
        clamped[index] = total[9:0];
      end
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= product_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    sample_flags  <= product_flags;
    sample_parade <= parade;
    wave_sample   <= clamped[5:0];
    chroma_cb     <= clamped[6];
    chroma_cr     <= clamped[7];
  end

endmodule

// Sine lane for one sample of the pair, from phase and amplitude to a 16-bit sample.
module sine_lane #(
  parameter int COARSE_ENTRIES = 128
) (
  input  logic        clk,
  input  logic [47:0] phase,      // registered phase of cycle c
  input  logic [15:0] amplitude,  // amplitude of cycle c, presented in cycle c + 4
  output logic [15:0] sample      // sample of cycle c, registered in cycle c + 7
);

  localparam int INDEX_BITS = $clog2(COARSE_ENTRIES);

  // The table's slopes halve as its entries double, so they fit in 15 bits
  // at 64 entries and in 13 at 256. The products are sized to match.
  localparam int SLOPE_BITS = 21 - INDEX_BITS;
  localparam int LOW_BITS = SLOPE_BITS + 6;
  localparam int HIGH_BITS = SLOPE_BITS + 7;

  // FOLD
  // Phase bits below the residual take no part in the sample.
  localparam int FOLD_BITS = INDEX_BITS + 12;

  logic [FOLD_BITS-1:0]  position_folded;
  logic                  phase_unused;
  logic                  fold_negative;
  logic [INDEX_BITS-1:0] fold_index;
  logic [11:0]           fold_residual;

  assign position_folded = phase[45 -: FOLD_BITS] ^ {FOLD_BITS{phase[46]}};
  assign phase_unused = ^phase[45-FOLD_BITS:0];

  always_ff @(posedge clk) begin
    fold_negative <= phase[47];
    fold_index <= position_folded[FOLD_BITS-1 -: INDEX_BITS];
    fold_residual <= position_folded[11:0];
  end

  // COARSE TABLE
  logic [7:0]            table_index;
  logic [15:0]           table_sine;
  logic [14:0]           table_slope;
  logic                  coarse_negative;
  logic [15:0]           coarse_sine;
  logic [SLOPE_BITS-1:0] coarse_slope;
  logic [11:0]           coarse_residual;
  logic                  slope_unused;

  assign table_index = 8'(fold_index);
  assign slope_unused = ^(table_slope >> SLOPE_BITS);

  sine_table #(
    .ENTRIES (COARSE_ENTRIES)
  ) u_table (
    .index     (table_index),
    .sin_value (table_sine),
    .cos_value (table_slope)
  );

  always_ff @(posedge clk) begin
    coarse_negative <= fold_negative;
    coarse_sine <= table_sine;
    coarse_slope <= table_slope[SLOPE_BITS-1:0];
    coarse_residual <= fold_residual;
  end

  // CORRECTION PRODUCT
  // The offset 2r - 4095 is {~r[11], r[10:0], 1}, an odd 13-bit value. It is
  // multiplied in two parts, a signed upper seven bits and an unsigned lower
  // six, which the next stage adds up with the coarse sine. The six lowest
  // bits of the lower product lie below the floor of that sum and are not kept.
  logic [5:0]                  offset_low;
  logic signed [6:0]           offset_high;
  logic [LOW_BITS-1:0]         low_product;
  logic signed [HIGH_BITS-1:0] slope_signed;
  logic signed [HIGH_BITS-1:0] offset_high_signed;
  logic                        correction_negative;
  logic [15:0]                 correction_sine;
  logic [LOW_BITS-1:6]         correction_low;
  logic signed [HIGH_BITS-1:0] correction_high;
  logic                        correction_unused;

  assign offset_low = {coarse_residual[4:0], 1'b1};
  assign offset_high = {~coarse_residual[11], coarse_residual[10:5]};
  assign low_product = LOW_BITS'(coarse_slope) * LOW_BITS'(offset_low);
  assign slope_signed = HIGH_BITS'(coarse_slope);
  assign offset_high_signed = HIGH_BITS'(offset_high);
  assign correction_unused = ^low_product[5:0];

  always_ff @(posedge clk) begin
    correction_negative <= coarse_negative;
    correction_sine <= coarse_sine;
    correction_low <= low_product[LOW_BITS-1:6];
    correction_high <= slope_signed * offset_high_signed;
  end

  // CORRECTED MAGNITUDE
  // The coarse sine enters at 2^17, so the floor of the correction comes out
  // of the same sum.
  logic signed [34:0] corrected_sum;
  logic               magnitude_negative;
  logic [16:0]        magnitude;

  assign corrected_sum = {2'b00, correction_sine, 17'd0}
      + {{(29 - HIGH_BITS){correction_high[HIGH_BITS-1]}}, correction_high, 6'd0}
      + {{(35 - LOW_BITS){1'b0}}, correction_low, 6'd0};

  always_ff @(posedge clk) begin
    magnitude_negative <= correction_negative;
    magnitude <= corrected_sum[34] ? 17'd0 : 17'(corrected_sum >>> 17);
  end

  // AMPLITUDE PRODUCT
  // Taken as two 17 by 8 products, one for each amplitude byte, which the
  // next stage sums. The low byte of the lower product is below the rounding
  // and is not kept.
  logic [24:0] amplitude_low_product;
  logic        product_negative;
  logic [24:8] product_low;
  logic [24:0] product_high;
  logic        product_unused;

  assign amplitude_low_product = 25'(magnitude) * 25'(amplitude[7:0]);
  assign product_unused = ^amplitude_low_product[7:0];

  always_ff @(posedge clk) begin
    product_negative <= magnitude_negative;
    product_low <= amplitude_low_product[24:8];
    product_high <= 25'(magnitude) * 25'(amplitude[15:8]);
  end

  // ROUNDING
  logic [32:0] product_sum;
  logic        rounded_negative;
  logic [15:0] rounded;

  assign product_sum = 33'({product_low, 8'd0}) + {product_high, 8'd0} + 33'h10000;

  always_ff @(posedge clk) begin
    rounded_negative <= product_negative;
    rounded <= 16'(product_sum >> 17);
  end

  // SIGN AND SATURATION
  // With 64 or 128 entries the rounded magnitude passes 32767, so bit 15
  // marks the values to clip. The table of 256 entries peaks at a corrected
  // magnitude of 65535 and the rounded one at 32767, so that lane is built
  // without the clip.
  localparam bit SATURATE = COARSE_ENTRIES < 256;

  logic [15:0] signed_sample;

  if (SATURATE) begin : g_saturate
    always_comb begin
      if (rounded_negative) begin
        signed_sample = rounded[15] ? 16'h8000 : -rounded;
      end else begin
        signed_sample = rounded[15] ? 16'h7fff : rounded;
      end
    end
  end else begin : g_sign
    assign signed_sample = rounded_negative ? -rounded : rounded;
  end

  always_ff @(posedge clk) begin
    sample <= signed_sample;
  end

endmodule

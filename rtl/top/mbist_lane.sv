// Data generation, compare and fail capture beside one SRAM.
module mbist_lane #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    clear,             // an accepted start
  input  logic [2:0]              access_pattern,
  input  logic                    access_polarity,
  input  logic                    mask_even,
  input  logic                    mask_odd,
  input  logic                    compare_valid,     // read data of a self-test read in the register
  input  logic [ADDRESS_BITS-1:0] compare_address,
  input  logic [2:0]              compare_pattern,
  input  logic                    compare_polarity,
  input  logic [63:0]             read_data,
  output logic [63:0]             bist_data,
  output logic [63:0]             bist_mask,
  output logic                    fail,
  output logic [ADDRESS_BITS-1:0] fail_address,
  output logic [63:0]             fail_bits
);

  // DATA BACKGROUNDS
  // Background 0 is all zero, background k + 1 has bit i of the word equal
  // to bit k of i, and polarity 1 gives the complement.
  function automatic logic [63:0] background_word(input logic [2:0] pattern, input logic polarity);
    logic [63:0] word;
    case (pattern)
      3'd1: word = 64'hAAAA_AAAA_AAAA_AAAA;
      3'd2: word = 64'hCCCC_CCCC_CCCC_CCCC;
      3'd3: word = 64'hF0F0_F0F0_F0F0_F0F0;
      3'd4: word = 64'hFF00_FF00_FF00_FF00;
      3'd5: word = 64'hFFFF_0000_FFFF_0000;
      3'd6: word = 64'hFFFF_FFFF_0000_0000;
      default: word = 64'd0;
    endcase
    return word ^ {64{polarity}};
  endfunction

  assign bist_data = background_word(access_pattern, access_polarity);
  assign bist_mask = {32{mask_odd, mask_even}};

  // COMPARE
  logic [63:0] difference;
  logic        capture;

  assign difference = read_data ^ background_word(compare_pattern, compare_polarity);
  assign capture = compare_valid && (difference != 64'd0) && !fail;

  // GATES IN RESET
  logic in_reset;

  assign in_reset = !rst_n;

  // FAIL CLOCKS
  // The first failing read of a run is kept until the next accepted start.
  logic fail_clk;
  logic bits_clk;

  clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (clear || capture || in_reset),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  clock_gate u_fail_bits_gate (
    .clk         (clk),
    .enable      (clear || capture || in_reset),
    .test_enable (scan_en),
    .gated_clk   (bits_clk)
  );

  always_ff @(posedge fail_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_address <= '0;
    end else begin
      fail <= !clear;
      fail_address <= clear ? '0 : compare_address;
    end
  end

  always_ff @(posedge bits_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_bits <= '0;
    end else begin
      fail_bits <= clear ? 64'd0 : difference;
    end
  end

endmodule

// DAC output register of the four tiles' sample pairs.
module dac_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] tile_samples,
  input  logic [3:0]   dac_enable,      // one bit per channel
  input  logic         offset_binary,   // DAC_FORMAT bit 0: invert each sample's bit 15
  output logic [127:0] dac_data
);

  // CHANNEL ENABLE AND FORMAT
  // The format acts after the enable, so a disabled channel drives the DAC's
  // zero code of either format: 0x0000 in two's complement, 0x8000 in offset
  // binary.
  logic [127:0] enabled_samples;
  logic [127:0] formatted_samples;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      enabled_samples[32 * channel +: 32] = dac_enable[channel] ? tile_samples[32 * channel +: 32] : 32'd0;
    end
    formatted_samples = enabled_samples;
    for (int sample = 0; sample < 8; sample++) begin
      formatted_samples[16 * sample + 15] = enabled_samples[16 * sample + 15] ^ offset_binary;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data <= '0;
    end else begin
      dac_data <= formatted_samples;
    end
  end

endmodule

// DAC output register of the four tiles' sample pairs.
module dac_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] tile_samples,
  output logic [127:0] dac_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data <= '0;
    end else begin
      dac_data <= tile_samples;
    end
  end

endmodule

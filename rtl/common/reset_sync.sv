// Reset synchronizer that times both edges of the reset to its clock.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // Assertion is synchronized too, so that no register or SRAM enable of
  // the domain changes between clock edges when the reset arrives.
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  // Scan mode hands the reset pins to the port
  assign rst_out_n = scan_mode ? rst_in_n : second_stage;

endmodule

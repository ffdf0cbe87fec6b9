// Reset synchronizer that times both edges of the reset to its clock.
module reset_sync #(
  parameter int STAGES = 2              // 2 or 3
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;
  logic last_stage;

  // Assertion is synchronized too, so that no register or SRAM enable of
  // the domain changes between clock edges when the reset arrives.
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  if (STAGES == 3) begin : g_third
    logic third_stage;

    always_ff @(posedge clk) begin
      third_stage <= second_stage;
    end

    assign last_stage = third_stage;
  end else begin : g_second
    assign last_stage = second_stage;
  end

  // Scan mode hands the reset pins to the port
  assign rst_out_n = scan_mode ? rst_in_n : last_stage;

endmodule

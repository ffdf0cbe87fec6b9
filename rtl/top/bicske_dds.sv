// Four-channel DDS with 256-segment ramp tables.
module bicske_dds (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         link_valid,
  input  logic [127:0] link_data,
  output logic         link_ready,
  output logic [127:0] dac_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  localparam int RAMP_ADDRESS_BITS = 8;
  localparam int SRAM_READ_CYCLES = 1;
  localparam logic [31:0] IDENTIFIER = 32'hDD54_0003;

  // Each top names the SRAM wrapper that holds its macro. A generate block
  // that chose the macro would rename the SRAM instances of the base.
`define BICSKE_SRAM_WRAPPER sram_wrapper
`include "bicske_dds_body.svh"
`undef BICSKE_SRAM_WRAPPER

endmodule

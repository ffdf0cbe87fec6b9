// Chain register of the tile and the decoder of the words addressed to it.
module chain_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   position,
  input  logic [129:0] chain_in,
  output logic [129:0] chain_out,
  output logic [63:0]  timestamp,       // link message or ramp segment
  output logic [63:0]  data,            // register write data, link argument, segment fields
  output logic         set_frequency,
  output logic         set_slope,
  output logic         set_amplitude,
  output logic         realign,
  output logic         set_time,
  output logic         segment,
  output logic         command,
  output logic         write_epoch,
  output logic         write_delay,
  output logic         write_status_clear
);

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_LINK = 2'd1;
  localparam logic [1:0] KIND_SEGMENT = 2'd2;
  localparam logic [1:0] KIND_WRITE = 2'd3;

  localparam logic [3:0] OPCODE_FREQUENCY = 4'd1;
  localparam logic [3:0] OPCODE_SLOPE = 4'd2;
  localparam logic [3:0] OPCODE_AMPLITUDE = 4'd3;
  localparam logic [3:0] OPCODE_REALIGN = 4'd4;
  localparam logic [3:0] OPCODE_SET_TIME = 4'd7;

  localparam logic [3:0] REGISTER_EPOCH = 4'd0;
  localparam logic [3:0] REGISTER_DELAY = 4'd1;
  localparam logic [3:0] REGISTER_STATUS_CLEAR = 4'd2;

  // CHAIN REGISTER
  logic [1:0]   kind;
  logic [127:0] payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= KIND_IDLE;
    end else begin
      kind <= chain_in[129:128];
    end
  end

  always_ff @(posedge clk) begin
    payload <= chain_in[127:0];
  end

  assign chain_out = {kind, payload};

  // DECODE
  logic [3:0] opcode;
  logic [3:0] channel_mask;
  logic [3:0] write_mask;
  logic [3:0] write_register;
  logic       link_selected;
  logic       segment_selected;
  logic       write_selected;

  assign opcode = payload[63:60];
  assign channel_mask = payload[59:56];
  assign write_mask = payload[71:68];
  assign write_register = payload[67:64];

  assign link_selected = kind == KIND_LINK && channel_mask[position];
  assign segment_selected = kind == KIND_SEGMENT && payload[63:62] == position;
  assign write_selected = kind == KIND_WRITE && write_mask[position];

  assign set_frequency = link_selected && opcode == OPCODE_FREQUENCY;
  assign set_slope = link_selected && opcode == OPCODE_SLOPE;
  assign set_amplitude = link_selected && opcode == OPCODE_AMPLITUDE;
  assign realign = link_selected && opcode == OPCODE_REALIGN;
  assign set_time = kind == KIND_LINK && opcode == OPCODE_SET_TIME;

  assign segment = segment_selected && !payload[61];
  assign command = segment_selected && payload[61];

  assign write_epoch = write_selected && write_register == REGISTER_EPOCH;
  assign write_delay = write_selected && write_register == REGISTER_DELAY;
  assign write_status_clear = write_selected && write_register == REGISTER_STATUS_CLEAR;

  assign timestamp = payload[127:64];
  assign data = payload[63:0];

endmodule

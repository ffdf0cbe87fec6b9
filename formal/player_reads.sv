// The four ramp players on free inputs from reset, each checked never to read its SRAM in two cycles in a row.
module player_reads (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [63:0]        time_count,
  input  logic [63:0]        time_ahead,
  input  logic               link_word,
  input  logic [63:0]        message_stamp,
  input  logic [3:0]         message_opcode,
  input  logic [3:0]         message_mask,
  input  logic [7:0]         message_address,
  input  logic [3:0][63:0]   read_data,
  input  logic [3:0]         request_granted,
  input  logic [3:0]         overrun_clear
);

  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_player
    logic         read_valid;
    logic [7:0]   read_address;
    logic         request_valid;
    logic         request_command;
    logic [111:0] request_payload;
    logic         overrun;
    logic         read_kept;

    ramp_player #(
      .CHANNEL (channel)
    ) u_player (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .time_count      (time_count),
      .time_ahead      (time_ahead),
      .link_word       (link_word),
      .message_stamp   (message_stamp),
      .message_opcode  (message_opcode),
      .message_mask    (message_mask),
      .message_address (message_address),
      .ramp_hold       (1'b0),
      .active          (),
      .read_valid      (read_valid),
      .read_address    (read_address),
      .read_data       (read_data[channel]),
      .sram_reading    (1'b0),
      .request_valid   (request_valid),
      .request_command (request_command),
      .request_payload (request_payload),
      .request_granted (request_granted[channel]),
      .overrun         (overrun),
      .overrun_clear   (overrun_clear[channel])
    );

    read_rule u_read_rule (
      .clk  (clk),
      .read (read_valid),
      .kept (read_kept)
    );

    always_comb begin
      reads_apart: assert (read_kept);
    end
  end

endmodule

// Ramp SRAM with its read data register, shared by the player and the register file.
module sram_wrapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        player_read,
  input  logic [7:0]  player_address,
  input  logic        host_valid,
  input  logic        host_write,
  input  logic [7:0]  host_address,
  input  logic [63:0] host_data,
  output logic        host_granted,
  output logic        host_reading,     // a host read is served in this cycle
  output logic [63:0] read_data
);

  // PORT SHARING
  // The player's read wins, and the host access waits for a free cycle.
  logic       memory_enable;
  logic       write_enable;
  logic       read_enable;
  logic [7:0] address;

  assign host_granted = host_valid && !player_read;
  assign host_reading = host_granted && !host_write;
  assign memory_enable = player_read || host_valid;
  assign write_enable = host_granted && host_write;
  assign read_enable = player_read || (host_valid && !host_write);
  assign address = player_read ? player_address : host_address;

  // MACRO
  logic [63:0] memory_data;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_memory (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (host_data),
    .A_DLY       (1'b1),
    .A_DOUT      (memory_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ DATA REGISTER
  // Loaded every cycle with no logic in front, because the read access
  // leaves no room in its cycle. The macro holds its output between reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= memory_data;
    end
  end

  // The ports are those of the 512-word wrapper, whose read data register
  // has a clock gate.
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

endmodule

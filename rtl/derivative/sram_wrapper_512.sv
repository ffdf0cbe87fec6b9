// 512-word ramp SRAM with its two-cycle read data register, shared by the player, the register file and the self-test.
module sram_wrapper_512 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        player_read,
  input  logic [8:0]  player_address,
  input  logic        host_valid,
  input  logic        host_write,
  input  logic [8:0]  host_address,
  input  logic [63:0] host_data,
  output logic        host_granted,
  output logic        host_reading,     // a host read is served in this cycle
  input  logic        bist_enable,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic [63:0] bist_data,
  input  logic [63:0] bist_mask,
  output logic [63:0] read_data
);

  // PORT SHARING
  // The player's read wins, and the host access waits for a free cycle. The
  // cycle after any read is not free: it is the read's gap. The player
  // issues no read into the gap of a host read, and its own reads are five
  // cycles apart, so a player read never falls into a gap.
  logic       read_gap;
  logic       host_ready;                // the host may take the cycle unless the player reads
  logic       memory_enable;
  logic       write_enable;
  logic       read_enable;
  logic [8:0] address;

  assign host_ready = host_valid && !read_gap;
  assign host_granted = host_ready && !player_read;
  assign host_reading = host_granted && !host_write;
  assign memory_enable = player_read || host_ready;
  assign write_enable = host_granted && host_write;
  assign read_enable = player_read || (host_ready && !host_write);
  assign address = player_read ? player_address : host_address;

  // SCAN ISOLATION
  // Neither port group reaches the array in shift or capture, so a scan
  // test leaves the ramp tables as they are.
  logic functional_enable;
  logic bist_memory_enable;
  logic bist_port_enable;

  assign functional_enable = memory_enable && !scan_mode;
  assign bist_memory_enable = bist_valid && !scan_mode;
  assign bist_port_enable = bist_enable && !scan_mode;

  // MACRO
  logic [63:0] memory_data;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_memory (
    .A_CLK       (clk),
    .A_MEN       (functional_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (host_data),
    .A_DLY       (1'b1),
    .A_DOUT      (memory_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_port_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (!bist_write),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (bist_mask)
  );

  // READ TIMING
  // The macro's output is not settled one cycle after the read at the slow
  // corner, so the read data register loads at the second edge after it.
  // The path from A_DOUT is a two-cycle path in the constraints. read_gap
  // marks the cycle after a read of either port group and read_load the
  // cycle whose closing edge loads the register.
  logic read_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gap <= 1'b0;
      read_load <= 1'b0;
    end else begin
      read_gap <= (functional_enable && read_enable) || (bist_memory_enable && !bist_write);
      read_load <= read_gap;
    end
  end

  // GATES IN RESET
  // The gate is open while the reset is asserted. The reset synchronizer
  // can power up low, and the register would then see neither a reset edge
  // nor a clock edge and keep its power-up value in simulation.
  logic in_reset;

  assign in_reset = !rst_n;

  // READ DATA CLOCK
  // Closed in scan capture, so the register keeps its shifted value.
  logic read_data_clk;

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      ((read_load || in_reset) && !scan_mode),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  // READ DATA REGISTER
  // No logic in front, because the read access leaves no room in its two
  // cycles. The register holds its word until the next read's load.
  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= memory_data;
    end
  end

endmodule

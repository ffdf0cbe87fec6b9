// Body of both tops: link interface, time base, ramp players, register file and the tile row.

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // A transfer that waits for the last acknowledge to fall can be cut by
  // presetn in its first access cycle and still has to raise its request.
  // The wait lasts up to two pclk cycles, so presetn takes a third stage to
  // reach the APB side after that request.
  reset_sync #(
    .STAGES (3)
  ) u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // LINK RECEIVER
  logic         message_valid;
  logic [127:0] message_data;

  link_rx u_link_rx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .link_valid    (link_valid),
    .link_data     (link_data),
    .link_ready    (link_ready),
    .message_valid (message_valid),
    .message_data  (message_data)
  );

  // CHAIN HEAD
  logic         segment_valid;
  logic [127:0] segment_payload;
  logic         segment_taken;
  logic         register_valid;
  logic [71:0]  register_payload;
  logic         register_taken;
  logic [129:0] chain_head;

  chain_merge u_chain_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .link_valid       (message_valid),
    .link_data        (message_data),
    .segment_valid    (segment_valid),
    .segment_payload  (segment_payload),
    .segment_taken    (segment_taken),
    .register_valid   (register_valid),
    .register_payload (register_payload),
    .register_taken   (register_taken),
    .chain_head       (chain_head)
  );

  logic                         link_word;
  logic [63:0]                  message_stamp;
  logic [3:0]                   message_opcode;
  logic [3:0]                   message_mask;
  logic [RAMP_ADDRESS_BITS-1:0] message_address;

  assign link_word = (chain_head[129:128] == 2'd1);
  assign message_stamp = chain_head[127:64];
  assign message_opcode = chain_head[63:60];
  assign message_mask = chain_head[59:56];
  assign message_address = chain_head[RAMP_ADDRESS_BITS-1:0];

  // TIME BASE
  logic [63:0] time_count;
  logic [63:0] time_ahead;
  logic [15:0] unknown_count;
  logic        unknown_clear;

  time_base u_time_base (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .chain_kind    (chain_head[129:128]),
    .chain_stamp   (message_stamp),
    .chain_opcode  (message_opcode),
    .unknown_clear (unknown_clear),
    .time_count    (time_count),
    .time_ahead    (time_ahead),
    .unknown_count (unknown_count)
  );

  // RAMP PLAYERS AND SRAMS
  logic [3:0]                        player_read;
  logic [3:0][RAMP_ADDRESS_BITS-1:0] player_address;
  logic [3:0][63:0]                  sram_read_data;
  logic [3:0]                        request_valid;
  logic [3:0]                        request_command;
  logic [3:0][111:0]                 request_payload;
  logic [3:0]                        request_granted;
  logic [3:0]                        player_overrun;
  logic [3:0]                        player_clear;
  logic [3:0]                        sram_valid;
  logic                              sram_write;
  logic [RAMP_ADDRESS_BITS-1:0]      sram_address;
  logic [63:0]                       sram_data;
  logic [3:0]                        sram_granted;
  logic [3:0]                        sram_reading;
  logic                              ramp_hold;
  logic [3:0]                        player_active;
  logic                              bist_enable;
  logic                              bist_valid;
  logic                              bist_write;
  logic [RAMP_ADDRESS_BITS-1:0]      bist_address;
  logic [3:0][63:0]                  bist_data;
  logic [3:0][63:0]                  bist_mask;

  ramp_player #(
    .CHANNEL      (0),
    .ADDRESS_BITS (RAMP_ADDRESS_BITS),
    .READ_CYCLES  (SRAM_READ_CYCLES)
  ) u_player0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .time_count      (time_count),
    .time_ahead      (time_ahead),
    .link_word       (link_word),
    .message_stamp   (message_stamp),
    .message_opcode  (message_opcode),
    .message_mask    (message_mask),
    .message_address (message_address),
    .ramp_hold       (ramp_hold),
    .active          (player_active[0]),
    .read_valid      (player_read[0]),
    .read_address    (player_address[0]),
    .read_data       (sram_read_data[0]),
    .sram_reading    (sram_reading[0]),
    .request_valid   (request_valid[0]),
    .request_command (request_command[0]),
    .request_payload (request_payload[0]),
    .request_granted (request_granted[0]),
    .overrun         (player_overrun[0]),
    .overrun_clear   (player_clear[0])
  );

  ramp_player #(
    .CHANNEL      (1),
    .ADDRESS_BITS (RAMP_ADDRESS_BITS),
    .READ_CYCLES  (SRAM_READ_CYCLES)
  ) u_player1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .time_count      (time_count),
    .time_ahead      (time_ahead),
    .link_word       (link_word),
    .message_stamp   (message_stamp),
    .message_opcode  (message_opcode),
    .message_mask    (message_mask),
    .message_address (message_address),
    .ramp_hold       (ramp_hold),
    .active          (player_active[1]),
    .read_valid      (player_read[1]),
    .read_address    (player_address[1]),
    .read_data       (sram_read_data[1]),
    .sram_reading    (sram_reading[1]),
    .request_valid   (request_valid[1]),
    .request_command (request_command[1]),
    .request_payload (request_payload[1]),
    .request_granted (request_granted[1]),
    .overrun         (player_overrun[1]),
    .overrun_clear   (player_clear[1])
  );

  ramp_player #(
    .CHANNEL      (2),
    .ADDRESS_BITS (RAMP_ADDRESS_BITS),
    .READ_CYCLES  (SRAM_READ_CYCLES)
  ) u_player2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .time_count      (time_count),
    .time_ahead      (time_ahead),
    .link_word       (link_word),
    .message_stamp   (message_stamp),
    .message_opcode  (message_opcode),
    .message_mask    (message_mask),
    .message_address (message_address),
    .ramp_hold       (ramp_hold),
    .active          (player_active[2]),
    .read_valid      (player_read[2]),
    .read_address    (player_address[2]),
    .read_data       (sram_read_data[2]),
    .sram_reading    (sram_reading[2]),
    .request_valid   (request_valid[2]),
    .request_command (request_command[2]),
    .request_payload (request_payload[2]),
    .request_granted (request_granted[2]),
    .overrun         (player_overrun[2]),
    .overrun_clear   (player_clear[2])
  );

  ramp_player #(
    .CHANNEL      (3),
    .ADDRESS_BITS (RAMP_ADDRESS_BITS),
    .READ_CYCLES  (SRAM_READ_CYCLES)
  ) u_player3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .time_count      (time_count),
    .time_ahead      (time_ahead),
    .link_word       (link_word),
    .message_stamp   (message_stamp),
    .message_opcode  (message_opcode),
    .message_mask    (message_mask),
    .message_address (message_address),
    .ramp_hold       (ramp_hold),
    .active          (player_active[3]),
    .read_valid      (player_read[3]),
    .read_address    (player_address[3]),
    .read_data       (sram_read_data[3]),
    .sram_reading    (sram_reading[3]),
    .request_valid   (request_valid[3]),
    .request_command (request_command[3]),
    .request_payload (request_payload[3]),
    .request_granted (request_granted[3]),
    .overrun         (player_overrun[3]),
    .overrun_clear   (player_clear[3])
  );

  `BICSKE_SRAM_WRAPPER u_sram0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .player_read    (player_read[0]),
    .player_address (player_address[0]),
    .host_valid     (sram_valid[0]),
    .host_write     (sram_write),
    .host_address   (sram_address),
    .host_data      (sram_data),
    .host_granted   (sram_granted[0]),
    .host_reading   (sram_reading[0]),
    .bist_enable    (bist_enable),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data[0]),
    .bist_mask      (bist_mask[0]),
    .read_data      (sram_read_data[0])
  );

  `BICSKE_SRAM_WRAPPER u_sram1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .player_read    (player_read[1]),
    .player_address (player_address[1]),
    .host_valid     (sram_valid[1]),
    .host_write     (sram_write),
    .host_address   (sram_address),
    .host_data      (sram_data),
    .host_granted   (sram_granted[1]),
    .host_reading   (sram_reading[1]),
    .bist_enable    (bist_enable),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data[1]),
    .bist_mask      (bist_mask[1]),
    .read_data      (sram_read_data[1])
  );

  `BICSKE_SRAM_WRAPPER u_sram2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .player_read    (player_read[2]),
    .player_address (player_address[2]),
    .host_valid     (sram_valid[2]),
    .host_write     (sram_write),
    .host_address   (sram_address),
    .host_data      (sram_data),
    .host_granted   (sram_granted[2]),
    .host_reading   (sram_reading[2]),
    .bist_enable    (bist_enable),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data[2]),
    .bist_mask      (bist_mask[2]),
    .read_data      (sram_read_data[2])
  );

  `BICSKE_SRAM_WRAPPER u_sram3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .player_read    (player_read[3]),
    .player_address (player_address[3]),
    .host_valid     (sram_valid[3]),
    .host_write     (sram_write),
    .host_address   (sram_address),
    .host_data      (sram_data),
    .host_granted   (sram_granted[3]),
    .host_reading   (sram_reading[3]),
    .bist_enable    (bist_enable),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data[3]),
    .bist_mask      (bist_mask[3]),
    .read_data      (sram_read_data[3])
  );

  segment_arbiter u_segment_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request_valid   (request_valid),
    .request_command (request_command),
    .request_payload (request_payload),
    .request_granted (request_granted),
    .segment_valid   (segment_valid),
    .segment_payload (segment_payload),
    .segment_taken   (segment_taken)
  );

  // REGISTER FILE
  logic        request;
  logic        acknowledge;
  logic        core_busy;
  logic [15:2] held_address;
  logic [31:0] held_write_data;
  logic        held_write;
  logic [31:0] core_read_data;
  logic [3:0]  dac_enable;
  logic        offset_binary;
  logic [3:0][3:0] tile_status;
  logic        bist_start;
  logic        bist_table_write;
  logic        bist_status_write;
  logic        bist_window_refused;
  logic        bist_busy;
  logic [8:0]  bist_status;
  logic        bist_table_state;
  logic [3:0][RAMP_ADDRESS_BITS-1:0] bist_fail_address;
  logic [3:0][63:0] bist_fail_bits;

  apb_regs #(
    .ADDRESS_BITS (RAMP_ADDRESS_BITS),
    .IDENTIFIER   (IDENTIFIER)
  ) u_apb_regs (
    .pclk            (pclk),
    .presetn         (apb_rst_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_reset_n    (core_rst_n),
    .request         (request),
    .acknowledge     (acknowledge),
    .core_busy       (core_busy),
    .held_address    (held_address),
    .held_write_data (held_write_data),
    .held_write      (held_write),
    .core_read_data  (core_read_data)
  );

  core_regs #(
    .ADDRESS_BITS (RAMP_ADDRESS_BITS),
    .READ_CYCLES  (SRAM_READ_CYCLES)
  ) u_core_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .request          (request),
    .acknowledge      (acknowledge),
    .busy             (core_busy),
    .held_address     (held_address),
    .held_write_data  (held_write_data),
    .held_write       (held_write),
    .read_data        (core_read_data),
    .register_valid   (register_valid),
    .register_payload (register_payload),
    .register_taken   (register_taken),
    .tile_status      (tile_status),
    .player_overrun   (player_overrun),
    .player_clear     (player_clear),
    .unknown_count    (unknown_count),
    .unknown_clear    (unknown_clear),
    .time_count       (time_count),
    .sram_valid       (sram_valid),
    .sram_write       (sram_write),
    .sram_address     (sram_address),
    .sram_data        (sram_data),
    .sram_granted     (sram_granted),
    .sram_read_data   (sram_read_data),
    .dac_enable       (dac_enable),
    .offset_binary    (offset_binary),
    .bist_start          (bist_start),
    .bist_table_write    (bist_table_write),
    .bist_status_write   (bist_status_write),
    .bist_window_refused (bist_window_refused),
    .bist_busy           (bist_busy),
    .bist_status         (bist_status),
    .bist_table_state    (bist_table_state),
    .bist_fail_address   (bist_fail_address),
    .bist_fail_bits      (bist_fail_bits)
  );

  // MEMORY SELF-TEST
  mbist #(
    .ADDRESS_BITS (RAMP_ADDRESS_BITS),
    .READ_CYCLES  (SRAM_READ_CYCLES)
  ) u_mbist (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .start_request      (bist_start),
    .link_word          (link_word),
    .message_opcode     (message_opcode),
    .message_mask       (message_mask),
    .player_active      (player_active),
    .ramp_hold          (ramp_hold),
    .table_write        (bist_table_write),
    .status_write       (bist_status_write),
    .write_data         (held_write_data[8:0]),
    .window_refused_set (bist_window_refused),
    .busy               (bist_busy),
    .status             (bist_status),
    .table_state        (bist_table_state),
    .fail_address       (bist_fail_address),
    .fail_bits          (bist_fail_bits),
    .bist_enable        (bist_enable),
    .bist_valid         (bist_valid),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_mask          (bist_mask),
    .read_data          (sram_read_data)
  );

  // TILE ROW
  logic [3:0][129:0] chain_out;
  logic [3:0][31:0]  tile_samples;
  logic [3:0][3:0]   tile_scan_out;

  dds_tile u_tile0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .position  (2'd0),
    .chain_in  (chain_head),
    .chain_out (chain_out[0]),
    .dac_data  (tile_samples[0]),
    .status    (tile_status[0]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (4'd0),
    .scan_out  (tile_scan_out[0])
  );

  dds_tile u_tile1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .position  (2'd1),
    .chain_in  (chain_out[0]),
    .chain_out (chain_out[1]),
    .dac_data  (tile_samples[1]),
    .status    (tile_status[1]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (4'd0),
    .scan_out  (tile_scan_out[1])
  );

  dds_tile u_tile2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .position  (2'd2),
    .chain_in  (chain_out[1]),
    .chain_out (chain_out[2]),
    .dac_data  (tile_samples[2]),
    .status    (tile_status[2]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (4'd0),
    .scan_out  (tile_scan_out[2])
  );

  dds_tile u_tile3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .position  (2'd3),
    .chain_in  (chain_out[2]),
    .chain_out (chain_out[3]),
    .dac_data  (tile_samples[3]),
    .status    (tile_status[3]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (4'd0),
    .scan_out  (tile_scan_out[3])
  );

  // DAC OUTPUT
  dac_out u_dac_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .tile_samples (tile_samples),
    .dac_enable    (dac_enable),
    .offset_binary (offset_binary),
    .dac_data      (dac_data)
  );

  // SCAN
  // The chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = 5'd0;

  // The chain ends at the east edge of tile 3
  logic unused_signals;
  assign unused_signals = ^{scan_in, tile_scan_out, chain_out[3]};

// One ramp player, its SRAM wrapper, the core side of the register file and the self-test on free inputs.
module bist_enable #(
  parameter int ADDRESS_BITS = 9,
  parameter int READ_CYCLES = 2,
  parameter int WORDS = 2 ** ADDRESS_BITS,     // words the self-test runs over
  parameter bit INVARIANTS = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [63:0]                  time_count,
  input  logic [63:0]                  time_ahead,
  input  logic                         link_word,
  input  logic [63:0]                  message_stamp,
  input  logic [3:0]                   message_opcode,
  input  logic [3:0]                   message_mask,
  input  logic [ADDRESS_BITS-1:0]      message_address,
  input  logic                         request_granted,
  input  logic                         overrun_clear,
  input  logic                         request,
  input  logic [15:2]                  held_address,
  input  logic [31:0]                  held_write_data,
  input  logic                         held_write,
  input  logic                         register_taken,
  input  logic [3:0][3:0]              tile_status,
  input  logic [3:0]                   player_overrun,
  input  logic [15:0]                  unknown_count,
  input  logic [3:1]                   other_granted,     // the SRAMs of the other windows
  input  logic [3:1][63:0]             other_read_data,
  input  logic [3:1]                   other_active,      // the other players
  input  logic [63:0]                  memory_word        // SRAM output
);

  // PLAYER
  logic                    player_read;
  logic [ADDRESS_BITS-1:0] player_address;
  logic [63:0]             read_data;
  logic                    host_reading;
  logic                    request_valid;
  logic                    request_command;
  logic [111:0]            request_payload;
  logic                    overrun;
  logic                    ramp_hold;
  logic                    player_active;

  ramp_player #(
    .CHANNEL      (0),
    .ADDRESS_BITS (ADDRESS_BITS),
    .READ_CYCLES  (READ_CYCLES)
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
    .ramp_hold       (ramp_hold),
    .active          (player_active),
    .read_valid      (player_read),
    .read_address    (player_address),
    .read_data       (read_data),
    .sram_reading    (host_reading),
    .request_valid   (request_valid),
    .request_command (request_command),
    .request_payload (request_payload),
    .request_granted (request_granted),
    .overrun         (overrun),
    .overrun_clear   (overrun_clear)
  );

  // SRAM
  logic [3:0]              sram_valid;
  logic                    sram_write;
  logic [ADDRESS_BITS-1:0] sram_address;
  logic [63:0]             sram_data;
  logic                    host_granted;
  logic                    bist_enable;
  logic                    bist_valid;
  logic                    bist_write;
  logic [ADDRESS_BITS-1:0] bist_address;
  logic [3:0][63:0]        bist_data;
  logic [3:0][63:0]        bist_mask;

  if (READ_CYCLES == 1) begin : g_sram
    sram_wrapper u_sram (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .scan_mode      (1'b0),
      .player_read    (player_read),
      .player_address (player_address),
      .host_valid     (sram_valid[0]),
      .host_write     (sram_write),
      .host_address   (sram_address),
      .host_data      (sram_data),
      .host_granted   (host_granted),
      .host_reading   (host_reading),
      .bist_enable    (bist_enable),
      .bist_valid     (bist_valid),
      .bist_write     (bist_write),
      .bist_address   (bist_address),
      .bist_data      (bist_data[0]),
      .bist_mask      (bist_mask[0]),
      .read_data      (read_data)
    );
  end else begin : g_sram
    sram_wrapper_512 u_sram (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .scan_mode      (1'b0),
      .player_read    (player_read),
      .player_address (player_address),
      .host_valid     (sram_valid[0]),
      .host_write     (sram_write),
      .host_address   (sram_address),
      .host_data      (sram_data),
      .host_granted   (host_granted),
      .host_reading   (host_reading),
      .bist_enable    (bist_enable),
      .bist_valid     (bist_valid),
      .bist_write     (bist_write),
      .bist_address   (bist_address),
      .bist_data      (bist_data[0]),
      .bist_mask      (bist_mask[0]),
      .read_data      (read_data)
    );
  end

  // REGISTER FILE
  logic                               acknowledge;
  logic                               busy;
  logic [31:0]                        core_read_data;
  logic                               register_valid;
  logic [71:0]                        register_payload;
  logic [3:0]                         player_clear;
  logic                               unknown_clear;
  logic [3:0]                         dac_enable;
  logic                               offset_binary;
  logic                               bist_start;
  logic                               bist_table_write;
  logic                               bist_status_write;
  logic                               bist_window_refused;
  logic                               bist_busy;
  logic [8:0]                         bist_status;
  logic                               bist_table_state;
  logic [3:0][ADDRESS_BITS-1:0]       bist_fail_address;
  logic [3:0][63:0]                   bist_fail_bits;

  core_regs #(
    .ADDRESS_BITS (ADDRESS_BITS),
    .READ_CYCLES  (READ_CYCLES)
  ) u_core_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .request             (request),
    .acknowledge         (acknowledge),
    .busy                (busy),
    .held_address        (held_address),
    .held_write_data     (held_write_data),
    .held_write          (held_write),
    .read_data           (core_read_data),
    .register_valid      (register_valid),
    .register_payload    (register_payload),
    .register_taken      (register_taken),
    .tile_status         (tile_status),
    .player_overrun      (player_overrun),
    .player_clear        (player_clear),
    .unknown_count       (unknown_count),
    .unknown_clear       (unknown_clear),
    .time_count          (time_count),
    .sram_valid          (sram_valid),
    .sram_write          (sram_write),
    .sram_address        (sram_address),
    .sram_data           (sram_data),
    .sram_granted        ({other_granted, host_granted}),
    .sram_read_data      ({other_read_data, read_data}),
    .dac_enable          (dac_enable),
    .offset_binary       (offset_binary),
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

  // SELF-TEST
  mbist #(
    .ADDRESS_BITS (ADDRESS_BITS),
    .READ_CYCLES  (READ_CYCLES),
    .WORDS        (WORDS)
  ) u_mbist (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .start_request      (bist_start),
    .link_word          (link_word),
    .message_opcode     (message_opcode),
    .message_mask       (message_mask),
    .player_active      ({other_active, player_active}),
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
    .read_data          ({other_read_data, read_data})
  );

  // SRAM PINS
  logic enable_pin;
  logic access_pin;

  assign enable_pin = g_sram.u_sram.u_memory.A_BIST_EN;
  assign access_pin = g_sram.u_sram.u_memory.A_MEN || g_sram.u_sram.u_memory.A_BIST_MEN;
  assign g_sram.u_sram.u_memory.A_DOUT = memory_word;

  // INPUTS
  // The core starts in reset.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // IDLE RULE
  // Where A_BIST_EN changes between two cycles, out of reset, neither port
  // group is enabled in either of them. A core reset clears the enable at
  // once, the rule's one exception.
  logic enable_last;
  logic access_last;
  logic reset_last;

  always_ff @(posedge clk) begin
    enable_last <= enable_pin;
    access_last <= access_pin;
    reset_last <= !rst_n;
  end

  always_comb begin
    if (!first_cycle && rst_n && !reset_last && (enable_pin != enable_last)) begin
      idle_around_enable: assert (!access_pin && !access_last);
    end
  end

  // START AND RAMP STARTS
  // An accepted start and a ramp start that a player takes never meet in one
  // cycle, and no player takes a ramp start while HELD is set.
  logic start_taken;

  assign start_taken = u_player.arrival && (message_opcode == 4'd5);

  always_comb begin
    if (rst_n) begin
      start_apart: assert (!(u_mbist.accept && start_taken));
      held_drops_starts: assert (!(u_mbist.held && start_taken));
    end
  end

  // TABLE RELEASE
  // HELD falls only at a TABLE_STATE write of 0 out of a run with
  // WINDOW_REFUSED clear.
  logic held_last;
  logic busy_last;
  logic window_refused_last;

  always_ff @(posedge clk) begin
    held_last <= u_mbist.held;
    busy_last <= bist_busy;
    window_refused_last <= u_mbist.window_refused;
  end

  always_comb begin
    if (!first_cycle && rst_n && !reset_last && held_last && !u_mbist.held) begin
      held_released_when_clean: assert (!busy_last && !window_refused_last);
    end
  end

  // INVARIANTS
  // The self-test's enable follows its phase, and while a run goes on the
  // player holds no ramp start and reads nothing and the register file
  // serves no SRAM window.
  if (INVARIANTS) begin : g_invariants
    always_comb begin
      if (rst_n) begin
        phase_known: assert (u_mbist.phase <= 3'd5);
        enable_in_phase: assert (u_mbist.bist_enable == ((u_mbist.phase >= 3'd2) && (u_mbist.phase <= 3'd4)));
        gap_in_run: assert (!u_mbist.gap || (u_mbist.phase == 3'd3));
        register_file_sram_state: assert ((u_core_regs.state == 3'd2) == (sram_valid != 4'd0));
        if (bist_busy) begin
          no_start_waiting: assert (!(u_player.slot_valid[0] && u_player.slot_start[0]) &&
                                    !(u_player.slot_valid[1] && u_player.slot_start[1]));
          no_ramp_running: assert (!u_player.run_active || u_player.run_last);
          no_player_read: assert (!u_player.read_busy && !u_player.regular_valid);
          no_window_access: assert ((u_core_regs.state != 3'd2) && (u_core_regs.state != 3'd3) && (u_core_regs.state != 3'd4));
        end
      end
    end
  end

  // REACH
  always_comb begin
    if (!first_cycle && rst_n && !reset_last) begin
      enable_rises: cover (enable_pin && !enable_last);
      start_refused_for_ramp: cover (bist_start && u_mbist.ramp_start && !bist_busy && (player_active == 1'b0));
      start_dropped_while_held: cover (u_mbist.held && u_mbist.ramp_start && message_mask[0]);
      tables_released: cover (held_last && !u_mbist.held);
      window_refused: cover (bist_window_refused);
    end
  end

endmodule

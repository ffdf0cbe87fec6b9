// Two register files with their four SRAM wrappers on the same inputs, the second carrying a mutant, compared from reset.
module register_file_miter #(
  parameter int QUIET_CYCLES = 6,
  parameter bit REGISTER_CHECKS = 1,
  parameter bit BUSY_COMPARED = 1,    // 0 leaves the busy flag out, for a mutant of it
  parameter int ADDRESS_BITS = 8,
  parameter int READ_CYCLES = 1,
  parameter bit BUSY_RULE = 0         // 1 takes the held values as kept while the core is busy
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,
  input  logic [15:2]      held_address,
  input  logic [31:0]      held_write_data,
  input  logic             held_write,
  input  logic             register_taken,
  input  logic [3:0][3:0]  tile_status,
  input  logic [3:0]       player_overrun,
  input  logic [15:0]      unknown_count,
  input  logic [63:0]      time_count,
  input  logic [3:0]       player_read,
  input  logic [3:0][ADDRESS_BITS-1:0] player_address,
  input  logic [3:0][63:0] memory_data         // what each SRAM drives on A_DOUT
);

  // UNITS
  logic             original_acknowledge;
  logic             original_busy;
  logic [31:0]      original_read_data;
  logic             original_register_valid;
  logic [71:0]      original_register_payload;
  logic [3:0]       original_player_clear;
  logic             original_unknown_clear;
  logic [3:0]       original_sram_valid;
  logic             original_sram_write;
  logic [ADDRESS_BITS-1:0] original_sram_address;
  logic [63:0]      original_sram_data;
  logic [3:0]       original_sram_granted;
  logic [3:0][63:0] original_sram_read_data;
  logic [3:0]       original_dac_enable;
  logic             original_offset_binary;

  logic             mutant_acknowledge;
  logic             mutant_busy;
  logic [31:0]      mutant_read_data;
  logic             mutant_register_valid;
  logic [71:0]      mutant_register_payload;
  logic [3:0]       mutant_player_clear;
  logic             mutant_unknown_clear;
  logic [3:0]       mutant_sram_valid;
  logic             mutant_sram_write;
  logic [ADDRESS_BITS-1:0] mutant_sram_address;
  logic [63:0]      mutant_sram_data;
  logic [3:0]       mutant_sram_granted;
  logic [3:0][63:0] mutant_sram_read_data;
  logic [3:0]       mutant_dac_enable;
  logic             mutant_offset_binary;

  core_regs #(
    .ADDRESS_BITS (ADDRESS_BITS),
    .READ_CYCLES  (READ_CYCLES)
  ) original (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .request          (request),
    .acknowledge      (original_acknowledge),
    .busy             (original_busy),
    .held_address     (held_address),
    .held_write_data  (held_write_data),
    .held_write       (held_write),
    .read_data        (original_read_data),
    .register_valid   (original_register_valid),
    .register_payload (original_register_payload),
    .register_taken   (register_taken),
    .tile_status      (tile_status),
    .player_overrun   (player_overrun),
    .player_clear     (original_player_clear),
    .unknown_count    (unknown_count),
    .unknown_clear    (original_unknown_clear),
    .time_count       (time_count),
    .sram_valid       (original_sram_valid),
    .sram_write       (original_sram_write),
    .sram_address     (original_sram_address),
    .sram_data        (original_sram_data),
    .sram_granted     (original_sram_granted),
    .sram_read_data   (original_sram_read_data),
    .dac_enable       (original_dac_enable),
    .offset_binary    (original_offset_binary),
    .bist_start          (),
    .bist_table_write    (),
    .bist_status_write   (),
    .bist_window_refused (),
    .bist_busy           (1'b0),
    .bist_status         (9'd0),
    .bist_table_state    (1'b0),
    .bist_fail_address   ('0),
    .bist_fail_bits      ('0)
  );

  core_regs_mutant #(
    .ADDRESS_BITS (ADDRESS_BITS),
    .READ_CYCLES  (READ_CYCLES)
  ) mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .request          (request),
    .acknowledge      (mutant_acknowledge),
    .busy             (mutant_busy),
    .held_address     (held_address),
    .held_write_data  (held_write_data),
    .held_write       (held_write),
    .read_data        (mutant_read_data),
    .register_valid   (mutant_register_valid),
    .register_payload (mutant_register_payload),
    .register_taken   (register_taken),
    .tile_status      (tile_status),
    .player_overrun   (player_overrun),
    .player_clear     (mutant_player_clear),
    .unknown_count    (unknown_count),
    .unknown_clear    (mutant_unknown_clear),
    .time_count       (time_count),
    .sram_valid       (mutant_sram_valid),
    .sram_write       (mutant_sram_write),
    .sram_address     (mutant_sram_address),
    .sram_data        (mutant_sram_data),
    .sram_granted     (mutant_sram_granted),
    .sram_read_data   (mutant_sram_read_data),
    .dac_enable       (mutant_dac_enable),
    .offset_binary    (mutant_offset_binary),
    .bist_start          (),
    .bist_table_write    (),
    .bist_status_write   (),
    .bist_window_refused (),
    .bist_busy           (1'b0),
    .bist_status         (9'd0),
    .bist_table_state    (1'b0),
    .bist_fail_address   ('0),
    .bist_fail_bits      ('0)
  );

  // SRAMS
  // Both wrappers of an SRAM see the same read data. The proof shows that
  // both drive the same pins at every edge where the SRAM is enabled, so the
  // two SRAMs would hold the same words and give the same data. The players
  // of the one-cycle SRAMs never read in two cycles in a row, and those of
  // the two-cycle SRAMs read freely.
  for (genvar index = 0; index < 4; index++) begin : g_sram
    if (READ_CYCLES == 1) begin : g_wrapper
      sram_wrapper original_sram (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .player_read    (player_read[index]),
        .player_address (player_address[index]),
        .host_valid     (original_sram_valid[index]),
        .host_write     (original_sram_write),
        .host_address   (original_sram_address),
        .host_data      (original_sram_data),
        .host_granted   (original_sram_granted[index]),
        .host_reading   (),
        .bist_enable    (1'b0),
        .bist_valid     (1'b0),
        .bist_write     (1'b0),
        .bist_address   ('0),
        .bist_data      ('0),
        .bist_mask      ('0),
        .read_data      (original_sram_read_data[index])
      );

      sram_wrapper mutant_sram (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .player_read    (player_read[index]),
        .player_address (player_address[index]),
        .host_valid     (mutant_sram_valid[index]),
        .host_write     (mutant_sram_write),
        .host_address   (mutant_sram_address),
        .host_data      (mutant_sram_data),
        .host_granted   (mutant_sram_granted[index]),
        .host_reading   (),
        .bist_enable    (1'b0),
        .bist_valid     (1'b0),
        .bist_write     (1'b0),
        .bist_address   ('0),
        .bist_data      ('0),
        .bist_mask      ('0),
        .read_data      (mutant_sram_read_data[index])
      );

      logic read_kept;

      read_rule u_read_rule (
        .clk  (clk),
        .read (player_read[index]),
        .kept (read_kept)
      );

      always_comb begin
        assume (read_kept);
      end
    end else begin : g_wrapper
      sram_wrapper_512 original_sram (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .player_read    (player_read[index]),
        .player_address (player_address[index]),
        .host_valid     (original_sram_valid[index]),
        .host_write     (original_sram_write),
        .host_address   (original_sram_address),
        .host_data      (original_sram_data),
        .host_granted   (original_sram_granted[index]),
        .host_reading   (),
        .bist_enable    (1'b0),
        .bist_valid     (1'b0),
        .bist_write     (1'b0),
        .bist_address   ('0),
        .bist_data      ('0),
        .bist_mask      ('0),
        .read_data      (original_sram_read_data[index])
      );

      sram_wrapper_512 mutant_sram (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .player_read    (player_read[index]),
        .player_address (player_address[index]),
        .host_valid     (mutant_sram_valid[index]),
        .host_write     (mutant_sram_write),
        .host_address   (mutant_sram_address),
        .host_data      (mutant_sram_data),
        .host_granted   (mutant_sram_granted[index]),
        .host_reading   (),
        .bist_enable    (1'b0),
        .bist_valid     (1'b0),
        .bist_write     (1'b0),
        .bist_address   ('0),
        .bist_data      ('0),
        .bist_mask      ('0),
        .read_data      (mutant_sram_read_data[index])
      );
    end

    assign g_wrapper.original_sram.u_memory.A_DOUT = memory_data[index];
    assign g_wrapper.mutant_sram.u_memory.A_DOUT = memory_data[index];

    always_comb begin
      sram_enable: assert (g_wrapper.mutant_sram.u_memory.A_MEN == g_wrapper.original_sram.u_memory.A_MEN);
      if (g_wrapper.original_sram.u_memory.A_MEN) begin
        sram_write_enable: assert (g_wrapper.mutant_sram.u_memory.A_WEN == g_wrapper.original_sram.u_memory.A_WEN);
        sram_read_enable: assert (g_wrapper.mutant_sram.u_memory.A_REN == g_wrapper.original_sram.u_memory.A_REN);
        sram_address: assert (g_wrapper.mutant_sram.u_memory.A_ADDR == g_wrapper.original_sram.u_memory.A_ADDR);
        sram_data: assert (g_wrapper.mutant_sram.u_memory.A_DIN == g_wrapper.original_sram.u_memory.A_DIN);
      end
    end
  end

  // INPUTS
  // The core starts in reset, the register without reset starts equal in
  // both, and the held values change only as the crossing proof shows.
  logic first_cycle = 1'b1;
  logic held_kept;
  logic held_kept_busy;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  held_rule #(
    .QUIET_CYCLES (QUIET_CYCLES)
  ) u_held_rule (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .held    ({held_address, held_write_data, held_write}),
    .kept    (held_kept)
  );

  busy_rule u_busy_rule (
    .clk  (clk),
    .busy (original_busy),
    .held ({held_address, held_write_data, held_write}),
    .kept (held_kept_busy)
  );

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
      assume (mutant.read_data == original.read_data);
    end
    assume (held_kept);
    if (BUSY_RULE) begin
      assume (held_kept_busy);
    end
  end

  // OUTPUTS
  // The SRAM address and direction may differ only while no SRAM is asked
  // for, and the pin checks above show that no enabled SRAM sees them.
  always_comb begin
    output_acknowledge: assert (mutant_acknowledge == original_acknowledge);
    if (BUSY_COMPARED) begin
      output_busy: assert (mutant_busy == original_busy);
    end
    output_read_data: assert (mutant_read_data == original_read_data);
    output_register_valid: assert (mutant_register_valid == original_register_valid);
    output_register_payload: assert (mutant_register_payload == original_register_payload);
    output_player_clear: assert (mutant_player_clear == original_player_clear);
    output_unknown_clear: assert (mutant_unknown_clear == original_unknown_clear);
    output_sram_valid: assert (mutant_sram_valid == original_sram_valid);
    output_sram_data: assert (mutant_sram_data == original_sram_data);
    output_sram_granted: assert (mutant_sram_granted == original_sram_granted);
    output_sram_read_data: assert (mutant_sram_read_data == original_sram_read_data);
    output_dac_enable: assert (mutant_dac_enable == original_dac_enable);
    output_offset_binary: assert (mutant_offset_binary == original_offset_binary);
    if (original_sram_valid != 4'd0) begin
      output_sram_write: assert (mutant_sram_write == original_sram_write);
      output_sram_address: assert (mutant_sram_address == original_sram_address);
    end
  end

  // REGISTERS
  // Every other register pair is equal. The SRAM access registers are equal
  // from the edge that starts an access until its data are taken, an SRAM
  // is asked for only in the state that waits for it, and the busy flag is
  // high in every state but IDLE.
  // States SRAM, WAIT and CAPTURE of the access sequence.
  logic access_busy;

  assign access_busy = (original.state == 3'd2) || (original.state == 3'd3) || (original.state == 3'd4);

  always_comb begin
    if (REGISTER_CHECKS) begin
      assert ((original.state == 3'd2) == (original.sram_valid != 4'd0));
      assert ((original.sram_valid & (original.sram_valid - 4'd1)) == 4'd0);
      assert (original.busy == (original.state != 3'd0));
      assert (mutant.request_seen == original.request_seen);
      assert (mutant.u_request_sync.first_stage == original.u_request_sync.first_stage);
      assert (mutant.state == original.state);
      assert (mutant.acknowledge == original.acknowledge);
      if (BUSY_COMPARED) begin
        assert (mutant.busy == original.busy);
      end
      assert (mutant.tile_register == original.tile_register);
      assert (mutant.tile_channel == original.tile_channel);
      assert (mutant.clear_bits == original.clear_bits);
      assert (mutant.register_valid == original.register_valid);
      assert (mutant.player_clear == original.player_clear);
      assert (mutant.unknown_clear == original.unknown_clear);
      assert (mutant.sram_valid == original.sram_valid);
      assert (mutant.dac_enable == original.dac_enable);
      assert (mutant.offset_binary == original.offset_binary);
      assert (mutant.read_data == original.read_data);
      assert (mutant.epoch_low == original.epoch_low);
      assert (mutant.epoch_high == original.epoch_high);
      assert (mutant.link_delay == original.link_delay);
      assert (mutant.time_snapshot == original.time_snapshot);
      assert (mutant.lower_hold == original.lower_hold);
      if (access_busy) begin
        assert (mutant.sram_write == original.sram_write);
        assert (mutant.sram_address == original.sram_address);
        assert (mutant.sram_select == original.sram_select);
        assert (mutant.sram_upper == original.sram_upper);
      end
    end
  end

  if (REGISTER_CHECKS && (READ_CYCLES > 1)) begin : g_read_wait
    always_comb begin
      assert (mutant.g_read_wait.gap_passed == original.g_read_wait.gap_passed);
    end
  end

endmodule

// One ramp player, its 512-word SRAM wrapper, the core side of the register file and the self-test on free inputs and resets.
module two_cycle_read #(
  parameter bit LINK_SPACING = 0,     // link messages at least seven cycles apart
  parameter int WORDS = 512           // words the self-test runs over
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [63:0]      time_count,
  input  logic [63:0]      time_ahead,
  input  logic             link_word,
  input  logic [63:0]      message_stamp,
  input  logic [3:0]       message_opcode,
  input  logic [3:0]       message_mask,
  input  logic [8:0]       message_address,
  input  logic             request_granted,
  input  logic             overrun_clear,
  input  logic             request,
  input  logic [15:2]      held_address,
  input  logic [31:0]      held_write_data,
  input  logic             held_write,
  input  logic             register_taken,
  input  logic [3:0][3:0]  tile_status,
  input  logic [3:0]       player_overrun,
  input  logic [15:0]      unknown_count,
  input  logic [3:1]       other_granted,     // the SRAMs of the other windows
  input  logic [3:1][63:0] other_read_data,
  input  logic [3:1]       other_active,      // the other players
  input  logic [63:0]      settling_word,     // SRAM output while a read settles
  input  logic [63:0]      other_word         // word of an address other than the watched one
);

  // PLAYER
  logic         player_read;
  logic [8:0]   player_address;
  logic [63:0]  read_data;
  logic         host_reading;
  logic         request_valid;
  logic         request_command;
  logic [111:0] request_payload;
  logic         overrun;
  logic         ramp_hold;
  logic         player_active;

  ramp_player #(
    .CHANNEL      (0),
    .ADDRESS_BITS (9),
    .READ_CYCLES  (2)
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
  logic [3:0]       sram_valid;
  logic             sram_write;
  logic [8:0]       sram_address;
  logic [63:0]      sram_data;
  logic             host_granted;
  logic             bist_enable;
  logic             bist_valid;
  logic             bist_write;
  logic [8:0]       bist_address;
  logic [3:0][63:0] bist_data;
  logic [3:0][63:0] bist_mask;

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

  // REGISTER FILE
  logic        acknowledge;
  logic        busy;
  logic [31:0] core_read_data;
  logic        register_valid;
  logic [71:0] register_payload;
  logic [3:0]  player_clear;
  logic        unknown_clear;
  logic [3:0]  dac_enable;
  logic        offset_binary;
  logic        bist_start;
  logic        bist_table_write;
  logic        bist_status_write;
  logic        bist_window_refused;
  logic        bist_busy;
  logic [8:0]  bist_status;
  logic        bist_table_state;
  logic [3:0][8:0]  bist_fail_address;
  logic [3:0][63:0] bist_fail_bits;

  core_regs #(
    .ADDRESS_BITS (9),
    .READ_CYCLES  (2)
  ) u_core_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .request          (request),
    .acknowledge      (acknowledge),
    .busy             (busy),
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
    .sram_granted     ({other_granted, host_granted}),
    .sram_read_data   ({other_read_data, read_data}),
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
    .ADDRESS_BITS (9),
    .READ_CYCLES  (2),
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

  // SRAM MODEL
  // One watched address, any and the same for the whole proof, keeps its
  // word; a read of another address returns a free word. After a read the
  // output is free until the end of the next cycle, then holds the word.
  // A_BIST_EN selects the port group that the macro takes, as in the kit's
  // model; the BIST group writes through its bit mask.
  logic        bist_selected;
  logic        any_enable;                  // either port group, taken or not
  logic        memory_enable;
  logic        memory_read;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [63:0] memory_data;
  logic [63:0] memory_mask;
  logic [8:0]  watched_address;
  logic [63:0] watched_word;
  logic [63:0] stored_word;
  logic        settling = 1'b0;

  assign bist_selected = u_sram.u_memory.A_BIST_EN;
  assign any_enable = u_sram.u_memory.A_MEN || u_sram.u_memory.A_BIST_MEN;
  assign memory_enable = bist_selected ? u_sram.u_memory.A_BIST_MEN : u_sram.u_memory.A_MEN;
  assign memory_read = memory_enable && (bist_selected ? (u_sram.u_memory.A_BIST_REN && !u_sram.u_memory.A_BIST_WEN)
                                                       : (u_sram.u_memory.A_REN && !u_sram.u_memory.A_WEN));
  assign memory_write = memory_enable && (bist_selected ? u_sram.u_memory.A_BIST_WEN : u_sram.u_memory.A_WEN);
  assign memory_address = bist_selected ? u_sram.u_memory.A_BIST_ADDR : u_sram.u_memory.A_ADDR;
  assign memory_data = bist_selected ? u_sram.u_memory.A_BIST_DIN : u_sram.u_memory.A_DIN;
  assign memory_mask = bist_selected ? u_sram.u_memory.A_BIST_BM : u_sram.u_memory.A_BM;

  always_ff @(posedge clk) begin
    watched_address <= watched_address;
    settling <= memory_read;
    if (memory_write && (memory_address == watched_address)) begin
      watched_word <= (watched_word & ~memory_mask) | (memory_data & memory_mask);
    end
    if (memory_read) begin
      stored_word <= (memory_address == watched_address) ? watched_word : other_word;
    end
  end

  assign u_sram.u_memory.A_DOUT = settling ? settling_word : stored_word;

  // INPUTS
  // The core starts in reset. Link messages keep their spacing only where
  // the proof asks for it.
  logic       first_cycle = 1'b1;
  logic [2:0] link_age = 3'd7;              // cycles since the last link message, up to 7

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    link_age <= link_word ? 3'd1 : ((link_age == 3'd7) ? 3'd7 : link_age + 3'd1);
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    if (LINK_SPACING && link_word) begin
      assume (link_age == 3'd7);
    end
  end

  // READ HISTORY
  // Each read of the last three cycles, by whom, at which address, whether
  // at the watched address and the word stored there at the read.
  logic [3:1]       player_history;
  logic [3:1]       host_history;
  logic [3:1]       bist_history;
  logic [3:1][8:0]  address_history;
  logic [3:1]       watched_history;
  logic [3:1][63:0] word_history;
  logic             reset_last;
  logic [3:1]       reset_history;
  logic [63:0]      read_data_last;
  logic             load;
  logic             load_last;

  assign load = u_sram.u_read_data_gate.enable;

  always_ff @(posedge clk) begin
    player_history <= {player_history[2:1], player_read && memory_read};
    host_history <= {host_history[2:1], host_reading && memory_read};
    bist_history <= {bist_history[2:1], bist_selected && memory_read};
    address_history <= {address_history[2:1], memory_address};
    watched_history <= {watched_history[2:1], memory_address == watched_address};
    word_history <= {word_history[2:1], watched_word};
    reset_last <= !rst_n;
    reset_history <= {reset_history[2:1], !rst_n};
    read_data_last <= read_data;
    load_last <= load;
  end

  logic read_last;
  logic read_before_last;

  assign read_last = player_history[1] || host_history[1] || bist_history[1];
  assign read_before_last = player_history[2] || host_history[2] || bist_history[2];

  // GAP
  // No access of any kind, on either port group, in the cycle after a read.
  always_comb begin
    if (!first_cycle) begin
      gap_free: assert (!(read_last && any_enable));
    end
  end

  // READ DATA REGISTER
  // Out of reset it loads at the end of the second cycle after each read and
  // at no other edge, and it holds its word between loads.
  always_comb begin
    if (!first_cycle && rst_n) begin
      load_only_after_read: assert (!load || read_before_last);
      if (!reset_last) begin
        load_after_read: assert (!read_before_last || load);
        register_held: assert (load_last || (read_data == read_data_last));
      end
    end
  end

  // WORDS TAKEN
  // The player takes a return three cycles after its read, the register
  // file captures three cycles after its read, and the self-test compares
  // three cycles after its read, at that read's address; each takes the word
  // that the read returned.
  logic core_capture;
  logic bist_compare;

  assign core_capture = (u_core_regs.state == 3'd4) && (u_core_regs.sram_select == 2'd0);
  assign bist_compare = u_mbist.g_lane[0].u_lane.compare_valid;

  always_comb begin
    if (!first_cycle) begin
      if (u_player.return_valid) begin
        player_return_after_read: assert (player_history[3]);
        if (watched_history[3]) begin
          player_word: assert (read_data == word_history[3]);
        end
      end
      if (core_capture) begin
        register_file_capture_after_read: assert (host_history[3]);
        if (watched_history[3]) begin
          register_file_word: assert (u_core_regs.window_data == word_history[3]);
        end
      end
      if (rst_n && (reset_history == 3'd0) && bist_history[3]) begin
        bist_read_compared: assert (bist_compare);
      end
      if (bist_compare) begin
        bist_compare_after_read: assert (bist_history[3]);
        bist_compare_address: assert (u_mbist.g_lane[0].u_lane.compare_address == address_history[3]);
        if (watched_history[3]) begin
          bist_word: assert (read_data == word_history[3]);
        end
      end
    end
  end

  // HOST WAIT
  // A host access waits at most two cycles: a player read and its gap.
  logic [1:0] host_wait = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !sram_valid[0] || host_granted) begin
      host_wait <= 2'd0;
    end else if (host_wait != 2'd3) begin
      host_wait <= host_wait + 2'd1;
    end
  end

  always_comb begin
    host_wait_bounded: assert (!(sram_valid[0] && !host_granted && (host_wait == 2'd2)));
  end

  // RUNNING RAMP'S READ
  // Once the merge has taken the running ramp's segment, the next read of
  // that ramp is issued within three cycles of the grant, or within six of
  // the send where a waiting command's read was still in the pipeline. A
  // takeover ends the ramp, and a last segment needs no read.
  logic       run_issue;
  logic       run_pending = 1'b0;
  logic [2:0] grant_age = 3'd7;
  logic [2:0] send_age = 3'd7;

  assign run_issue = u_player.issue && (u_player.issue_target == 2'd0);

  always_ff @(posedge clk) begin
    grant_age <= (request_granted && u_player.regular_valid) ? 3'd1 : ((grant_age == 3'd7) ? 3'd7 : grant_age + 3'd1);
    send_age <= u_player.fire ? 3'd1 : ((send_age == 3'd7) ? 3'd7 : send_age + 3'd1);
    if (!rst_n) begin
      run_pending <= 1'b0;
    end else if (request_granted && u_player.regular_valid) begin
      run_pending <= 1'b1;
    end else if (run_issue || u_player.takeover || !u_player.run_need) begin
      run_pending <= 1'b0;
    end
  end

  always_comb begin
    if (LINK_SPACING && rst_n && run_pending && u_player.run_need && !u_player.takeover) begin
      run_read_in_time: assert (run_issue || (grant_age < 3'd3) || (send_age < 3'd6));
    end
  end

  // REACH
  // The cover run shows that each kind of check is reached.
  logic write_last;

  always_ff @(posedge clk) begin
    write_last <= memory_write;
  end

  always_comb begin
    if (!first_cycle && rst_n) begin
      player_takes_watched_word: cover (u_player.return_valid && player_history[3] && watched_history[3]);
      register_file_takes_watched_word: cover (core_capture && host_history[3] && watched_history[3]);
      access_after_gap: cover (read_before_last && !read_last && memory_enable);
      read_after_write: cover (write_last && memory_read);
      host_waits_two_cycles: cover (sram_valid[0] && host_granted && (host_wait == 2'd2));
      run_read_at_deadline: cover (LINK_SPACING && run_pending && run_issue && (grant_age == 3'd3));
      bist_takes_watched_word: cover (bist_compare && bist_history[3] && watched_history[3]);
    end
  end

  // REGISTER FILE STATE
  // An SRAM is asked for only in the state that waits for it, one at a
  // time, and it is the one whose data the capture takes.
  always_comb begin
    if (rst_n) begin
      sram_state: assert ((u_core_regs.state == 3'd2) == (sram_valid != 4'd0));
      if (u_core_regs.state == 3'd2) begin
        sram_selected: assert (sram_valid == (4'b0001 << u_core_regs.sram_select));
      end
      if (u_core_regs.g_read_wait.gap_passed) begin
        gap_in_wait: assert (u_core_regs.state == 3'd3);
      end
    end
  end

  // SELF-TEST STATE
  // The self-test's gap follows its reads, and while a run goes on the
  // player holds no ramp start and reads nothing and the register file
  // serves no SRAM window.
  always_comb begin
    if (rst_n) begin
      self_test_phase: assert ((u_mbist.phase <= 3'd5) && (!u_mbist.gap || (u_mbist.phase == 3'd3)));
      self_test_enable: assert (u_mbist.bist_enable == ((u_mbist.phase >= 3'd2) && (u_mbist.phase <= 3'd4)));
      if (u_mbist.phase <= 3'd2) begin
        self_test_drained: assert (u_mbist.stage_valid == 3'd0);
      end
      if (bist_busy) begin
        self_test_alone: assert (!(u_player.slot_valid[0] && u_player.slot_start[0]) &&
                                 !(u_player.slot_valid[1] && u_player.slot_start[1]) &&
                                 (!u_player.run_active || u_player.run_last) && !u_player.read_busy &&
                                 !u_player.regular_valid && (u_core_regs.state != 3'd2) &&
                                 (u_core_regs.state != 3'd3) && (u_core_regs.state != 3'd4));
      end
    end
  end

endmodule

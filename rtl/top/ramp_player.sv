// Ramp player: two waiting commands, the running ramp and the reads from its SRAM.
module ramp_player #(
  parameter int CHANNEL = 0,
  parameter int ADDRESS_BITS = 8,
  parameter int READ_CYCLES = 1           // edges from an SRAM read to the load of its data
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [63:0]  time_count,
  input  logic [63:0]  time_ahead,        // time_count + 1
  input  logic         link_word,         // the chain head holds a link message
  input  logic [63:0]  message_stamp,
  input  logic [3:0]   message_opcode,
  input  logic [3:0]   message_mask,
  input  logic [ADDRESS_BITS-1:0] message_address,
  input  logic         ramp_hold,         // ramp starts are ignored
  output logic         active,            // commands, a ramp, a read or a request under way
  output logic         read_valid,
  output logic [ADDRESS_BITS-1:0] read_address,
  input  logic [63:0]  read_data,
  input  logic         sram_reading,      // the SRAM serves a host read in this cycle
  output logic         request_valid,
  output logic         request_command,
  output logic [111:0] request_payload,   // stamp, slope, step
  input  logic         request_granted,
  output logic         overrun,
  input  logic         overrun_clear
);

  localparam logic [3:0] OPCODE_START = 4'd5;
  localparam logic [3:0] OPCODE_STOP = 4'd6;

  localparam logic [1:0] TARGET_RUN = 2'd0;
  localparam logic [1:0] TARGET_FIRST = 2'd1;
  localparam logic [1:0] TARGET_SECOND = 2'd2;

  localparam logic [15:0] MINIMUM_DURATION = 16'd16;

  // STATE
  // A start slot's segment register holds segment 0 until its command
  // segment has left, then segment 1.
  logic        slot_valid [2];
  logic        slot_queued [2];          // command segment handed to the request
  logic        slot_filled [2];          // segment 1 is in the segment register

  // Each slot's half of these arrays runs on a clock gate of its own, which
  // lint takes for one signal on two clocks.
  /* verilator lint_off MULTIDRIVEN */
  logic        slot_start [2];
  logic [63:0] slot_stamp [2];
  logic [ADDRESS_BITS-1:0] slot_address [2];
  logic [15:0] slot_duration [2];        // of segment 0
  logic [63:0] slot_segment [2];
  /* verilator lint_on MULTIDRIVEN */
  logic        first_slot;               // the earlier of two waiting commands

  logic        run_active;
  logic [63:0] run_send_time;            // stamp of the segment in force
  logic [63:0] run_next_stamp;
  logic        run_last;
  logic        run_next_valid;
  logic [63:0] run_next_segment;         // also the payload of a regular request
  logic [ADDRESS_BITS-1:0] run_next_address;

  logic        regular_valid;
  logic        command_valid;
  logic        command_slot;

  logic [1:0]  read_target;
  logic        read_slot;
  logic        flight_valid;
  logic [1:0]  flight_target;
  logic        flight_slot;
  logic        landing_valid;            // two-cycle read: the cycle that loads the read data
  logic        return_valid;
  logic [1:0]  return_target;
  logic        return_slot;

  // WAITING COMMANDS
  logic        other_slot;
  logic [63:0] first_stamp;
  logic        any_waiting;
  logic        command_first;

  assign other_slot = !first_slot;
  assign first_stamp = slot_stamp[first_slot];
  assign any_waiting = slot_valid[0] || slot_valid[1];
  assign command_first = command_valid && (command_slot == first_slot);

  // ARRIVAL
  logic       arrival;
  logic [1:0] drop;

  assign arrival = link_word && message_mask[CHANNEL] &&
                   (((message_opcode == OPCODE_START) && !ramp_hold) || (message_opcode == OPCODE_STOP));
  assign drop[0] = arrival && slot_valid[0] && (slot_stamp[0] >= message_stamp);
  assign drop[1] = arrival && slot_valid[1] && (slot_stamp[1] >= message_stamp);

  // TAKEOVER
  // The earliest waiting command takes over one cycle before its time, so
  // that its segment 1 is sent in the cycle of its stamp. Where several are
  // due, each takes over in turn and the ramps between send nothing.
  logic first_due;
  logic first_ready;
  logic takeover;

  assign first_due = slot_valid[first_slot] && (time_ahead >= first_stamp);
  assign first_ready = slot_queued[first_slot] && !command_first &&
                       (!slot_start[first_slot] || (slot_duration[first_slot] == 16'd0) || slot_filled[first_slot]);
  assign takeover = first_due && first_ready && !regular_valid && !drop[first_slot];

  // SEGMENT SEND
  logic run_due;
  logic run_blocked;
  logic fire;

  assign run_due = (time_count >= run_send_time);
  assign run_blocked = any_waiting && (run_next_stamp >= first_stamp);
  assign fire = run_active && !run_last && run_next_valid && run_due && !run_blocked && !first_due && !regular_valid;

  logic [15:0] first_increment;
  logic [15:0] next_increment;

  assign first_increment = (slot_duration[first_slot] < MINIMUM_DURATION) ? MINIMUM_DURATION : slot_duration[first_slot];
  assign next_increment = (run_next_segment[15:0] < MINIMUM_DURATION) ? MINIMUM_DURATION : run_next_segment[15:0];

  // KEPT OR DISCARDED
  // A command taking over early still counts as waiting for the discard,
  // because its time has not come yet.
  logic [1:0] keep;
  logic       arrival_discard;
  logic       arrival_slot;

  assign keep[0] = slot_valid[0] && !drop[0] && !(takeover && !first_slot);
  assign keep[1] = slot_valid[1] && !drop[1] && !(takeover && first_slot);
  assign arrival_discard = slot_valid[0] && !drop[0] && slot_valid[1] && !drop[1];
  assign arrival_slot = keep[0];

  // COMMAND SEGMENTS
  // Only the earliest slot whose command is not queued yet may queue one,
  // so command segments leave in timestamp order.
  logic unqueued_found;
  logic unqueued_slot;
  logic stop_queue;

  always_comb begin
    unqueued_found = 1'b0;
    unqueued_slot = first_slot;
    if (slot_valid[first_slot] && !slot_queued[first_slot]) begin
      unqueued_found = 1'b1;
    end else if (slot_valid[other_slot] && !slot_queued[other_slot]) begin
      unqueued_found = 1'b1;
      unqueued_slot = other_slot;
    end
  end

  assign stop_queue = unqueued_found && !slot_start[unqueued_slot] && !command_valid && !arrival;

  // READ REQUESTS
  logic       read_busy;
  logic       run_need;
  logic       first_need;
  logic [1:0] second_need;
  logic       issue;
  logic [1:0] issue_target;
  logic       issue_slot;
  logic       issue_held;              // no read at all in this cycle
  logic       command_held;            // no read for a waiting command
  logic [ADDRESS_BITS-1:0] issue_address;

  assign read_busy = read_valid || flight_valid || landing_valid || return_valid;
  assign run_need = run_active && !run_last && !run_next_valid && !regular_valid;
  assign first_need = unqueued_found && slot_start[unqueued_slot] && !command_valid;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      second_need[slot] = slot_valid[slot] && slot_start[slot] && slot_queued[slot] && !slot_filled[slot] &&
                          (slot_duration[slot] != 16'd0) && !(command_valid && (command_slot == 1'(slot)));
    end
  end

  always_comb begin
    issue = !read_busy && !takeover && !arrival && !issue_held;
    issue_target = TARGET_RUN;
    issue_slot = first_slot;
    issue_address = run_next_address;
    if (run_need) begin
      issue_target = TARGET_RUN;
    end else if (first_need && !command_held) begin
      issue_target = TARGET_FIRST;
      issue_slot = unqueued_slot;
      issue_address = slot_address[unqueued_slot];
    end else if (second_need[first_slot] && !command_held) begin
      issue_target = TARGET_SECOND;
      issue_slot = first_slot;
      issue_address = slot_address[first_slot] + ADDRESS_BITS'(1);
    end else if (second_need[other_slot] && !command_held) begin
      issue_target = TARGET_SECOND;
      issue_slot = other_slot;
      issue_address = slot_address[other_slot] + ADDRESS_BITS'(1);
    end else begin
      issue = 1'b0;
    end
  end

  // READ PIPELINE
  // A read whose slot is dropped, or whose ramp is replaced, is still done
  // by the SRAM but its data are not used.
  logic read_cancel;
  logic flight_cancel;
  logic return_cancel;
  logic return_use;

  assign read_cancel = (read_target == TARGET_RUN) ? takeover : drop[read_slot];
  assign flight_cancel = (flight_target == TARGET_RUN) ? takeover : drop[flight_slot];
  assign return_cancel = (return_target == TARGET_RUN) ? takeover : drop[return_slot];
  assign return_use = return_valid && !return_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      flight_valid <= 1'b0;
      flight_target <= TARGET_RUN;
      flight_slot <= 1'b0;
    end else begin
      read_valid <= issue;
      flight_valid <= read_valid && !read_cancel;
      flight_target <= read_target;
      flight_slot <= read_slot;
    end
  end

  if (READ_CYCLES == 1) begin : g_return
    assign landing_valid = 1'b0;
    assign issue_held = 1'b0;
    assign command_held = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return_valid <= 1'b0;
        return_target <= TARGET_RUN;
        return_slot <= 1'b0;
      end else begin
        return_valid <= flight_valid && !flight_cancel;
        return_target <= flight_target;
        return_slot <= flight_slot;
      end
    end

    logic unused_sram_reading;
    assign unused_sram_reading = sram_reading;
  end else begin : g_return
    // TWO-CYCLE READ
    // The SRAM's data reach the read data register one edge later, so a
    // landing stage follows the flight.
    logic [1:0] landing_target;
    logic       landing_slot;
    logic       landing_cancel;
    logic       own_gap;                 // the cycle after this player's read

    assign landing_cancel = (landing_target == TARGET_RUN) ? takeover : drop[landing_slot];

    // A read issued now reaches the SRAM in the next cycle, which must not
    // be the gap of a host read served now. Nor is a read issued in the gap
    // of an own read that was cancelled: the two reads would then keep a
    // waiting host access off the SRAM for four cycles.
    assign issue_held = sram_reading || own_gap;

    // The running ramp's next read goes first once its segment has left.
    // With the longer pipeline, a waiting command's read issued from the
    // send until the merge takes the segment would hold it back, and behind
    // a host read and an arrival the next segment could come late.
    assign command_held = fire || (regular_valid && run_active && !run_last);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        own_gap <= 1'b0;
        landing_valid <= 1'b0;
        landing_target <= TARGET_RUN;
        landing_slot <= 1'b0;
        return_valid <= 1'b0;
        return_target <= TARGET_RUN;
        return_slot <= 1'b0;
      end else begin
        own_gap <= read_valid;
        landing_valid <= flight_valid && !flight_cancel;
        landing_target <= flight_target;
        landing_slot <= flight_slot;
        return_valid <= landing_valid && !landing_cancel;
        return_target <= landing_target;
        return_slot <= landing_slot;
      end
    end
  end

  // GATES IN RESET
  // Every gate of a bank with a reset is open while the reset is asserted.
  // The reset synchronizer can power up low, and a gated flop would then see
  // neither a reset edge nor a clock edge and keep its power-up value in
  // simulation.
  logic in_reset;

  assign in_reset = !rst_n;

  // READ ADDRESS CLOCK
  logic read_clk;

  clock_gate u_read_address_gate (
    .clk         (clk),
    .enable      (issue || in_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      read_target <= TARGET_RUN;
      read_slot <= 1'b0;
    end else begin
      read_address <= issue_address;
      read_target <= issue_target;
      read_slot <= issue_slot;
    end
  end

  // SLOTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_valid[slot] <= 1'b0;
        slot_queued[slot] <= 1'b0;
        slot_filled[slot] <= 1'b0;
      end
      first_slot <= 1'b0;
    end else begin
      if (return_use && (return_target == TARGET_FIRST)) begin
        slot_queued[return_slot] <= 1'b1;
      end
      if (return_use && (return_target == TARGET_SECOND)) begin
        slot_filled[return_slot] <= 1'b1;
      end
      if (stop_queue) begin
        slot_queued[unqueued_slot] <= 1'b1;
      end
      if (takeover) begin
        slot_valid[first_slot] <= 1'b0;
        first_slot <= other_slot;
      end
      if (arrival && !arrival_discard) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (drop[slot]) begin
            slot_valid[slot] <= 1'b0;
          end
        end
        slot_valid[arrival_slot] <= 1'b1;
        slot_queued[arrival_slot] <= 1'b0;
        slot_filled[arrival_slot] <= 1'b0;
        first_slot <= keep[!arrival_slot] ? !arrival_slot : arrival_slot;
      end
    end
  end

  // SLOT LOADS
  logic [1:0] arrival_load;
  logic [1:0] duration_load;
  logic [1:0] segment_load;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      arrival_load[slot] = arrival && !arrival_discard && (arrival_slot == 1'(slot));
      duration_load[slot] = return_use && (return_target == TARGET_FIRST) && (return_slot == 1'(slot));
      segment_load[slot] = return_use && (return_target != TARGET_RUN) && (return_slot == 1'(slot));
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    // STAMP CLOCK
    logic stamp_clk;

    clock_gate u_slot_stamp_gate (
      .clk         (clk),
      .enable      (arrival_load[slot] || in_reset),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk)
    );

    always_ff @(posedge stamp_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_stamp[slot] <= '0;
      end else begin
        slot_stamp[slot] <= message_stamp;
      end
    end

    // ADDRESS AND KIND CLOCK
    logic address_clk;

    clock_gate u_slot_address_gate (
      .clk         (clk),
      .enable      (arrival_load[slot] || in_reset),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_start[slot] <= 1'b0;
        slot_address[slot] <= '0;
      end else begin
        slot_start[slot] <= (message_opcode == OPCODE_START);
        slot_address[slot] <= message_address;
      end
    end

    // DURATION CLOCK
    logic duration_clk;

    clock_gate u_slot_duration_gate (
      .clk         (clk),
      .enable      (duration_load[slot] || in_reset),
      .test_enable (scan_en),
      .gated_clk   (duration_clk)
    );

    always_ff @(posedge duration_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_duration[slot] <= '0;
      end else begin
        slot_duration[slot] <= read_data[15:0];
      end
    end

    // SEGMENT REGISTER CLOCK
    logic segment_clk;

    clock_gate u_slot_segment_gate (
      .clk         (clk),
      .enable      (segment_load[slot] || in_reset),
      .test_enable (scan_en),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge segment_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_segment[slot] <= '0;
      end else begin
        slot_segment[slot] <= read_data;
      end
    end
  end

  // RUNNING RAMP
  logic run_return;
  logic run_step;

  assign run_return = return_use && (return_target == TARGET_RUN);
  assign run_step = fire || takeover;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_next_valid <= 1'b0;
    end else begin
      if (run_return) begin
        run_next_valid <= 1'b1;
      end
      if (fire) begin
        run_next_valid <= 1'b0;
      end
      if (takeover) begin
        run_active <= slot_start[first_slot];
        run_next_valid <= slot_filled[first_slot];
      end
    end
  end

  // SEND TIME CLOCK
  logic send_time_clk;

  clock_gate u_run_send_time_gate (
    .clk         (clk),
    .enable      (run_step || in_reset),
    .test_enable (scan_en),
    .gated_clk   (send_time_clk)
  );

  always_ff @(posedge send_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_send_time <= '0;
    end else begin
      run_send_time <= takeover ? first_stamp : run_next_stamp;
    end
  end

  // NEXT STAMP CLOCK
  logic next_stamp_clk;

  clock_gate u_run_next_stamp_gate (
    .clk         (clk),
    .enable      (run_step || in_reset),
    .test_enable (scan_en),
    .gated_clk   (next_stamp_clk)
  );

  always_ff @(posedge next_stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_next_stamp <= '0;
    end else if (takeover) begin
      run_next_stamp <= first_stamp + 64'(first_increment);
    end else begin
      run_next_stamp <= run_next_stamp + 64'(next_increment);
    end
  end

  // NEXT ADDRESS CLOCK
  logic next_address_clk;

  clock_gate u_run_next_address_gate (
    .clk         (clk),
    .enable      (run_step || in_reset),
    .test_enable (scan_en),
    .gated_clk   (next_address_clk)
  );

  always_ff @(posedge next_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_last <= 1'b0;
      run_next_address <= '0;
    end else if (takeover) begin
      run_last <= (slot_duration[first_slot] == 16'd0);
      run_next_address <= slot_address[first_slot] + ADDRESS_BITS'(1);
    end else begin
      run_last <= (run_next_segment[15:0] == 16'd0);
      run_next_address <= run_next_address + ADDRESS_BITS'(1);
    end
  end

  // NEXT SEGMENT CLOCK
  logic next_segment_clk;

  clock_gate u_run_next_segment_gate (
    .clk         (clk),
    .enable      (run_return || takeover || in_reset),
    .test_enable (scan_en),
    .gated_clk   (next_segment_clk)
  );

  always_ff @(posedge next_segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_next_segment <= '0;
    end else begin
      run_next_segment <= takeover ? slot_segment[first_slot] : read_data;
    end
  end

  // REQUESTS
  logic [111:0] command_payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regular_valid <= 1'b0;
      command_valid <= 1'b0;
      command_slot <= 1'b0;
    end else begin
      if (request_granted && regular_valid) begin
        regular_valid <= 1'b0;
      end
      if (fire) begin
        regular_valid <= 1'b1;
      end
      // A command dropped before it left is not sent: the arrival that
      // dropped it is sent later and replaces it at the tile as well.
      if ((request_granted && !regular_valid) || drop[command_slot]) begin
        command_valid <= 1'b0;
      end
      if (return_use && (return_target == TARGET_FIRST)) begin
        command_valid <= 1'b1;
        command_slot <= return_slot;
      end
      if (stop_queue) begin
        command_valid <= 1'b1;
        command_slot <= unqueued_slot;
      end
    end
  end

  assign command_payload = {slot_stamp[command_slot], slot_start[command_slot] ? slot_segment[command_slot][63:16] : 48'd0};
  assign request_valid = regular_valid || command_valid;
  assign request_command = !regular_valid;
  assign request_payload = regular_valid ? {run_send_time, run_next_segment[63:16]} : command_payload;

  // ACTIVITY
  // A ramp held in its last segment reads and sends nothing more.
  assign active = any_waiting || (run_active && !run_last) || read_busy || regular_valid || command_valid;

  // OVERRUN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (arrival && arrival_discard) begin
      overrun <= 1'b1;
    end else if (overrun_clear) begin
      overrun <= 1'b0;
    end
  end

  // CHECKS
  // Lint would flag the reset read as a plain signal in the assertions.
  /* verilator lint_off SYNCASYNCNET */
  one_action_on_run: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(fire && takeover)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule

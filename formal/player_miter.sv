// Two ramp players on the same inputs, the second carrying a mutant, compared from reset.
module player_miter #(
  parameter int CHANNEL = 0,
  parameter bit REGISTER_CHECKS = 1,
  parameter int ADDRESS_BITS = 8,
  parameter int READ_CYCLES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  time_count,
  input  logic [63:0]  time_ahead,
  input  logic         link_word,
  input  logic [63:0]  message_stamp,
  input  logic [3:0]   message_opcode,
  input  logic [3:0]   message_mask,
  input  logic [ADDRESS_BITS-1:0] message_address,
  input  logic [63:0]  read_data,
  input  logic         sram_reading,
  input  logic         request_granted,
  input  logic         overrun_clear
);

  // UNITS
  logic         original_read_valid;
  logic [ADDRESS_BITS-1:0] original_read_address;
  logic         original_request_valid;
  logic         original_request_command;
  logic [111:0] original_request_payload;
  logic         original_overrun;

  logic         mutant_read_valid;
  logic [ADDRESS_BITS-1:0] mutant_read_address;
  logic         mutant_request_valid;
  logic         mutant_request_command;
  logic [111:0] mutant_request_payload;
  logic         mutant_overrun;

  ramp_player #(
    .CHANNEL      (CHANNEL),
    .ADDRESS_BITS (ADDRESS_BITS),
    .READ_CYCLES  (READ_CYCLES)
  ) original (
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
    .read_valid      (original_read_valid),
    .read_address    (original_read_address),
    .read_data       (read_data),
    .sram_reading    (sram_reading),
    .request_valid   (original_request_valid),
    .request_command (original_request_command),
    .request_payload (original_request_payload),
    .request_granted (request_granted),
    .overrun         (original_overrun),
    .overrun_clear   (overrun_clear)
  );

  ramp_player #(
    .CHANNEL      (CHANNEL),
    .ADDRESS_BITS (ADDRESS_BITS),
    .READ_CYCLES  (READ_CYCLES)
  ) mutant (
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
    .read_valid      (mutant_read_valid),
    .read_address    (mutant_read_address),
    .read_data       (read_data),
    .sram_reading    (sram_reading),
    .request_valid   (mutant_request_valid),
    .request_command (mutant_request_command),
    .request_payload (mutant_request_payload),
    .request_granted (request_granted),
    .overrun         (mutant_overrun),
    .overrun_clear   (overrun_clear)
  );

  // START IN RESET
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // OUTPUTS
  always_comb begin
    output_read_valid: assert (mutant_read_valid == original_read_valid);
    output_read_address: assert (mutant_read_address == original_read_address);
    output_request_valid: assert (mutant_request_valid == original_request_valid);
    output_request_command: assert (mutant_request_command == original_request_command);
    output_request_payload: assert (mutant_request_payload == original_request_payload);
    output_overrun: assert (mutant_overrun == original_overrun);
  end

  // REGISTERS
  // Every register pair is equal, which makes the proof inductive, except
  // the two that lose their reset in the mutants: each needs to be equal
  // only while something reads it. A fault run leaves them out, so that
  // its counterexample ends at an output.
  always_comb begin
    if (REGISTER_CHECKS) begin
      assert (mutant.read_valid == original.read_valid);
      assert (mutant.flight_valid == original.flight_valid);
      assert (mutant.flight_target == original.flight_target);
      assert (mutant.flight_slot == original.flight_slot);
      assert (mutant.return_valid == original.return_valid);
      assert (mutant.return_target == original.return_target);
      assert (!original.return_valid || (mutant.return_slot == original.return_slot));
      assert (mutant.read_address == original.read_address);
      assert (mutant.read_target == original.read_target);
      assert (mutant.read_slot == original.read_slot);
      assert (mutant.first_slot == original.first_slot);
      for (int slot = 0; slot < 2; slot++) begin
        assert (mutant.slot_valid[slot] == original.slot_valid[slot]);
        assert (mutant.slot_queued[slot] == original.slot_queued[slot]);
        assert (mutant.slot_filled[slot] == original.slot_filled[slot]);
        assert (mutant.slot_start[slot] == original.slot_start[slot]);
        assert (mutant.slot_stamp[slot] == original.slot_stamp[slot]);
        assert (mutant.slot_address[slot] == original.slot_address[slot]);
        assert (mutant.slot_duration[slot] == original.slot_duration[slot]);
        assert (mutant.slot_segment[slot] == original.slot_segment[slot]);
      end
      assert (mutant.run_active == original.run_active);
      assert (!(original.run_active || original.regular_valid) || (mutant.run_send_time == original.run_send_time));
      assert (mutant.run_next_stamp == original.run_next_stamp);
      assert (mutant.run_last == original.run_last);
      assert (mutant.run_next_valid == original.run_next_valid);
      assert (mutant.run_next_segment == original.run_next_segment);
      assert (mutant.run_next_address == original.run_next_address);
      assert (mutant.regular_valid == original.regular_valid);
      assert (mutant.command_valid == original.command_valid);
      assert (mutant.command_slot == original.command_slot);
      assert (mutant.overrun == original.overrun);
    end
  end

  // The two-cycle read's landing stage and the gap after an own read
  if (READ_CYCLES == 2) begin : g_landing_checks
    always_comb begin
      if (REGISTER_CHECKS) begin
        assert (mutant.g_return.own_gap == original.g_return.own_gap);
        assert (mutant.landing_valid == original.landing_valid);
        assert (mutant.g_return.landing_target == original.g_return.landing_target);
        assert (mutant.g_return.landing_slot == original.g_return.landing_slot);
      end
    end
  end

endmodule

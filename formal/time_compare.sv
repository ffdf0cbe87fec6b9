// The tree's update control and realign unit against release 1.6's, on the same inputs from the same state.
module time_compare #(
  parameter bit INVARIANTS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  position,
  input  logic [63:0] timestamp,
  input  logic [63:0] data,
  input  logic        set_frequency,
  input  logic        set_slope,
  input  logic        set_amplitude,
  input  logic        realign,
  input  logic        set_time,
  input  logic        segment,
  input  logic        command,
  input  logic        write_epoch,
  input  logic        write_delay,
  input  logic        write_status_clear
);

  // UNITS
  logic        release_realign_arrive,    tree_realign_arrive;
  logic        release_realign_restart,   tree_realign_restart;
  logic [46:0] release_epoch,             tree_epoch;
  logic [31:0] release_delay,             tree_delay;
  logic [46:0] release_realign_target,    tree_realign_target;
  logic [47:0] release_realign_frequency, tree_realign_frequency;
  logic        release_realign_ready,     tree_realign_ready;
  logic [47:0] release_realign_phase,     tree_realign_phase;
  logic        release_fire_phase,        tree_fire_phase;
  logic        release_fire_frequency,    tree_fire_frequency;
  logic [47:0] release_frequency_value,   tree_frequency_value;
  logic        release_fire_slope,        tree_fire_slope;
  logic [31:0] release_slope_value,       tree_slope_value;
  logic        release_fire_amplitude,    tree_fire_amplitude;
  logic [15:0] release_amplitude_value,   tree_amplitude_value;
  logic        release_fire_step,         tree_fire_step;
  logic [15:0] release_step_value,        tree_step_value;
  logic [3:0]  release_status,            tree_status;

  time_units_release reference (
    .clk                (clk),
    .rst_n              (rst_n),
    .position           (position),
    .timestamp          (timestamp),
    .data               (data),
    .set_frequency      (set_frequency),
    .set_slope          (set_slope),
    .set_amplitude      (set_amplitude),
    .realign            (realign),
    .set_time           (set_time),
    .segment            (segment),
    .command            (command),
    .write_epoch        (write_epoch),
    .write_delay        (write_delay),
    .write_status_clear (write_status_clear),
    .realign_arrive     (release_realign_arrive),
    .realign_restart    (release_realign_restart),
    .epoch              (release_epoch),
    .delay              (release_delay),
    .realign_target     (release_realign_target),
    .realign_frequency  (release_realign_frequency),
    .realign_ready      (release_realign_ready),
    .realign_phase      (release_realign_phase),
    .fire_phase         (release_fire_phase),
    .fire_frequency     (release_fire_frequency),
    .frequency_value    (release_frequency_value),
    .fire_slope         (release_fire_slope),
    .slope_value        (release_slope_value),
    .fire_amplitude     (release_fire_amplitude),
    .amplitude_value    (release_amplitude_value),
    .fire_step          (release_fire_step),
    .step_value         (release_step_value),
    .status             (release_status)
  );

  time_units tree (
    .clk                (clk),
    .rst_n              (rst_n),
    .position           (position),
    .timestamp          (timestamp),
    .data               (data),
    .set_frequency      (set_frequency),
    .set_slope          (set_slope),
    .set_amplitude      (set_amplitude),
    .realign            (realign),
    .set_time           (set_time),
    .segment            (segment),
    .command            (command),
    .write_epoch        (write_epoch),
    .write_delay        (write_delay),
    .write_status_clear (write_status_clear),
    .realign_arrive     (tree_realign_arrive),
    .realign_restart    (tree_realign_restart),
    .epoch              (tree_epoch),
    .delay              (tree_delay),
    .realign_target     (tree_realign_target),
    .realign_frequency  (tree_realign_frequency),
    .realign_ready      (tree_realign_ready),
    .realign_phase      (tree_realign_phase),
    .fire_phase         (tree_fire_phase),
    .fire_frequency     (tree_fire_frequency),
    .frequency_value    (tree_frequency_value),
    .fire_slope         (tree_fire_slope),
    .slope_value        (tree_slope_value),
    .fire_amplitude     (tree_fire_amplitude),
    .amplitude_value    (tree_amplitude_value),
    .fire_step          (tree_fire_step),
    .step_value         (tree_step_value),
    .status             (tree_status)
  );

  // SHARED REGISTERS
  // Every register of release 1.6 is kept in the tree under its name.
  localparam int QUEUE_BITS = 2 + 2 * (64 + 32 + 16);
  localparam int UPDATE_BITS = 64 + 4 + 64 + 64 + 48 + 32 + 16 + 5 + 48 + 16 + 32 + 16 + 47 + 32 + 4 + 2 * QUEUE_BITS;
  localparam int REALIGN_BITS = 1 + 6 + 47 + 16 + 63 + 48 + 63;

  logic [UPDATE_BITS+REALIGN_BITS-1:0] release_state;
  logic [UPDATE_BITS+REALIGN_BITS-1:0] tree_state;

  assign release_state = {
    reference.u_update.next_time,
    reference.u_update.pending_frequency_valid, reference.u_update.pending_slope_valid,
    reference.u_update.pending_amplitude_valid, reference.u_update.pending_realign_valid,
    reference.u_update.pending_time, reference.u_update.pending_fire_time, reference.u_update.pending_frequency,
    reference.u_update.pending_slope, reference.u_update.pending_amplitude,
    reference.u_update.fire_phase, reference.u_update.fire_frequency, reference.u_update.fire_slope,
    reference.u_update.fire_amplitude, reference.u_update.fire_step,
    reference.u_update.frequency_value, reference.u_update.amplitude_value, reference.u_update.slope_value,
    reference.u_update.step_value, reference.u_update.epoch, reference.u_update.delay, reference.u_update.status,
    reference.u_update.u_segment_queue.head_valid, reference.u_update.u_segment_queue.tail_valid,
    reference.u_update.u_segment_queue.head_time, reference.u_update.u_segment_queue.head_slope,
    reference.u_update.u_segment_queue.head_step, reference.u_update.u_segment_queue.tail_time,
    reference.u_update.u_segment_queue.tail_slope, reference.u_update.u_segment_queue.tail_step,
    reference.u_update.u_command_queue.head_valid, reference.u_update.u_command_queue.tail_valid,
    reference.u_update.u_command_queue.head_time, reference.u_update.u_command_queue.head_slope,
    reference.u_update.u_command_queue.head_step, reference.u_update.u_command_queue.tail_time,
    reference.u_update.u_command_queue.tail_slope, reference.u_update.u_command_queue.tail_step,
    reference.u_realign.preparing, reference.u_realign.remaining, reference.u_realign.offset_high,
    reference.u_realign.offset_low, reference.u_realign.delta, reference.u_realign.multiplier, reference.u_realign.product
  };

  assign tree_state = {
    tree.u_update.next_time,
    tree.u_update.pending_frequency_valid, tree.u_update.pending_slope_valid,
    tree.u_update.pending_amplitude_valid, tree.u_update.pending_realign_valid,
    tree.u_update.pending_time, tree.u_update.pending_fire_time, tree.u_update.pending_frequency,
    tree.u_update.pending_slope, tree.u_update.pending_amplitude,
    tree.u_update.fire_phase, tree.u_update.fire_frequency, tree.u_update.fire_slope,
    tree.u_update.fire_amplitude, tree.u_update.fire_step,
    tree.u_update.frequency_value, tree.u_update.amplitude_value, tree.u_update.slope_value,
    tree.u_update.step_value, tree.u_update.epoch, tree.u_update.delay, tree.u_update.status,
    tree.u_update.u_segment_queue.head_valid, tree.u_update.u_segment_queue.tail_valid,
    tree.u_update.u_segment_queue.head_time, tree.u_update.u_segment_queue.head_slope,
    tree.u_update.u_segment_queue.head_step, tree.u_update.u_segment_queue.tail_time,
    tree.u_update.u_segment_queue.tail_slope, tree.u_update.u_segment_queue.tail_step,
    tree.u_update.u_command_queue.head_valid, tree.u_update.u_command_queue.tail_valid,
    tree.u_update.u_command_queue.head_time, tree.u_update.u_command_queue.head_slope,
    tree.u_update.u_command_queue.head_step, tree.u_update.u_command_queue.tail_time,
    tree.u_update.u_command_queue.tail_slope, tree.u_update.u_command_queue.tail_step,
    tree.u_realign.preparing, tree.u_realign.remaining, tree.u_realign.offset_high,
    tree.u_realign.offset_low, tree.u_realign.delta, tree.u_realign.multiplier, tree.u_realign.product
  };

  // START IN RESET FROM ONE STATE
  // Both sides power up alike in the registers they share. The tree's own
  // registers may power up in any state.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
      assume (tree_state == release_state);
    end
  end

  // OUTPUTS
  always_comb begin
    output_realign_arrive: assert (tree_realign_arrive == release_realign_arrive);
    output_realign_restart: assert (tree_realign_restart == release_realign_restart);
    output_epoch: assert (tree_epoch == release_epoch);
    output_delay: assert (tree_delay == release_delay);
    output_realign_target: assert (tree_realign_target == release_realign_target);
    output_realign_frequency: assert (tree_realign_frequency == release_realign_frequency);
    output_realign_ready: assert (tree_realign_ready == release_realign_ready);
    output_realign_phase: assert (tree_realign_phase == release_realign_phase);
    output_fire_phase: assert (tree_fire_phase == release_fire_phase);
    output_fire_frequency: assert (tree_fire_frequency == release_fire_frequency);
    output_frequency_value: assert (tree_frequency_value == release_frequency_value);
    output_fire_slope: assert (tree_fire_slope == release_fire_slope);
    output_slope_value: assert (tree_slope_value == release_slope_value);
    output_fire_amplitude: assert (tree_fire_amplitude == release_fire_amplitude);
    output_amplitude_value: assert (tree_amplitude_value == release_amplitude_value);
    output_fire_step: assert (tree_fire_step == release_fire_step);
    output_step_value: assert (tree_step_value == release_step_value);
    output_status: assert (tree_status == release_status);
  end

  // INVARIANTS
  // The shared registers stay equal. A unit that gains a register adds here
  // what it holds in terms of the release's state. A fault run leaves them
  // out, so that its counterexample ends at a port.
  always_comb begin
    if (INVARIANTS) begin
      registers_equal: assert (tree_state == release_state);
    end
  end

endmodule

// Time counter, pending event, ramp queues, fire decisions and status of the tile.
module update_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  position,

  // Decoded chain word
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
  input  logic        write_status_clear,

  // Realign unit
  output logic        realign_arrive,     // snapshot epoch and delay, start the product
  output logic        realign_restart,    // start the product again for a new target
  output logic [46:0] epoch,
  output logic [31:0] delay,
  output logic [46:0] realign_target,
  output logic [47:0] realign_frequency,
  input  logic        realign_ready,

  // Updates in the event cycle
  output logic        fire_phase,
  output logic        fire_frequency,
  output logic [47:0] frequency_value,
  output logic        fire_slope,
  output logic [31:0] slope_value,
  output logic        fire_amplitude,
  output logic [15:0] amplitude_value,
  output logic        fire_step,
  output logic [15:0] step_value,

  output logic [3:0]  status
);

  localparam logic [63:0] REALIGN_CYCLES = 64'd64;

  localparam int STATUS_OVERRUN = 0;
  localparam int STATUS_LATE = 1;
  localparam int STATUS_RAMP_OVERFLOW = 2;
  localparam int STATUS_REALIGN_LATE = 3;

  // TIME COUNTER
  // The register runs one ahead of the time, so that the fire decision for
  // the next cycle compares two registers.
  logic [63:0] next_time;
  logic [63:0] loaded_time;        // time in the cycle after a set time
  logic [63:0] following_time;     // time in the next cycle

  assign loaded_time = timestamp + 64'(position) + 64'd1;
  assign following_time = set_time ? loaded_time : next_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_time <= 64'd1;
    end else if (set_time) begin
      next_time <= timestamp + 64'(position) + 64'd2;
    end else begin
      next_time <= next_time + 64'd1;
    end
  end

  // PENDING EVENT
  logic        pending_frequency_valid;
  logic        pending_slope_valid;
  logic        pending_amplitude_valid;
  logic        pending_realign_valid;
  logic [63:0] pending_time;
  logic [63:0] pending_fire_time;
  logic [47:0] pending_frequency;
  logic [31:0] pending_slope;
  logic [15:0] pending_amplitude;

  logic pending_valid;
  logic pending_due;

  assign pending_valid = pending_frequency_valid || pending_slope_valid || pending_amplitude_valid || pending_realign_valid;
  assign pending_due = pending_valid && pending_fire_time <= next_time;

  // ARRIVAL
  // An event that fires at the next edge leaves the register empty for an
  // update that arrives at the same edge.
  logic        update_arrival;
  logic        pending_held;
  logic        merge;
  logic        replace;
  logic [63:0] realign_deadline;
  logic        realign_in_time;
  logic [63:0] arrival_fire_time;

  assign update_arrival = set_frequency || set_slope || set_amplitude || realign;
  assign pending_held = pending_valid && !pending_due;
  assign merge = update_arrival && pending_held && timestamp == pending_time;
  assign replace = update_arrival && !merge;

  assign realign_deadline = next_time + (REALIGN_CYCLES - 64'd1);
  assign realign_in_time = timestamp >= realign_deadline;
  assign arrival_fire_time = realign_in_time ? timestamp : realign_deadline;

  // SET TIME RETARGET
  logic [63:0] retarget_time;

  assign retarget_time = loaded_time + REALIGN_CYCLES;
  assign realign_restart = set_time && pending_held && pending_realign_valid && pending_fire_time < retarget_time;

  // PENDING REGISTER
  logic frequency_written;

  assign frequency_written = realign || (set_frequency && !(merge && pending_realign_valid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_frequency_valid <= 1'b0;
      pending_slope_valid <= 1'b0;
      pending_amplitude_valid <= 1'b0;
      pending_realign_valid <= 1'b0;
    end else if (replace) begin
      pending_frequency_valid <= set_frequency;
      pending_slope_valid <= set_slope;
      pending_amplitude_valid <= set_amplitude;
      pending_realign_valid <= realign;
    end else if (merge) begin
      pending_frequency_valid <= pending_frequency_valid || set_frequency;
      pending_slope_valid <= pending_slope_valid || set_slope;
      pending_amplitude_valid <= pending_amplitude_valid || set_amplitude;
      pending_realign_valid <= pending_realign_valid || realign;
    end else if (pending_due) begin
      pending_frequency_valid <= 1'b0;
      pending_slope_valid <= 1'b0;
      pending_amplitude_valid <= 1'b0;
      pending_realign_valid <= 1'b0;
    end
  end

  // PENDING TIME CLOCK
  logic pending_time_clk;

  clock_gate u_pending_time_gate (
    .clk         (clk),
    .enable      (replace),
    .test_enable (scan_en),
    .gated_clk   (pending_time_clk)
  );

  always_ff @(posedge pending_time_clk) begin
    pending_time <= timestamp;
  end

  // PENDING FIRE TIME CLOCK
  logic pending_fire_time_enable;
  logic pending_fire_time_clk;

  assign pending_fire_time_enable = realign || replace || realign_restart;

  clock_gate u_pending_fire_time_gate (
    .clk         (clk),
    .enable      (pending_fire_time_enable),
    .test_enable (scan_en),
    .gated_clk   (pending_fire_time_clk)
  );

  always_ff @(posedge pending_fire_time_clk) begin
    if (realign) begin
      pending_fire_time <= arrival_fire_time;
    end else if (replace) begin
      pending_fire_time <= timestamp;
    end else begin
      pending_fire_time <= retarget_time;
    end
  end

  // PENDING FREQUENCY CLOCK
  logic pending_frequency_clk;

  clock_gate u_pending_frequency_gate (
    .clk         (clk),
    .enable      (frequency_written),
    .test_enable (scan_en),
    .gated_clk   (pending_frequency_clk)
  );

  always_ff @(posedge pending_frequency_clk) begin
    pending_frequency <= data[47:0];
  end

  // PENDING SLOPE CLOCK
  logic pending_slope_clk;

  clock_gate u_pending_slope_gate (
    .clk         (clk),
    .enable      (set_slope),
    .test_enable (scan_en),
    .gated_clk   (pending_slope_clk)
  );

  always_ff @(posedge pending_slope_clk) begin
    pending_slope <= data[31:0];
  end

  // PENDING AMPLITUDE CLOCK
  logic pending_amplitude_clk;

  clock_gate u_pending_amplitude_gate (
    .clk         (clk),
    .enable      (set_amplitude),
    .test_enable (scan_en),
    .gated_clk   (pending_amplitude_clk)
  );

  always_ff @(posedge pending_amplitude_clk) begin
    pending_amplitude <= data[15:0];
  end

  // RAMP QUEUES
  logic        segment_due;
  logic [63:0] segment_time;
  logic [31:0] segment_slope;
  logic [15:0] segment_step;
  logic        segment_overflow;
  logic        command_due;
  logic [63:0] command_time;
  logic [31:0] command_slope;
  logic [15:0] command_step;
  logic        command_overflow;

  ramp_queue u_segment_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .next_time     (next_time),
    .arrival       (segment),
    .arrival_time  (timestamp),
    .arrival_slope (data[47:16]),
    .arrival_step  (data[15:0]),
    .clear         (command_due),
    .head_due      (segment_due),
    .head_time     (segment_time),
    .head_slope    (segment_slope),
    .head_step     (segment_step),
    .overflow      (segment_overflow)
  );

  ramp_queue u_command_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .next_time     (next_time),
    .arrival       (command),
    .arrival_time  (timestamp),
    .arrival_slope (data[47:16]),
    .arrival_step  (data[15:0]),
    .clear         (1'b0),
    .head_due      (command_due),
    .head_time     (command_time),
    .head_slope    (command_slope),
    .head_step     (command_step),
    .overflow      (command_overflow)
  );

  // FIRE DECISIONS
  // A command beats a segment due in the same cycle, and a link slope beats
  // both.
  logic ramp_due;
  logic segment_fires;
  logic link_slope_due;

  assign ramp_due = segment_due || command_due;
  assign segment_fires = segment_due && !command_due;
  assign link_slope_due = pending_due && pending_slope_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_phase <= 1'b0;
      fire_frequency <= 1'b0;
      fire_slope <= 1'b0;
      fire_amplitude <= 1'b0;
      fire_step <= 1'b0;
    end else begin
      fire_phase <= pending_due && pending_realign_valid;
      fire_frequency <= pending_due && (pending_frequency_valid || pending_realign_valid);
      fire_slope <= link_slope_due || ramp_due;
      fire_amplitude <= pending_due && pending_amplitude_valid;
      fire_step <= ramp_due;
    end
  end

  always_ff @(posedge clk) begin
    frequency_value <= pending_frequency;
    amplitude_value <= pending_amplitude;
    if (link_slope_due) begin
      slope_value <= pending_slope;
    end else if (command_due) begin
      slope_value <= command_slope;
    end else begin
      slope_value <= segment_slope;
    end
    step_value <= command_due ? command_step : segment_step;
  end

  // LATE FIRES
  logic pending_late;
  logic segment_late;
  logic command_late;

  assign pending_late = pending_due && pending_fire_time < following_time;
  assign segment_late = segment_fires && segment_time < following_time;
  assign command_late = command_due && command_time < following_time;

  // EPOCH AND LINK DELAY
  // Epoch bits 63 to 47 never reach the realign phase, which is taken modulo
  // 2^48 from a product modulo 2^63.
  logic data_unused;

  assign data_unused = ^data[63:48];

  // EPOCH CLOCK
  // The gates of registers with a reset stay open while the reset is
  // asserted. In silicon the reset needs no clock, but a simulation that
  // starts in reset sees no falling reset edge and resets these registers
  // only at a clock edge, as it did before they were gated.
  logic epoch_enable;
  logic epoch_clk;

  assign epoch_enable = write_epoch || !rst_n;

  clock_gate u_epoch_gate (
    .clk         (clk),
    .enable      (epoch_enable),
    .test_enable (scan_en),
    .gated_clk   (epoch_clk)
  );

  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 47'd0;
    end else begin
      epoch <= data[46:0];
    end
  end

  // DELAY CLOCK
  logic delay_enable;
  logic delay_clk;

  assign delay_enable = write_delay || !rst_n;

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (delay_enable),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= 32'd0;
    end else begin
      delay <= data[31:0];
    end
  end

  // REALIGN UNIT
  assign realign_arrive = realign;
  assign realign_target = pending_fire_time[46:0];
  assign realign_frequency = pending_frequency;

  // STATUS
  logic [3:0] status_set;
  logic [3:0] status_clear;
  logic       realign_retarget;

  assign realign_retarget = (realign && !realign_in_time) || realign_restart;

  assign status_set[STATUS_OVERRUN] = replace && pending_held;
  assign status_set[STATUS_LATE] = pending_late || segment_late || command_late || realign_retarget;
  assign status_set[STATUS_RAMP_OVERFLOW] = segment_overflow || command_overflow;
  assign status_set[STATUS_REALIGN_LATE] = realign_retarget;
  assign status_clear = write_status_clear ? data[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 4'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // INVARIANTS
  // The invariants hold only once a reset has acted: from power-up the state
  // is arbitrary. The flag feeds nothing but the checks, so synthesis drops it.
  logic checks_off;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  assign checks_off = !rst_n || !reset_seen;

  realign_product_ready : assert property (@(posedge clk) disable iff (checks_off)
    !fire_phase || realign_ready);

endmodule

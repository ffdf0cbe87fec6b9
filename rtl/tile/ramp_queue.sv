// Two-entry queue of ramp segments or commands in timestamp order.
module ramp_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] next_time,      // counter value plus one
  input  logic        arrival,
  input  logic [63:0] arrival_time,
  input  logic [31:0] arrival_slope,
  input  logic [15:0] arrival_step,
  input  logic        clear,          // empty the queue at the next edge
  output logic        head_due,       // the head fires in the next cycle unless cleared
  output logic [63:0] head_time,
  output logic [31:0] head_slope,
  output logic [15:0] head_step,
  output logic        overflow        // the arrival is discarded at the next edge
);

  logic        head_valid;
  logic        tail_valid;
  logic [63:0] tail_time;
  logic [31:0] tail_slope;
  logic [15:0] tail_step;

  // DUE AND TRUNCATION
  // An arrival drops the entries stamped at or after its own time.
  logic head_kept;
  logic tail_kept;

  assign head_due = head_valid && head_time <= next_time;
  assign head_kept = head_valid && head_time < arrival_time;
  assign tail_kept = tail_valid && tail_time < arrival_time;

  // QUEUE AFTER THE FIRE
  // The head leaves the queue at the edge where it fires, and an arrival at
  // that edge is placed against what remains.
  logic remain_head_valid;
  logic remain_tail_valid;
  logic remain_head_kept;
  logic remain_tail_kept;

  assign remain_head_valid = !clear && (head_due ? tail_valid : head_valid);
  assign remain_tail_valid = !clear && !head_due && tail_valid;
  assign remain_head_kept = !clear && (head_due ? tail_kept : head_kept);
  assign remain_tail_kept = !clear && !head_due && tail_kept;

  // NEXT ENTRIES
  logic write_head_arrival;
  logic write_tail_arrival;

  assign write_head_arrival = arrival && !remain_head_kept;
  assign write_tail_arrival = arrival && remain_head_kept && !remain_tail_kept;
  assign overflow = arrival && remain_head_kept && remain_tail_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (write_head_arrival) begin
      head_valid <= 1'b1;
      tail_valid <= 1'b0;
    end else if (write_tail_arrival) begin
      head_valid <= 1'b1;
      tail_valid <= 1'b1;
    end else begin
      head_valid <= remain_head_valid;
      tail_valid <= remain_tail_valid;
    end
  end

  // HEAD ENTRY CLOCK
  // A gate drives at most 64 flops, so the time and the ramp fields of the
  // entry take one gate each on the same enable.
  logic head_enable;
  logic head_time_clk;
  logic head_ramp_clk;

  assign head_enable = write_head_arrival || head_due;

  clock_gate u_head_time_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_time_clk)
  );

  clock_gate u_head_ramp_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_ramp_clk)
  );

  always_ff @(posedge head_time_clk) begin
    if (write_head_arrival) begin
      head_time <= arrival_time;
    end else begin
      head_time <= tail_time;
    end
  end

  always_ff @(posedge head_ramp_clk) begin
    if (write_head_arrival) begin
      head_slope <= arrival_slope;
      head_step <= arrival_step;
    end else begin
      head_slope <= tail_slope;
      head_step <= tail_step;
    end
  end

  // TAIL ENTRY CLOCK
  logic tail_time_clk;
  logic tail_ramp_clk;

  clock_gate u_tail_time_gate (
    .clk         (clk),
    .enable      (write_tail_arrival),
    .test_enable (scan_en),
    .gated_clk   (tail_time_clk)
  );

  clock_gate u_tail_ramp_gate (
    .clk         (clk),
    .enable      (write_tail_arrival),
    .test_enable (scan_en),
    .gated_clk   (tail_ramp_clk)
  );

  always_ff @(posedge tail_time_clk) begin
    tail_time <= arrival_time;
  end

  always_ff @(posedge tail_ramp_clk) begin
    tail_slope <= arrival_slope;
    tail_step <= arrival_step;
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

  tail_behind_head : assert property (@(posedge clk) disable iff (checks_off)
    !tail_valid || (head_valid && head_time < tail_time));

endmodule

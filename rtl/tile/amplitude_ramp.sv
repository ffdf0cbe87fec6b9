// Amplitude and amplitude step of the channel, delayed to meet the sine lanes.
module amplitude_ramp #(
  parameter int LANE_DELAY = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_amplitude,
  input  logic [15:0] amplitude_value,
  input  logic        load_step,
  input  logic [15:0] step_value,
  output logic [15:0] amplitude_delayed   // amplitude of cycle c, in cycle c + LANE_DELAY
);

  logic [15:0] amplitude;
  logic [15:0] step;

  // SATURATING ADD
  logic [15:0]        step_next;
  logic signed [17:0] amplitude_sum;
  logic [15:0]        amplitude_next;

  assign step_next = load_step ? step_value : step;
  assign amplitude_sum = {2'b00, amplitude} + {{2{step_next[15]}}, step_next};

  always_comb begin
    if (load_amplitude) begin
      amplitude_next = amplitude_value;
    end else if (amplitude_sum[17]) begin
      amplitude_next = 16'd0;
    end else if (amplitude_sum[16]) begin
      amplitude_next = 16'hffff;
    end else begin
      amplitude_next = amplitude_sum[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude <= 16'd0;
    end else begin
      amplitude <= amplitude_next;
    end
  end

  // STEP CLOCK
  // Open while the reset is asserted, as the slope's gate in phase_accum.
  logic step_enable;
  logic step_clk;

  assign step_enable = load_step || !rst_n;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 16'd0;
    end else begin
      step <= step_value;
    end
  end

  // LANE DELAY
  // The line has no reset, because the reset, held with the clock running,
  // fills it with the cleared amplitude.
  logic [15:0] delay_line [LANE_DELAY];

  always_ff @(posedge clk) begin
    delay_line[0] <= amplitude;
    for (int stage = 1; stage < LANE_DELAY; stage++) begin
      delay_line[stage] <= delay_line[stage-1];
    end
  end

  assign amplitude_delayed = delay_line[LANE_DELAY-1];

endmodule

// Phase, frequency and slope of the channel, two samples per cycle.
module phase_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_phase,       // realign in the event cycle
  input  logic [47:0] realign_phase,
  input  logic        load_frequency,   // set frequency or realign
  input  logic [47:0] frequency_value,
  input  logic        load_slope,
  input  logic [31:0] slope_value,
  output logic [47:0] phase_sample0,    // p
  output logic [47:0] phase_sample1     // p + f
);

  logic [47:0] phase;
  logic [47:0] phase_plus_frequency;
  logic [47:0] frequency;
  logic [31:0] slope;

  // UPDATE VALUES
  logic [31:0] slope_next;
  logic [47:0] slope_wide;
  logic [47:0] slope_next_wide;

  assign slope_next = load_slope ? slope_value : slope;
  assign slope_wide = 48'($signed(slope));
  assign slope_next_wide = 48'($signed(slope_next));

  // NEXT STATE
  // The high sample p' + f' is summed from four operands rather than from
  // p' and f', so that no adder output feeds a second carry chain.
  logic [47:0] phase_next;
  logic [47:0] frequency_next;
  logic [47:0] sum_base;
  logic [47:0] sum_frequency;
  logic [47:0] sum_slope;
  logic [47:0] sum_update;
  logic [47:0] phase_plus_frequency_next;

  assign phase_next = load_phase ? realign_phase : phase + {frequency[46:0], 1'b0} + slope_wide;
  assign frequency_next = load_frequency ? frequency_value : frequency + slope_wide + slope_next_wide;

  always_comb begin
    if (load_phase) begin
      sum_base = realign_phase;
      sum_frequency = 48'd0;
      sum_slope = 48'd0;
    end else if (load_frequency) begin
      sum_base = phase_plus_frequency;
      sum_frequency = frequency;
      sum_slope = slope_wide;
    end else begin
      sum_base = phase_plus_frequency;
      sum_frequency = {frequency[46:0], 1'b0};
      sum_slope = {slope_wide[46:0], 1'b0};
    end
    sum_update = load_frequency ? frequency_value : slope_next_wide;
  end

  assign phase_plus_frequency_next = sum_base + sum_frequency + sum_slope + sum_update;

  // STATE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 48'd0;
      phase_plus_frequency <= 48'd0;
      frequency <= 48'd0;
    end else begin
      phase <= phase_next;
      phase_plus_frequency <= phase_plus_frequency_next;
      frequency <= frequency_next;
    end
  end

  // SLOPE CLOCK
  // The gate stays open while the reset is asserted, so that a simulation
  // that starts in reset, with no falling reset edge, still resets the slope
  // at a clock edge. In silicon the reset needs no clock.
  logic slope_enable;
  logic slope_clk;

  assign slope_enable = load_slope || !rst_n;

  clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (slope_enable),
    .test_enable (scan_en),
    .gated_clk   (slope_clk)
  );

  always_ff @(posedge slope_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope <= 32'd0;
    end else begin
      slope <= slope_value;
    end
  end

  assign phase_sample0 = phase;
  assign phase_sample1 = phase_plus_frequency;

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

  high_sample_follows : assert property (@(posedge clk) disable iff (checks_off)
    phase_plus_frequency == phase + frequency);

  realign_sets_frequency : assert property (@(posedge clk) disable iff (checks_off)
    !load_phase || load_frequency);

endmodule

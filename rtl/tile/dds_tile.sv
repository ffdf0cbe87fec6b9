// One channel of the synthesizer, hardened once and placed four times.
module dds_tile #(
  parameter int COARSE_ENTRIES = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   position,
  input  logic [129:0] chain_in,
  output logic [129:0] chain_out,
  output logic [31:0]  dac_data,
  output logic [3:0]   status,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // CHAIN
  logic [63:0] timestamp;
  logic [63:0] data;
  logic        set_frequency;
  logic        set_slope;
  logic        set_amplitude;
  logic        realign;
  logic        set_time;
  logic        segment;
  logic        command;
  logic        write_epoch;
  logic        write_delay;
  logic        write_status_clear;

  chain_stage u_chain (
    .clk                (clk),
    .rst_n              (rst_n),
    .position           (position),
    .chain_in           (chain_in),
    .chain_out          (chain_out),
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
    .write_status_clear (write_status_clear)
  );

  // UPDATE CONTROL
  logic        realign_arrive;
  logic        realign_restart;
  logic [46:0] epoch;
  logic [31:0] delay;
  logic [46:0] realign_target;
  logic [47:0] realign_frequency;
  logic        realign_ready;
  logic [47:0] realign_phase;
  logic        fire_phase;
  logic        fire_frequency;
  logic [47:0] frequency_value;
  logic        fire_slope;
  logic [31:0] slope_value;
  logic        fire_amplitude;
  logic [15:0] amplitude_value;
  logic        fire_step;
  logic [15:0] step_value;

  update_ctrl u_update (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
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
    .realign_arrive     (realign_arrive),
    .realign_restart    (realign_restart),
    .epoch              (epoch),
    .delay              (delay),
    .realign_target     (realign_target),
    .realign_frequency  (realign_frequency),
    .realign_ready      (realign_ready),
    .fire_phase         (fire_phase),
    .fire_frequency     (fire_frequency),
    .frequency_value    (frequency_value),
    .fire_slope         (fire_slope),
    .slope_value        (slope_value),
    .fire_amplitude     (fire_amplitude),
    .amplitude_value    (amplitude_value),
    .fire_step          (fire_step),
    .step_value         (step_value),
    .status             (status)
  );

  realign u_realign (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .arrive    (realign_arrive),
    .restart   (realign_restart),
    .epoch     (epoch),
    .delay     (delay),
    .target    (realign_target),
    .frequency (realign_frequency),
    .phase     (realign_phase),
    .ready     (realign_ready)
  );

  // CHANNEL STATE
  logic [47:0] phase_sample0;
  logic [47:0] phase_sample1;
  logic [15:0] amplitude;

  phase_accum u_phase (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .load_phase      (fire_phase),
    .realign_phase   (realign_phase),
    .load_frequency  (fire_frequency),
    .frequency_value (frequency_value),
    .load_slope      (fire_slope),
    .slope_value     (slope_value),
    .phase_sample0   (phase_sample0),
    .phase_sample1   (phase_sample1)
  );

  amplitude_ramp u_amplitude (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .load_amplitude    (fire_amplitude),
    .amplitude_value   (amplitude_value),
    .load_step         (fire_step),
    .step_value        (step_value),
    .amplitude_delayed (amplitude)
  );

  // SINE LANES
  logic [15:0] sample0;
  logic [15:0] sample1;

  sine_lane #(
    .COARSE_ENTRIES (COARSE_ENTRIES)
  ) u_lane0 (
    .clk       (clk),
    .phase     (phase_sample0),
    .amplitude (amplitude),
    .sample    (sample0)
  );

  sine_lane #(
    .COARSE_ENTRIES (COARSE_ENTRIES)
  ) u_lane1 (
    .clk       (clk),
    .phase     (phase_sample1),
    .amplitude (amplitude),
    .sample    (sample1)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data <= 32'd0;
    end else begin
      dac_data <= {sample1, sample0};
    end
  end

  // SCAN
  // scan_en opens every clock gate in shift (the gates' test enable). The
  // chain ports stay unconnected until the chains are stitched, and
  // scan_mode has no load in the tile, which holds no reset synchronizer.
  logic scan_unused;

  assign scan_unused = scan_mode ^ (^scan_in);
  assign scan_out = 4'd0;

endmodule

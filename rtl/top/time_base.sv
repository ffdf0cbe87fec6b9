// Top-level time counter with set time, and the unknown opcode counter.
module time_base (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   chain_kind,
  input  logic [63:0]  chain_stamp,
  input  logic [3:0]   chain_opcode,
  input  logic         unknown_clear,
  output logic [63:0]  time_count,
  output logic [63:0]  time_ahead,        // time_count + 1
  output logic [15:0]  unknown_count
);

  logic link_word;
  logic set_time;
  logic unknown_opcode;

  assign link_word = (chain_kind == 2'd1);
  assign set_time = link_word && (chain_opcode == 4'd7);
  assign unknown_opcode = link_word && chain_opcode[3];

  // TIME COUNTER
  // The counter one ahead feeds the counter, so no adder sits in front of
  // it, and lets the ramp players decide a cycle early. Its bit 0 is always
  // the inverse of the counter's, so only the upper bits are registers.
  logic [63:1] ahead_upper;

  assign time_ahead = {ahead_upper, !time_count[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_count <= '0;
      ahead_upper <= '0;
    end else if (set_time) begin
      time_count <= chain_stamp;
      ahead_upper <= chain_stamp[63:1] + 63'(chain_stamp[0]);
    end else begin
      time_count <= time_ahead;
      ahead_upper <= ahead_upper + 63'(time_ahead[0]);
    end
  end

  // UNKNOWN OPCODE CLOCK
  // A clear in the same cycle as an unknown opcode leaves a count of one.
  logic count_load;
  logic count_clk;

  assign count_load = unknown_clear || (unknown_opcode && (unknown_count != 16'hFFFF));

  // The gate is open in reset, because the reset synchronizer can power up
  // low and the count would then keep its power-up value in simulation.
  clock_gate u_unknown_count_gate (
    .clk         (clk),
    .enable      (count_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      unknown_count <= '0;
    end else if (unknown_clear) begin
      unknown_count <= {15'd0, unknown_opcode};
    end else begin
      unknown_count <= unknown_count + 16'd1;
    end
  end

endmodule

// Serial multiplier for the realign phase of the epoch oscillator.
module realign (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        arrive,        // realign word in the chain register
  input  logic        restart,       // set time moves the target
  input  logic [46:0] epoch,
  input  logic [31:0] delay,
  input  logic [46:0] target,        // fire time, read in the cycle after a start
  input  logic [47:0] frequency,     // frequency word, read with the target
  output logic [47:0] phase,
  output logic        ready
);

  localparam logic [5:0] ITERATIONS = 6'd48;

  // CONTROL
  logic       preparing;
  logic [5:0] remaining;
  logic       running;

  // The product register keeps the last result through the preparing cycle,
  // so a realign firing there still reads it.
  assign running = remaining != 6'd0;
  assign ready = !running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preparing <= 1'b0;
      remaining <= 6'd0;
    end else if (arrive || restart) begin
      preparing <= 1'b1;
      remaining <= 6'd0;
    end else if (preparing) begin
      preparing <= 1'b0;
      remaining <= ITERATIONS;
    end else if (running) begin
      remaining <= remaining - 6'd1;
    end
  end

  // SNAPSHOT AT ARRIVAL
  // The epoch and delay of the arrival are kept as 1 - epoch + delay[31:16],
  // so that a restart after a later register write still uses them. Only
  // product bits below 63 reach the phase, so 47 bits of time suffice.
  logic        offset_clk;
  logic [46:0] offset_high;
  logic [15:0] offset_low;

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_high <= 47'(delay[31:16]) + ~epoch + 47'd2;
    offset_low <= delay[15:0];
  end

  // MULTIPLICAND
  // Delta = (t + 1 - epoch) * 2^16 + delay, modulo 2^63.
  logic        delta_clk;
  logic [62:0] delta;

  clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (preparing),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta <= {target + offset_high, offset_low};
  end

  // MULTIPLIER AND PRODUCT
  // A restart loads nothing at its own edge, so it stays off the enable and
  // its compare of the set time stays off the clock gates. The two registers
  // hold 111 flops, more than one gate may drive, and take one gate each on
  // the same enable.
  logic        product_enable;
  logic        multiplier_clk;
  logic        product_clk;
  logic [47:0] multiplier;
  logic [62:0] product;
  logic [62:0] product_next;

  assign product_enable = preparing || running;
  assign product_next = {product[61:0], 1'b0} + (multiplier[47] ? delta : 63'd0);

  clock_gate u_multiplier_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (multiplier_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge multiplier_clk) begin
    if (preparing) begin
      multiplier <= frequency;
    end else begin
      multiplier <= {multiplier[46:0], 1'b0};
    end
  end

  always_ff @(posedge product_clk) begin
    if (preparing) begin
      product <= 63'd0;
    end else begin
      product <= product_next;
    end
  end

  // The phase is floor(2 F Delta / 2^16), bits 62 to 15 of F Delta.
  assign phase = product[62:15];

endmodule

// Rules that one proof shows of a unit's outputs and another takes for its inputs.

// HELD VALUES
// The held address, data and direction keep their value at a clk edge
// unless the request was sampled low at the last QUIET_CYCLES edges, or the
// core is in reset or was at the last edge.
module held_rule #(
  parameter int QUIET_CYCLES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [46:0] held,
  output logic        kept
);

  logic [46:0] held_last;
  logic        rst_n_last;
  logic [3:0]  quiet = 4'd0;
  logic [1:0]  samples = 2'd0;

  always_ff @(posedge clk) begin
    held_last <= held;
    rst_n_last <= rst_n;
    if (request) begin
      quiet <= 4'd0;
    end else if (quiet < 4'(QUIET_CYCLES)) begin
      quiet <= quiet + 4'd1;
    end
    if (samples == 2'd0) begin
      samples <= 2'd1;
    end
  end

  assign kept = (samples == 2'd0) || (held == held_last) || (quiet >= 4'(QUIET_CYCLES)) || !rst_n || !rst_n_last;

endmodule

// PLAYER READS
// A player never reads its SRAM in two cycles in a row.
module read_rule (
  input  logic clk,
  input  logic read,
  output logic kept
);

  logic read_last = 1'b0;

  always_ff @(posedge clk) begin
    read_last <= read;
  end

  assign kept = !(read && read_last);

endmodule

// HELD VALUES WHILE BUSY
// The held address, data and direction keep their value at a clk edge at
// which the core's busy flag is high.
module busy_rule (
  input  logic        clk,
  input  logic        busy,
  input  logic [46:0] held,
  output logic        kept
);

  logic [46:0] held_last;
  logic        sampled = 1'b0;

  always_ff @(posedge clk) begin
    held_last <= held;
    sampled <= 1'b1;
  end

  assign kept = !sampled || !busy || (held == held_last);

endmodule

// HOST WAIT AT A TWO-CYCLE SRAM
// An access of the register file is granted by the third cycle in which it
// is asked for, after a player read and its gap at most.
module host_wait_rule (
  input  logic clk,
  input  logic rst_n,
  input  logic host_valid,
  input  logic host_granted,
  output logic kept
);

  logic [1:0] host_wait = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !host_valid || host_granted) begin
      host_wait <= 2'd0;
    end else if (host_wait != 2'd3) begin
      host_wait <= host_wait + 2'd1;
    end
  end

  assign kept = !(host_valid && !host_granted && (host_wait == 2'd2));

endmodule

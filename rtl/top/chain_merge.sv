// Priority merge of link messages, ramp segments and register writes into the chain head.
module chain_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_valid,
  input  logic [127:0] link_data,
  input  logic         segment_valid,
  input  logic [127:0] segment_payload,
  output logic         segment_taken,
  input  logic         register_valid,
  input  logic [71:0]  register_payload,
  output logic         register_taken,
  output logic [129:0] chain_head
);

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_LINK = 2'd1;
  localparam logic [1:0] KIND_SEGMENT = 2'd2;
  localparam logic [1:0] KIND_REGISTER = 2'd3;

  // REGISTER WRITE AGE
  // A register write that has waited REGISTER_WAIT_LIMIT cycles goes ahead of
  // ramp words. Link messages still come first, and at most one comes every
  // seven cycles, so a register write waits at most REGISTER_WAIT_LIMIT + 1
  // cycles.
  localparam int REGISTER_WAIT_LIMIT = 7;

  logic [2:0] register_age;
  logic       register_due;

  assign register_due = (register_age == 3'(REGISTER_WAIT_LIMIT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_age <= 3'd0;
    end else if (!register_valid || register_taken) begin
      register_age <= 3'd0;
    end else if (!register_due) begin
      register_age <= register_age + 3'd1;
    end
  end

  // GRANTS
  // A link message needs no grant, because it is taken in the cycle it is offered.
  logic register_first;

  assign register_first = register_valid && register_due;
  assign segment_taken = segment_valid && !link_valid && !register_first;
  assign register_taken = register_valid && !link_valid && (register_first || !segment_valid);

  // CHAIN HEAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_head <= {KIND_IDLE, 128'd0};
    end else if (link_valid) begin
      chain_head <= {KIND_LINK, link_data};
    end else if (segment_valid && !register_first) begin
      chain_head <= {KIND_SEGMENT, segment_payload};
    end else begin
      chain_head <= {register_valid ? KIND_REGISTER : KIND_IDLE, 56'd0, register_payload};
    end
  end

  // CHECKS
  // Lint would flag the reset read as a plain signal in the assertions.
  /* verilator lint_off SYNCASYNCNET */
  one_grant_per_cycle: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) $countones({link_valid, segment_taken, register_taken}) <= 1
  );

  // A due register write is taken in the next cycle at the latest.
  register_write_bounded: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !$past(register_first && !register_taken) || register_taken
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule

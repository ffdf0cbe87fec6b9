// Round-robin arbiter of the four ramp players, regular segments ahead of command segments.
module segment_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       request_valid,
  input  logic [3:0]       request_command,
  input  logic [3:0][111:0] request_payload,   // stamp, slope, step
  output logic [3:0]       request_granted,
  output logic             segment_valid,
  output logic [127:0]     segment_payload,
  input  logic             segment_taken
);

  logic [1:0] regular_pointer;
  logic [1:0] command_pointer;

  // SELECTION
  logic [3:0] regular_requests;
  logic [3:0] command_requests;
  logic       regular_present;
  logic [3:0] eligible;
  logic [1:0] start_pointer;
  logic [1:0] winner;

  assign regular_requests = request_valid & ~request_command;
  assign command_requests = request_valid & request_command;
  assign regular_present = (regular_requests != 4'd0);
  assign eligible = regular_present ? regular_requests : command_requests;
  assign start_pointer = regular_present ? regular_pointer : command_pointer;

  always_comb begin
    winner = start_pointer;
    for (int offset = 3; offset >= 0; offset--) begin
      if (eligible[start_pointer + 2'(offset)]) begin
        winner = start_pointer + 2'(offset);
      end
    end
  end

  // SEGMENT WORD
  logic [111:0] winner_payload;

  assign winner_payload = request_payload[winner];
  assign segment_valid = (request_valid != 4'd0);
  assign segment_payload = {winner_payload[111:48], winner, !regular_present, 13'd0, winner_payload[47:0]};

  always_comb begin
    request_granted = 4'd0;
    request_granted[winner] = segment_valid && segment_taken;
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regular_pointer <= 2'd0;
      command_pointer <= 2'd0;
    end else if (segment_valid && segment_taken) begin
      if (regular_present) begin
        regular_pointer <= winner + 2'd1;
      end else begin
        command_pointer <= winner + 2'd1;
      end
    end
  end

  // CHECKS
  // Lint would flag the reset read as a plain signal in the assertions.
  /* verilator lint_off SYNCASYNCNET */
  grant_only_to_requester: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) (request_granted & ~request_valid) == 4'd0
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule

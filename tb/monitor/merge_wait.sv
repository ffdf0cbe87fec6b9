// Longest wait of a register write in the chain merge, bound into every chain_merge.
module merge_wait (
  input logic clk,
  input logic rst_n,
  input logic link_valid,
  input logic segment_valid,
  input logic register_valid,
  input logic register_taken
);

  // The merge's own bound on a register write's wait
  localparam int WAIT_BOUND = 8;

  int      waiting = 0;
  int      writes = 0;
  int      longest = 0;
  int      beyond = 0;
  realtime longest_at = 0.0;
  int      busy = 0;
  int      longest_busy = 0;

  // A wait counts the edges at which the write was offered and not taken. A busy stretch counts
  // the edges in a row at which a write would not have been taken.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      waiting = 0;
      busy = 0;
    end else begin
      if (link_valid === 1'b1 || segment_valid === 1'b1) busy++;
      else busy = 0;
      if (busy > longest_busy) longest_busy = busy;
    end
    if (rst_n === 1'b1 && register_valid === 1'b1) begin
      if (register_taken === 1'b1) begin
        writes++;
        if (waiting > WAIT_BOUND) beyond++;
        if (waiting > longest) begin
          longest = waiting;
          longest_at = $realtime;
        end
        waiting = 0;
      end else begin
        waiting++;
      end
    end
  end

  final
    $display("merge wait: %0d register writes, longest wait %0d cycles (taken at %0.1f ns), %0d waited more than %0d cycles, longest busy stretch %0d cycles",
             writes, longest, longest_at, beyond, WAIT_BOUND, longest_busy);

endmodule

bind chain_merge merge_wait u_merge_wait (
  .clk            (clk),
  .rst_n          (rst_n),
  .link_valid     (link_valid),
  .segment_valid  (segment_valid),
  .register_valid (register_valid),
  .register_taken (register_taken)
);

// Longest wait of a register write in the chain merge, with link messages at their closest spacing.
module merge_bound #(
  parameter int WAIT_LIMIT = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_valid,
  input  logic [127:0] link_data,
  input  logic         segment_valid,
  input  logic [127:0] segment_payload,
  input  logic         register_valid,
  input  logic [71:0]  register_payload
);

  logic         segment_taken;
  logic         register_taken;
  logic [129:0] chain_head;

  chain_merge u_merge (
    .clk              (clk),
    .rst_n            (rst_n),
    .link_valid       (link_valid),
    .link_data        (link_data),
    .segment_valid    (segment_valid),
    .segment_payload  (segment_payload),
    .segment_taken    (segment_taken),
    .register_valid   (register_valid),
    .register_payload (register_payload),
    .register_taken   (register_taken),
    .chain_head       (chain_head)
  );

  // INPUTS
  // At most one link message every seven cycles. The register file holds a
  // write until the merge takes it and offers none in reset. Ramp words come
  // as they like.
  logic       first_cycle = 1'b1;
  logic [2:0] since_link = 3'd7;
  logic       register_left = 1'b0;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    if (link_valid) begin
      since_link <= 3'd1;
    end else if (since_link != 3'd7) begin
      since_link <= since_link + 3'd1;
    end
    register_left <= register_valid && !register_taken;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    if (link_valid) begin
      assume (since_link == 3'd7);
    end
    if (register_left && rst_n) begin
      assume (register_valid);
    end
    if (!rst_n) begin
      assume (!register_valid);
    end
  end

  // WAIT
  logic [3:0] waited = 4'd0;

  always_ff @(posedge clk) begin
    if (!register_valid || register_taken) begin
      waited <= 4'd0;
    end else if (waited != 4'd15) begin
      waited <= waited + 4'd1;
    end
  end

  always_comb begin
    register_wait_bounded: assert (waited <= 4'(WAIT_LIMIT));
    register_wait_reached: cover (register_valid && (waited == 4'(WAIT_LIMIT)));
  end

endmodule

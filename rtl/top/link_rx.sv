// Link receiver: pin registers, a two-entry skid buffer and a registered ready.
module link_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_valid,
  input  logic [127:0] link_data,
  output logic         link_ready,
  output logic         message_valid,
  output logic [127:0] message_data,
  input  logic         message_taken
);

  // PIN REGISTERS
  logic         pin_valid;
  logic [127:0] pin_data;
  logic         ready_seen;   // link_ready as the sender saw it at the last edge

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_data <= '0;
      ready_seen <= 1'b0;
    end else begin
      pin_valid <= link_valid;
      pin_data <= link_data;
      ready_seen <= link_ready;
    end
  end

  logic accepted;
  assign accepted = pin_valid && ready_seen;

  // SKID BUFFER
  logic [1:0]   skid_count;
  logic [127:0] skid_head;
  logic [127:0] skid_tail;
  logic         skid_pop;
  logic         skid_push;
  logic [1:0]   next_count;

  assign message_valid = (skid_count != 2'd0) || accepted;
  assign message_data = (skid_count != 2'd0) ? skid_head : pin_data;

  assign skid_pop = (skid_count != 2'd0) && message_taken;
  assign skid_push = accepted && ((skid_count != 2'd0) || !message_taken);

  always_comb begin
    next_count = skid_count;
    if (skid_push && !skid_pop) begin
      next_count = skid_count + 2'd1;
    end else if (skid_pop && !skid_push) begin
      next_count = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_head <= '0;
      skid_tail <= '0;
      link_ready <= 1'b0;
    end else begin
      skid_count <= next_count;
      if (skid_pop) begin
        skid_head <= (skid_count == 2'd2) ? skid_tail : pin_data;
      end else if (skid_push && skid_count == 2'd0) begin
        skid_head <= pin_data;
      end
      if (skid_push && (next_count == 2'd2)) begin
        skid_tail <= pin_data;
      end
      link_ready <= (next_count == 2'd0);
    end
  end

endmodule

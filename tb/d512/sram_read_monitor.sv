// Read timing of the 512x64 SRAM at its pins, bound into every copy of the macro.
module sram_read_monitor (
  input logic       clock,
  input logic       enable,
  input logic       write,
  input logic       read,
  input logic [8:0] address,
  input logic       bist_select,
  input logic       bist_enable,
  input logic       bist_write,
  input logic       bist_read,
  input logic [8:0] bist_address
);
  timeunit 1ns;
  timeprecision 1ps;

  import bicske_dds_512_bench_pkg::*;

  int     memory = -1;
  longint edges = 0;
  longint settle_edge = -1;       // the output holds the read word from just after this edge
  bit     read_before = 1'b0;     // the last edge took a read
  logic [63:0] unsettled = '0;

  // The copy's number follows u_sram in its instance path
  initial begin
    string path;
    path = $sformatf("%m");
    for (int index = 0; index + 6 < path.len(); index++)
      if (path.substr(index, index + 5) == "u_sram" && path[index + 6] inside {"0", "1", "2", "3"})
        memory = path[index + 6] - "0";
    if (memory < 0) begin
      monitor_errors++;
      $error("SRAM monitor %s: no u_sram0 to u_sram3 in the instance path", path);
    end
    monitors++;
  end

  // An access is taken from the port group that A_BIST_EN selects. The kit's model drives A_DOUT at
  // the edge of the read, the macro only after 6.3 to 6.7 ns at the slow corner. The monitor shows a random word on A_DOUT from just after the read's edge to the
  // falling edge after the next one, so that a register that takes A_DOUT at the first edge after
  // the read takes that word instead of the one read. The word comes 0.1 ns after the edge, so that
  // a register loaded at that edge still takes the earlier read's word.
  always @(posedge clock) begin
    bit access, reading, writing;
    logic [8:0] word;
    edges++;
    if (bist_select === 1'b1) begin
      access = bist_enable === 1'b1 && (bist_write === 1'b1 || bist_read === 1'b1);
      reading = bist_enable === 1'b1 && bist_read === 1'b1;
      writing = bist_write === 1'b1;
      word = bist_address;
    end else begin
      access = enable === 1'b1 && (write === 1'b1 || read === 1'b1);
      reading = enable === 1'b1 && read === 1'b1;
      writing = write === 1'b1;
      word = address;
    end
    if (memory >= 0 && access) begin
      accesses_seen[memory]++;
      if (reading) reads_seen[memory]++;
      if (access_logging) access_log[memory].push_back('{$realtime, writing, word});
    end
    if (read_before && access) begin
      monitor_errors++;
      $error("SRAM %0d: %s of word %0d at %0.1f ns, in the cycle after a read", memory,
             writing ? "write" : "read", word, $realtime);
    end
    read_before = reading;
    if (reading) begin
      settle_edge = edges + 1;
      #0.1;
      unsettled = {$urandom, $urandom};
      force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT = unsettled;
    end
  end

  always @(negedge clock)
    if (settle_edge >= 0 && edges >= settle_edge) begin
      release RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT;
      settle_edge = -1;
    end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_read_monitor u_read_monitor (
  .clock        (A_CLK),
  .enable       (A_MEN),
  .write        (A_WEN),
  .read         (A_REN),
  .address      (A_ADDR),
  .bist_select  (A_BIST_EN),
  .bist_enable  (A_BIST_MEN),
  .bist_write   (A_BIST_WEN),
  .bist_read    (A_BIST_REN),
  .bist_address (A_BIST_ADDR)
);

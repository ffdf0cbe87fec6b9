// Read data register of an SRAM wrapper in scan, bound into every copy.
module read_data_probe (
  input logic        clk,
  input logic [63:0] read_data
);
  timeunit 1ns;
  timeprecision 1ps;

  import bicske_dds_bench_pkg::*;

  int memory = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int index = 0; index + 6 < path.len(); index++)
      if (path.substr(index, index + 5) == "u_sram" && path[index + 6] inside {"0", "1", "2", "3"})
        memory = path[index + 6] - "0";
    if (memory < 0) begin
      hook_errors++;
      $error("read data probe %s: no u_sram0 to u_sram3 in the instance path", path);
    end else begin
      probe_captures[memory] = 0;
    end
    probes++;
  end

  // In capture the register keeps the word it holds, and in scan it holds no unknown bit
  always @(posedge clk) begin
    logic [63:0] held;
    bit capture;
    held = read_data;
    capture = scan_capture;
    #0.05;
    if (memory >= 0 && scan_active) begin
      if ($isunknown(read_data)) begin
        hook_errors++;
        $error("SRAM %0d at %0.1f ns: the read data register holds %h in scan", memory, $realtime, read_data);
      end
      if (capture) begin
        probe_captures[memory]++;
        if (read_data !== held) begin
          hook_errors++;
          $error("SRAM %0d at %0.1f ns: the read data register took %h over %h at a capture edge", memory,
                 $realtime, read_data, held);
        end
      end
    end
  end

endmodule

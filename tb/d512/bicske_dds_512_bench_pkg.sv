package bicske_dds_512_bench_pkg;

  import bicske_dds_bench_pkg::*;

  // REGISTER MAP OF THE DERIVATIVE
  localparam logic [15:0] ADDR_RAMP_WORDS = 16'h0008;
  localparam logic [15:0] WINDOW_SPAN     = 16'h1000;
  localparam logic [31:0] ID_DERIVATIVE   = 32'hDD54_0103;
  localparam int          RAMP_WORDS      = 512;

  function automatic logic [15:0] window_address(int memory, int word, bit upper);
    return ADDR_SRAM + 16'(WINDOW_SPAN * memory) + 16'(8 * word) + (upper ? 16'd4 : 16'd0);
  endfunction

  // Start ramp with a 9-bit address; the argument's other bits are free
  function automatic logic [127:0] ramp_start(logic [63:0] stamp, logic [3:0] mask, logic [8:0] address,
                                              logic [46:0] above = '0);
    return link_message(stamp, OP_START, mask, {above, address});
  endfunction

  // SRAM PIN MONITORS
  // The project's own runs bind a monitor to the pins of every copy of the macro
  // (sram_read_monitor.sv), which sign-off's runs may not do. The monitors count the faults they see
  // here, so that every run ends with them, and log the accesses of a window that a test opens.
  typedef struct {
    realtime     at;
    bit          write;
    logic [8:0]  address;
  } sram_access_t;

  int           monitor_errors = 0;
  int           monitors = 0;
  bit           access_logging = 1'b0;
  sram_access_t access_log [4][$];
  longint       reads_seen [4];
  longint       accesses_seen [4];

endpackage

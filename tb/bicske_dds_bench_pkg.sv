package bicske_dds_bench_pkg;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_APB_STATUS    = 16'h0004;
  localparam logic [15:0] ADDR_EPOCH_LO      = 16'h0100;
  localparam logic [15:0] ADDR_EPOCH_HI      = 16'h0104;
  localparam logic [15:0] ADDR_DELAY0        = 16'h0110;
  localparam logic [15:0] ADDR_CH_STATUS0    = 16'h0120;
  localparam logic [15:0] ADDR_PLAYER_STATUS = 16'h0130;
  localparam logic [15:0] ADDR_UNKNOWN_COUNT = 16'h0134;
  localparam logic [15:0] ADDR_TIME_LO       = 16'h0138;
  localparam logic [15:0] ADDR_TIME_HI       = 16'h013C;
  localparam logic [15:0] ADDR_DAC_ENABLE    = 16'h0140;
  localparam logic [15:0] ADDR_DAC_FORMAT    = 16'h0144;
  localparam logic [15:0] ADDR_BIST_CONTROL  = 16'h0148;
  localparam logic [15:0] ADDR_BIST_STATUS   = 16'h014C;
  localparam logic [15:0] ADDR_TABLE_STATE   = 16'h0150;
  localparam logic [15:0] ADDR_BIST_FAIL0    = 16'h0160;
  localparam logic [15:0] ADDR_SRAM          = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'hDD54_0003;
  localparam logic [3:0]  DAC_ENABLE_RESET = 4'hF;
  localparam logic        DAC_FORMAT_RESET = 1'b0;   // two's complement

  // LINK OPCODES
  localparam logic [3:0] OP_NOP       = 4'd0;
  localparam logic [3:0] OP_FREQUENCY = 4'd1;
  localparam logic [3:0] OP_SLOPE     = 4'd2;
  localparam logic [3:0] OP_AMPLITUDE = 4'd3;
  localparam logic [3:0] OP_REALIGN   = 4'd4;
  localparam logic [3:0] OP_START     = 4'd5;
  localparam logic [3:0] OP_STOP      = 4'd6;
  localparam logic [3:0] OP_SET_TIME  = 4'd7;

  // UPDATE TYPES OF THE LATENCY PROBES
  localparam int UPDATE_FREQUENCY = 1;
  localparam int UPDATE_SLOPE     = 2;
  localparam int UPDATE_AMPLITUDE = 3;
  localparam int UPDATE_REALIGN   = 4;
  localparam int UPDATE_SEGMENT   = 5;
  localparam int UPDATE_COMMAND   = 6;

  // Minimum reset lengths and event latency of the specification
  localparam int CORE_RESET_MIN_CYCLES = 16;
  localparam int APB_RESET_MIN_CYCLES  = 4;
  localparam int EVENT_LATENCY         = 10;

  function automatic logic [127:0] link_message(logic [63:0] stamp, logic [3:0] opcode,
                                                logic [3:0] mask, logic [55:0] argument);
    return {stamp, opcode, mask, argument};
  endfunction

  function automatic logic [127:0] frequency_message(logic [63:0] stamp, logic [3:0] mask,
                                                     logic [47:0] frequency);
    return link_message(stamp, OP_FREQUENCY, mask, {8'h00, frequency});
  endfunction

  function automatic logic [127:0] slope_message(logic [63:0] stamp, logic [3:0] mask,
                                                 logic [31:0] slope);
    return link_message(stamp, OP_SLOPE, mask, {24'h0, slope});
  endfunction

  function automatic logic [127:0] amplitude_message(logic [63:0] stamp, logic [3:0] mask,
                                                     logic [15:0] amplitude);
    return link_message(stamp, OP_AMPLITUDE, mask, {40'h0, amplitude});
  endfunction

  function automatic logic [127:0] realign_message(logic [63:0] stamp, logic [3:0] mask,
                                                   logic [47:0] frequency);
    return link_message(stamp, OP_REALIGN, mask, {8'h00, frequency});
  endfunction

  function automatic logic [127:0] start_message(logic [63:0] stamp, logic [3:0] mask,
                                                 logic [7:0] address);
    return link_message(stamp, OP_START, mask, {48'h0, address});
  endfunction

  function automatic logic [127:0] stop_message(logic [63:0] stamp, logic [3:0] mask);
    return link_message(stamp, OP_STOP, mask, 56'h0);
  endfunction

  function automatic logic [15:0] channel_delay_address(int channel);
    return ADDR_DELAY0 + 16'(4 * channel);
  endfunction

  function automatic logic [15:0] channel_status_address(int channel);
    return ADDR_CH_STATUS0 + 16'(4 * channel);
  endfunction

  // SELF-TEST REGISTER FIELDS
  localparam int STATUS_BUSY           = 0;
  localparam int STATUS_DONE           = 1;
  localparam int STATUS_REFUSED        = 2;
  localparam int STATUS_WINDOW_REFUSED = 3;
  localparam int STATUS_FAIL           = 4;    // bits 7:4, one a SRAM
  localparam int STATUS_DROPPED        = 8;
  localparam int TABLE_HELD            = 0;

  // BIST_FAIL_ADDRm, BIST_FAIL_BITS_LOm and BIST_FAIL_BITS_HIm for index 0, 1 and 2
  function automatic logic [15:0] bist_fail_address(int memory, int index);
    return ADDR_BIST_FAIL0 + 16'(16 * memory) + 16'(4 * index);
  endfunction

  // SRAM FAULTS AND PIN MONITORS
  // The project's own runs bind a monitor to the pins of every SRAM macro (tb/sram/sram_bist_monitor.sv),
  // which also plants the faults below in the macro's model. Sign-off's runs may not reach into the
  // design, so there these stay unused and the tests that need them are not run.
  typedef enum int {
    FAULT_NONE, FAULT_STUCK, FAULT_TRANSITION, FAULT_WORD_COUPLING, FAULT_BIT_COUPLING,
    FAULT_ALIAS, FAULT_MASK, FAULT_WRITE_ENABLE_LOW
  } sram_fault_kind_t;

  // STUCK: bit of word stuck at value. TRANSITION: a write cannot move bit of word to value.
  // WORD_COUPLING: a write that moves bit of word to value forces bit other_bit of other_word to
  // value too. BIT_COUPLING: a write that sets bit of word also sets its other_bit. ALIAS: word and
  // other_word select one word. MASK: the bits of mask in A_BM stuck at value, so a value of 1
  // writes them whatever A_BM holds (a mask that is ignored) and 0 never writes them.
  // WRITE_ENABLE_LOW: A_WEN of the functional port group stuck at 0.
  typedef struct {
    sram_fault_kind_t kind;
    int               word;
    int               other_word;
    int               bit_index;
    int               other_bit;
    logic             value;
    logic [63:0]      mask;
  } sram_fault_t;

  sram_fault_t sram_fault [4];

  int           hooks = 0;              // monitors bound, one a macro
  int           hook_errors = 0;
  bit           pins_judged = 1'b0;     // the bench has applied both resets once
  bit           core_reset_low = 1'b0;  // rst_n as the bench drives it
  bit           scan_active = 1'b0;     // scan_mode as the bench drives it
  bit           scan_capture = 1'b0;    // scan_mode high and scan_en low
  logic [63:0]  bist_snapshot [4][512]; // each macro's words at the rise of A_BIST_EN

  // Each macro's last run through its BIST port group, in edges of its own clock counted from the
  // start of the simulation: the first and last edge that sampled A_BIST_EN high and the accesses
  // between them
  longint       bist_enable_first [4];
  longint       bist_enable_last [4];
  longint       bist_access_first [4];
  longint       bist_access_last [4];
  longint       bist_reads [4];
  longint       bist_writes [4];
  longint       bist_idle_inside [4];   // edges with no access between the first and last access
  int           bist_runs [4];
  longint       functional_accesses [4];

  // Read data registers watched in scan capture (tb/sram/read_data_probe.sv)
  int           probes = 0;
  longint       probe_captures [4];

  function automatic logic [15:0] sram_address(int memory, int word, bit upper);
    return ADDR_SRAM + 16'(16'h0800 * memory) + 16'(8 * word) + (upper ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [63:0] ramp_segment(logic [31:0] slope, logic [15:0] step,
                                               logic [15:0] duration);
    return {slope, step, duration};
  endfunction

  function automatic logic [31:0] channel_word(logic [127:0] dac, int channel);
    return dac[32 * channel +: 32];
  endfunction

  function automatic logic signed [15:0] sample(logic [127:0] dac, int channel, int index);
    return dac[32 * channel + 16 * index +: 16];
  endfunction

  function automatic string update_name(int kind);
    case (kind)
      UPDATE_FREQUENCY: return "frequency";
      UPDATE_SLOPE:     return "slope";
      UPDATE_AMPLITUDE: return "amplitude";
      UPDATE_REALIGN:   return "realign";
      UPDATE_SEGMENT:   return "ramp segment";
      UPDATE_COMMAND:   return "ramp command";
      default:          return "unknown";
    endcase
  endfunction

endpackage

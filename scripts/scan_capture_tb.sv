// Loads patterns into the scan chains of a final netlist and checks what each flop took in one capture cycle.
`timescale 1ns / 1ps

`ifndef TOP_MODULE
`define TOP_MODULE bicske_dds
`endif

module scan_capture_tb;

  import scan_capture_design::*;

  // DESIGN
  // TILE_LEVEL selects the tile; a top is the default, bicske_dds unless
  // TOP_MODULE names another. Both clocks run in phase at the shift period,
  // and the resets stay released.
  localparam real PERIOD = 40.0;
  localparam int REPORTED_MISMATCHES = 50;

  logic               clk = 1'b0;
  logic               pclk = 1'b0;
  logic               scan_en = 1'b1;
  logic               scan_mode = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;

`ifdef TILE_LEVEL
  logic [1:0]         position = '0;
  logic [129:0]       chain_in = '0;

  dds_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .position  (position),
    .chain_in  (chain_in),
    .chain_out (),
    .dac_data  (),
    .status    (),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  logic               link_valid = 1'b0;
  logic [127:0]       link_data = '0;
  logic               apb_psel = 1'b0;
  logic               apb_penable = 1'b0;
  logic               apb_pwrite = 1'b0;
  logic [15:0]        apb_paddr = '0;
  logic [31:0]        apb_pwdata = '0;

  `TOP_MODULE dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .link_valid  (link_valid),
    .link_data   (link_data),
    .link_ready  (),
    .dac_data    (),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // D of every chain flop and the enable net of every gate
  scan_capture_probes probes ();

  always #(PERIOD / 2) begin
    clk = ~clk;
    pclk = ~pclk;
  end

  // PATTERN BITS
  // A 64-bit xorshift generator. The share of ones changes from pattern to
  // pattern (1/2, 1/4, 3/4, 1/8, 7/8), so that enables decoded from several
  // bits come up both on and off.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic pattern_bit(int pattern);
    logic [63:0] word = next_random();
    case (pattern % 5)
      1:       return word[0] & word[1];
      2:       return word[0] | word[1];
      3:       return word[0] & word[1] & word[2];
      4:       return word[0] | word[1] | word[2];
      default: return word[0];
    endcase
  endfunction

  function automatic logic [127:0] pattern_word(int pattern);
    logic [127:0] word;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      word[bit_index] = pattern_bit(pattern);
    end
    return word;
  endfunction

  task automatic set_input(string name, logic [255:0] value);
`ifdef TILE_LEVEL
    case (name)
      "position": position = value[1:0];
      "chain_in": chain_in = value[129:0];
      default:    $fatal(1, "scan capture: the directed states set %s, which is no input here", name);
    endcase
`else
    case (name)
      "link_valid":  link_valid = value[0];
      "link_data":   link_data = value[127:0];
      "apb_psel":    apb_psel = value[0];
      "apb_penable": apb_penable = value[0];
      "apb_pwrite":  apb_pwrite = value[0];
      "apb_paddr":   apb_paddr = value[15:0];
      "apb_pwdata":  apb_pwdata = value[31:0];
      default:       $fatal(1, "scan capture: the directed states set %s, which is no input here", name);
    endcase
`endif
  endtask

  task automatic drive_inputs(int pattern);
`ifdef TILE_LEVEL
    position = pattern_word(pattern);
    chain_in = {pattern_word(pattern), pattern_word(pattern)};
`else
    link_valid = pattern_bit(pattern);
    link_data = pattern_word(pattern);
    apb_psel = pattern_bit(pattern);
    apb_penable = pattern_bit(pattern);
    apb_pwrite = pattern_bit(pattern);
    apb_paddr = pattern_word(pattern);
    apb_pwdata = pattern_word(pattern);
`endif
  endtask

  // DIRECTED STATES
  // Chain states and capture inputs that turn chosen enables on or off,
  // from the preparation step. They follow the random patterns.
  logic [FLOPS-1:0] directed_state [];
  int               directed_pattern [$];
  string            directed_name [$];
  logic [255:0]     directed_value [$];

  task automatic read_states(string path);
    int    stream;
    int    number;
    string word;
    string name;
    logic [255:0] value;
    stream = $fopen(path, "r");
    if (stream == 0) begin
      $fatal(1, "scan capture: cannot read %s", path);
    end
    directed_state = new[DIRECTED];
    for (int pattern = 0; pattern < DIRECTED; pattern++) begin
      if ($fscanf(stream, " %s %d", word, number) != 2 || word != "pattern" || number != pattern) begin
        $fatal(1, "scan capture: %s: pattern %0d missing", path, pattern);
      end
      if ($fscanf(stream, " %s %b", word, directed_state[pattern]) != 2 || word != "state") begin
        $fatal(1, "scan capture: %s: no state in pattern %0d", path, pattern);
      end
      forever begin
        if ($fscanf(stream, " %s", word) != 1) begin
          $fatal(1, "scan capture: %s: pattern %0d cut short", path, pattern);
        end
        if (word == "end") break;
        if (word != "input" || $fscanf(stream, " %s %b", name, value) != 2) begin
          $fatal(1, "scan capture: %s: unreadable line in pattern %0d", path, pattern);
        end
        directed_pattern.push_back(pattern);
        directed_name.push_back(name);
        directed_value.push_back(value);
      end
    end
    if ($fscanf(stream, " %s", word) == 1) begin
      $fatal(1, "scan capture: %s holds more than %0d patterns", path, DIRECTED);
    end
    $fclose(stream);
  endtask

  task automatic drive_directed(int pattern);
    foreach (directed_pattern[entry]) begin
      if (directed_pattern[entry] == pattern) begin
        set_input(directed_name[entry], directed_value[entry]);
      end
    end
  endtask

  // STATE
  int offset [CHAINS];
  int longest = 0;
  int patterns;
  int total;
  int results;
  int reported = 0;

  logic [FLOPS-1:0] loaded;      // pattern being shifted in
  logic [FLOPS-1:0] expected;    // what the previous capture should have left
  logic [FLOPS-1:0] data_before;
  logic [GATES-1:0] enable_before;

  // Figures of the pattern being unloaded
  int bank_differing [GATES];
  int bank_wrong [GATES];
  int free_flops;
  int free_differing;
  int free_wrong;
  int memory_unknown;

  // SHIFT
  // At edge e the bit of flop LENGTH - 1 - e of the last capture is at
  // scan_out, and the bit driven now ends in flop longest - 1 - e.
  task automatic shift_step(int edge_index, int pattern, bit unload, bit load);
    int flop;
    int position_in_chain;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (unload && edge_index < LENGTH[chain]) begin
        flop = offset[chain] + LENGTH[chain] - 1 - edge_index;
        if (scan_out[chain] !== expected[flop]) begin
          if (FLOP_GATE[flop] < 0) free_wrong++;
          else bank_wrong[FLOP_GATE[flop]]++;
          if (reported < REPORTED_MISMATCHES) begin
            $fdisplay(results, "mismatch %0d %0d %b %b", pattern - 1, flop, expected[flop], scan_out[chain]);
            reported++;
          end
        end
      end
      position_in_chain = longest - 1 - edge_index;
      if (load && position_in_chain < LENGTH[chain]) begin
        scan_in[chain] = loaded[offset[chain] + position_in_chain];
      end else begin
        scan_in[chain] = next_random() & 1;
      end
    end
  endtask

  // CAPTURE
  // A flop loads its D unless its gate's enable is off, and then keeps the
  // bit it was loaded with.
  task automatic judge_capture(int pattern);
    logic loads;
    int gate;
    for (int g = 0; g < GATES; g++) begin
      bank_differing[g] = 0;
      bank_wrong[g] = 0;
    end
    free_differing = 0;
    free_wrong = 0;
    memory_unknown = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      gate = FLOP_GATE[flop];
      loads = (gate < 0) ? 1'b1 : enable_before[gate];
      expected[flop] = (loads === 1'b1) ? data_before[flop] : (loads === 1'b0) ? loaded[flop] : 1'bx;
      if (loads === 1'b1 && $isunknown(data_before[flop])) begin
        if (FLOP_FROM_MEMORY[flop]) memory_unknown++;
        $fdisplay(results, "unknown %0d %0d", pattern, flop);
      end
      // An unknown D tells a hold from a load as well as a known one
      if ((!$isunknown(data_before[flop]) && data_before[flop] !== loaded[flop])
          || (loads === 1'b0 && $isunknown(data_before[flop]))) begin
        if (gate < 0) free_differing++;
        else bank_differing[gate]++;
      end
    end
  endtask

  task automatic write_records(int pattern);
    int sizes [GATES];
    for (int g = 0; g < GATES; g++) sizes[g] = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (FLOP_GATE[flop] >= 0) sizes[FLOP_GATE[flop]]++;
    end
    for (int g = 0; g < GATES; g++) begin
      $fdisplay(results, "bank %0d %0d %s %0d %0d %0d", pattern, g,
                (enable_before[g] === 1'b1) ? "1" : (enable_before[g] === 1'b0) ? "0" : "x",
                sizes[g], bank_differing[g], bank_wrong[g]);
    end
    $fdisplay(results, "free %0d %0d %0d %0d %0d", pattern, free_flops, free_differing, free_wrong,
              memory_unknown);
  endtask

  // SRAM ACCESS
  // The tables are loaded before the first shift and must be unchanged
  // after the last unload. No SRAM may see an enable high, or A_BIST_EN
  // other than 0, in shift or capture. The pins are sampled a quarter
  // period before each rising edge, when every input has settled, because
  // in zero delay the flops that drive them change at the edge itself.
  int   current_pattern = 0;
  bit   settled = 1'b0;
  logic settled_capture;
  logic [MEMORY_SLOTS-1:0] settled_enable;
  logic [MEMORY_SLOTS-1:0] settled_test_enable;
  logic [MEMORY_SLOTS-1:0] settled_select;

  int clock_edges [MEMORY_SLOTS];
  int test_clock_edges [MEMORY_SLOTS];
  int access_samples [MEMORY_SLOTS][3];
  int access_shift [MEMORY_SLOTS][3];
  int access_capture [MEMORY_SLOTS][3];
  int access_first [MEMORY_SLOTS][3];
  string access_pin [3] = '{"A_MEN", "A_BIST_MEN", "A_BIST_EN"};

  initial begin
    for (int memory = 0; memory < MEMORY_SLOTS; memory++) begin
      clock_edges[memory] = 0;
      test_clock_edges[memory] = 0;
      for (int pin = 0; pin < 3; pin++) begin
        access_samples[memory][pin] = 0;
        access_shift[memory][pin] = 0;
        access_capture[memory][pin] = 0;
        access_first[memory][pin] = -1;
      end
    end
  end

  function automatic void count_access(int memory, int pin, logic value);
    access_samples[memory][pin]++;
    if (value !== 1'b0) begin
      if (settled_capture === 1'b1) access_capture[memory][pin]++;
      else access_shift[memory][pin]++;
      if (access_first[memory][pin] < 0) access_first[memory][pin] = current_pattern;
    end
  endfunction

  always @(negedge clk) begin
    #(PERIOD / 4);
    settled_capture = !scan_en;
    settled_enable = probes.memory_enable;
    settled_test_enable = probes.memory_test_enable;
    settled_select = probes.memory_test_select;
    settled = 1'b1;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      count_access(memory, 2, settled_select[memory]);
    end
  end

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : watch
    always @(posedge probes.memory_clock[memory]) begin
      if (settled) clock_edges[memory]++;
    end
    always @(posedge probes.memory_test_clock[memory]) begin
      if (settled) test_clock_edges[memory]++;
    end
    always @(posedge probes.memory_clock[memory] or posedge probes.memory_test_clock[memory]) begin
      if (settled) begin
        count_access(memory, 0, settled_enable[memory]);
        count_access(memory, 1, settled_test_enable[memory]);
      end
    end
  end

  task automatic write_memory_records();
    for (int memory = 0; memory < MEMORIES; memory++) begin
      $fdisplay(results, "clock %0d %0d %0d", memory, clock_edges[memory], test_clock_edges[memory]);
      for (int pin = 0; pin < 3; pin++) begin
        $fdisplay(results, "access %0d %s %0d %0d %0d %0d", memory, access_pin[pin], access_samples[memory][pin],
                  access_shift[memory][pin], access_capture[memory][pin], access_first[memory][pin]);
      end
    end
    probes.compare_tables(results);
  endtask

  initial begin
    string path;
    probes.load_tables();
    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1) begin
      $fatal(1, "scan capture: no pattern count (+patterns=N)");
    end
    if (!$value$plusargs("states=%s", path)) begin
      $fatal(1, "scan capture: no directed states (+states=PATH)");
    end
    read_states(path);
    total = patterns + DIRECTED;
    if (!$value$plusargs("results=%s", path)) begin
      $fatal(1, "scan capture: no results file (+results=PATH)");
    end
    results = $fopen(path, "w");
    if (results == 0) begin
      $fatal(1, "scan capture: cannot write %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      offset[chain] = (chain == 0) ? 0 : offset[chain - 1] + LENGTH[chain - 1];
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
    end
    free_flops = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (FLOP_GATE[flop] < 0) free_flops++;
    end

    @(negedge clk);
    for (int pattern = 0; pattern <= total; pattern++) begin
      current_pattern = pattern;
      if (pattern < patterns) begin
        for (int flop = 0; flop < FLOPS; flop++) begin
          loaded[flop] = pattern_bit(pattern);
        end
      end else if (pattern < total) begin
        loaded = directed_state[pattern - patterns];
      end

      // Unload the last capture while the next pattern goes in
      for (int edge_index = 0; edge_index < longest; edge_index++) begin
        shift_step(edge_index, pattern, pattern > 0, pattern < total);
        @(negedge clk);
      end
      if (pattern > 0) begin
        write_records(pattern - 1);
      end
      if (pattern == total) begin
        break;
      end

      // One capture edge with scan_en low
      scan_en = 1'b0;
      drive_inputs(pattern);
      if (pattern >= patterns) begin
        drive_directed(pattern - patterns);
      end
      #(PERIOD / 4);
      data_before = probes.data;
      enable_before = probes.enable;
      judge_capture(pattern);
      @(negedge clk);
      scan_en = 1'b1;
    end

    write_memory_records();
    $fdisplay(results, "patterns %0d %0d", patterns, DIRECTED);
    $fclose(results);
    $display("SCAN CAPTURE DONE");
    $finish;
  end

endmodule

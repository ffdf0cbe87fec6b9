module dds_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   position = 2'd0;
  logic [129:0] chain_in = '0;
  logic [129:0] chain_out;
  logic [31:0]  dac_data;
  logic [3:0]   status;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  dds_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .position  (position),
    .chain_in  (chain_in),
    .chain_out (chain_out),
    .dac_data  (dac_data),
    .status    (status),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCK AND WATCHDOG
  real clk_period = 7.5;
  real deadline_us = 400.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("watchdog_us=%f", deadline_us));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40) $display("[%0t ps] ERROR: %s", $time, text);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $error("bench failed with %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    forever begin
      #1000;
      if ($realtime > deadline_us * 1000.0) begin
        fail($sformatf("watchdog: the run did not end within %0.0f us", deadline_us));
        finish_run();
      end
    end
  end

  // CASE FILES
  localparam int CYCLES_MAX = 8192;
  localparam int WORDS_MAX = 4096;
  localparam int RESETS_MAX = 16;
  localparam logic [31:0] META_EMPTY = 32'hFFFF_FFFE;
  localparam logic [163:0] WORD_EMPTY = {41{4'hE}};
  localparam logic [63:0] RESET_EMPTY = {16{4'hE}};
  localparam logic [35:0] OUT_EMPTY = {9{4'hE}};

  logic [31:0]  case_meta [4];
  logic [163:0] case_words [WORDS_MAX + 1];
  logic [63:0]  case_resets [RESETS_MAX + 1];
  logic [35:0]  case_out [CYCLES_MAX + 1];
  int case_cycles = 0;
  int case_word_lines = 0;
  int case_reset_lines = 0;

  task automatic load_case(input string directory, output bit ok);
    ok = 1'b1;
    foreach (case_meta[index]) case_meta[index] = META_EMPTY;
    foreach (case_words[index]) case_words[index] = WORD_EMPTY;
    foreach (case_resets[index]) case_resets[index] = RESET_EMPTY;
    foreach (case_out[index]) case_out[index] = OUT_EMPTY;
    $readmemh({directory, "/meta.hex"}, case_meta);
    foreach (case_meta[index])
      if (case_meta[index] == META_EMPTY) begin
        fail($sformatf("%s/meta.hex is missing or short", directory));
        ok = 1'b0;
        return;
      end
    case_cycles = int'(case_meta[1]);
    case_word_lines = int'(case_meta[2]);
    case_reset_lines = int'(case_meta[3]);
    if (case_meta[0] > 32'd3 || case_cycles < 1 || case_cycles > CYCLES_MAX || case_word_lines < 1
        || case_word_lines > WORDS_MAX || case_reset_lines > RESETS_MAX) begin
      fail($sformatf("%s/meta.hex out of range: %h %h %h %h", directory, case_meta[0], case_meta[1],
                     case_meta[2], case_meta[3]));
      ok = 1'b0;
      return;
    end
    $readmemh({directory, "/chain.hex"}, case_words);
    $readmemh({directory, "/out.hex"}, case_out);
    if (case_reset_lines > 0) $readmemh({directory, "/reset.hex"}, case_resets);
    if (case_words[case_word_lines - 1] === WORD_EMPTY || case_words[case_word_lines] !== WORD_EMPTY) begin
      fail($sformatf("%s/chain.hex does not hold exactly %0d lines", directory, case_word_lines));
      ok = 1'b0;
    end
    if (case_out[case_cycles - 1] === OUT_EMPTY || case_out[case_cycles] !== OUT_EMPTY) begin
      fail($sformatf("%s/out.hex does not hold exactly %0d lines", directory, case_cycles));
      ok = 1'b0;
    end
    if (case_reset_lines > 0 && (case_resets[case_reset_lines - 1] === RESET_EMPTY
                                 || case_resets[case_reset_lines] !== RESET_EMPTY)) begin
      fail($sformatf("%s/reset.hex does not hold exactly %0d lines", directory, case_reset_lines));
      ok = 1'b0;
    end
    for (int index = 1; index < case_word_lines; index++)
      if (case_words[index][163:132] <= case_words[index - 1][163:132]
          || case_words[index][131:130] != 2'b00) begin
        fail($sformatf("%s/chain.hex line %0d cannot be read: %h", directory, index, case_words[index]));
        ok = 1'b0;
        break;
      end
  endtask

  // CASE RUN
  // Outputs are compared at the falling edge in every cycle, and the chain
  // word for the next cycle is driven after that.
  task automatic play_case(input string directory);
    bit ok;
    int word_index, reset_index, mismatches;
    int reset_end;
    logic [129:0] driven;
    bit driven_known;
    logic [1:0] expected_kind;

    load_case(directory, ok);
    if (!ok) return;

    // hold the reset long enough to flush the sample pipeline
    @(negedge clk);
    rst_n = 1'b0;
    position = case_meta[0][1:0];
    chain_in = {2'b00, {4{$urandom()}}};
    repeat (20) @(negedge clk);
    rst_n = 1'b1;

    word_index = 0;
    reset_index = 0;
    reset_end = -1;
    mismatches = 0;
    driven = chain_in;
    driven_known = 1'b1;
    expected_kind = 2'b00;
    for (int at = 0; at < case_cycles; at++) begin
      if (at > 0) @(negedge clk);

      // OUTPUTS
      if ({status, dac_data} !== case_out[at]) begin
        mismatches++;
        if (mismatches <= 12)
          fail($sformatf("%s cycle %0d: status %h dac_data %h, expected status %h dac_data %h", directory,
                         at, status, dac_data, case_out[at][35:32], case_out[at][31:0]));
      end
      if (driven_known && (chain_out[129:128] !== expected_kind || chain_out[127:0] !== driven[127:0])) begin
        mismatches++;
        if (mismatches <= 12)
          fail($sformatf("%s cycle %0d: chain_out %h, expected kind %0d and payload %h", directory, at,
                         chain_out, expected_kind, driven[127:0]));
      end

      // RESETS
      if (reset_index < case_reset_lines && at == int'(case_resets[reset_index][63:32])) begin
        rst_n = 1'b0;
        reset_end = at + int'(case_resets[reset_index][31:0]);
        reset_index++;
      end else if (at == reset_end) begin
        rst_n = 1'b1;
      end

      // CHAIN WORD OF THE NEXT CYCLE
      if (word_index < case_word_lines && int'(case_words[word_index][163:132]) == at + 1) begin
        chain_in = case_words[word_index][129:0];
        word_index++;
      end else begin
        chain_in = {2'b00, $urandom(), $urandom(), $urandom(), $urandom()};
      end
      driven = chain_in;
      expected_kind = (rst_n === 1'b1) ? chain_in[129:128] : 2'b00;
    end
    if (word_index != case_word_lines)
      fail($sformatf("%s: %0d of %0d chain words driven", directory, word_index, case_word_lines));
    if (reset_index != case_reset_lines)
      fail($sformatf("%s: %0d of %0d resets applied", directory, reset_index, case_reset_lines));
    if (mismatches > 12) fail($sformatf("%s: %0d mismatches in all", directory, mismatches));
    $display("%s: %0d cycles compared, %0d mismatches", directory, case_cycles, mismatches);
  endtask

  // TEST SELECTION
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "";
    $display("test %s, clk %0.3f ns", test, clk_period);
    if (test == "queues") begin
      for (int tile = 0; tile < 4; tile++) play_case($sformatf("tests/cases/tile%0d", tile));
    end else begin
      fail($sformatf("unknown test '%s'", test));
    end
    finish_run();
  end

endmodule

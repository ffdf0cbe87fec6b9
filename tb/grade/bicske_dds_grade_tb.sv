// Clock-ratio tests of the 156.25 MHz grade: 25 clk cycles to eight pclk cycles.
module bicske_dds_grade_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bicske_dds_bench_pkg::*;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         link_valid = 1'b0;
  logic [127:0] link_data = '0;
  logic         link_ready;
  logic [127:0] dac_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [4:0]   scan_in = '0;
  logic [4:0]   scan_out;

  bicske_dds dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .link_valid  (link_valid),
    .link_data   (link_data),
    .link_ready  (link_ready),
    .dac_data    (dac_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  localparam int FRAME_CYCLES = 25;      // clk cycles in which pclk returns to the same phase
  localparam int FRAME_PCLK = 8;

  real clk_period = 6.4;
  real pclk_period = 20.0;
  real pclk_offset = 1.3;                // off the 0.4 ns grid on which pclk edges fall against clk
  real deadline_us = 3000.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    void'($value$plusargs("pclk_offset_ns=%f", pclk_offset));
    void'($value$plusargs("watchdog_us=%f", deadline_us));
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(pclk_offset);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
    join_none
  end

  longint cycle = 0;                     // cycle c follows rising edge c
  always @(posedge clk) cycle <= cycle + 1;

  // DAC HISTORY
  localparam int HISTORY = 65536;
  logic [127:0] dac_history [HISTORY];

  always @(negedge clk) dac_history[int'(cycle % HISTORY)] = dac_data;

  // ERRORS AND END OF RUN
  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 60) $display("[%0t ps, cycle %0d] ERROR: %s", $time, cycle, text);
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

  function automatic logic [127:0] dac_at(longint at);
    if (at >= cycle || at <= cycle - HISTORY)
      fail($sformatf("bench: DAC cycle %0d is not in the history", at));
    return dac_history[int'(at % HISTORY)];
  endfunction

  // Every test rests on the ratio, so a run at another one stops at once
  function automatic bit ratio_holds();
    real frame, pclk_frame;
    frame = FRAME_CYCLES * clk_period;
    pclk_frame = FRAME_PCLK * pclk_period;
    if (frame < pclk_frame - 0.001 || frame > pclk_frame + 0.001) begin
      fail($sformatf("bench: the grade's tests need %0d pclk cycles to span %0d clk cycles, not %0.3f and %0.3f ns",
                     FRAME_PCLK, FRAME_CYCLES, pclk_period, clk_period));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // LINK DRIVER
  longint last_link_edge = -1000;

  task automatic wait_cycle(longint at);
    while (cycle < at) @(negedge clk);
  endtask

  // The message is taken at the given edge
  task automatic link_drive_at(longint target, logic [127:0] message);
    if (cycle >= target) begin
      fail($sformatf("bench: link message for edge %0d scheduled too late", target));
      return;
    end
    wait_cycle(target - 1);
    if (clk) @(negedge clk);
    link_valid = 1'b1;
    link_data = message;
    if (link_ready !== 1'b1) fail($sformatf("link_ready is low at edge %0d where a message is due", target));
    @(negedge clk);
    link_valid = 1'b0;
    link_data = ~message;
    last_link_edge = target;
  endtask

  task automatic link_send(input logic [127:0] message, output longint target);
    target = cycle + 1;
    if (target < last_link_edge + 7) target = last_link_edge + 7;
    link_drive_at(target, message);
  endtask

  task automatic link_post(input logic [127:0] message);
    longint target;
    link_send(message, target);
  endtask

  // TIME BASE
  longint anchor_edge = 0;
  logic [63:0] anchor_time = '0;

  function automatic longint cycle_of(logic [63:0] stamp);
    return anchor_edge + 2 + longint'(stamp - anchor_time);
  endfunction

  function automatic logic [63:0] time_of(longint at);
    return anchor_time + 64'(at - anchor_edge - 2);
  endfunction

  task automatic set_time(input logic [63:0] value);
    longint target;
    link_send(link_message(value, OP_SET_TIME, 4'h0, 56'h0), target);
    anchor_edge = target;
    anchor_time = value;
  endtask

  function automatic logic [63:0] time_ahead(longint lead);
    logic [63:0] stamp;
    stamp = time_of(cycle) + 64'(lead);
    return {stamp[63:3], 3'b000};
  endfunction

  // APB MASTER
  typedef enum int {APB_OK, APB_ERROR, APB_ABORTED, APB_STUCK} apb_outcome_t;

  localparam int APB_WAIT_LIMIT = 64;

  longint apb_start_cycle = 0;           // cycle of the falling edge that drives the setup phase
  longint apb_setup_cycle = 0;           // cycle of the rising edge that ends the setup phase
  longint apb_end_cycle = 0;
  realtime apb_start_time = 0.0;
  int apb_waits = 0;
  int apb_setups = 0;

  // Starts at the next pclk falling edge, or at once when the caller stands on one
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output apb_outcome_t outcome,
                              input bit aligned = 1'b0);
    if (!aligned) @(negedge pclk);
    while (presetn !== 1'b1) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_start_cycle = cycle;
    apb_start_time = $realtime;
    apb_setups++;
    @(posedge pclk);
    apb_setup_cycle = cycle;
    @(negedge pclk);
    apb_penable = 1'b1;
    rdata = '0;
    outcome = APB_STUCK;
    apb_waits = 0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        outcome = APB_ABORTED;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        outcome = (apb_pslverr === 1'b1) ? APB_ERROR : APB_OK;
        break;
      end
      apb_waits++;
      if (apb_waits >= APB_WAIT_LIMIT) begin
        fail($sformatf("APB transfer to %h saw no apb_pready in %0d cycles", address, apb_waits));
        break;
      end
    end
    apb_end_cycle = cycle;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = ~write;
    apb_paddr = ~address;
    apb_pwdata = ~wdata;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_outcome_t outcome;
    apb_transfer(1'b1, address, data, unused, outcome);
    if (outcome != APB_OK) fail($sformatf("APB write of %h to %h ended %s", data, address, outcome.name()));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    apb_outcome_t outcome;
    apb_transfer(1'b0, address, 32'h0, data, outcome);
    if (outcome != APB_OK) fail($sformatf("APB read of %h ended %s", address, outcome.name()));
  endtask

  task automatic apb_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s at %h reads %h, expected %h", what, address, data, expected));
  endtask

  // The core performs a core access at the third clk edge after the pclk rising edge at which the
  // APB side raises its request: two edges for the request's synchronizer, then the edge that acts.
  // An idle handshake raises the request at the edge that ends the setup phase.
  function automatic longint expected_edge();
    return apb_setup_cycle + 3;
  endfunction

  // Number of the latest pclk falling edge, read on one
  function automatic longint pclk_index();
    return longint'($rtoi(($realtime - pclk_offset) / pclk_period + 0.5));
  endfunction

  // Falling pclk edge at the given phase of the frame, counted from a reference edge
  longint phase_reference = 0;

  task automatic align_phase(input int phase);
    do @(negedge pclk);
    while ((pclk_index() - phase_reference) % FRAME_PCLK != phase);
  endtask

  // RESETS
  longint core_release_edge = 0;         // first edge that samples rst_n high again

  task automatic core_reset_pulse(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_release_edge = cycle + 1;
  endtask

  task automatic apb_reset_pulse(int cycles);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  // The APB side may refuse core accesses for three pclk cycles after the core leaves reset
  task automatic wait_core_recovered();
    wait_cycle(core_release_edge + 3);
    repeat (5) @(negedge pclk);
  endtask

  task automatic power_on();
    fork
      core_reset_pulse(20);
      begin
        repeat (6) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    wait_core_recovered();
    anchor_edge = core_release_edge - 1;
    anchor_time = '0;
    @(negedge pclk);
    phase_reference = pclk_index();
  endtask

  // DAC HELPERS
  // After a core reset epoch and delays are zero, so a realign makes every channel the same. At an
  // amplitude of 30000 every sample lies within +-16383, where bits 15 and 14 agree in two's
  // complement and differ in offset binary.
  task automatic realign_all();
    logic [63:0] stamp;
    set_time(64'h0000_0005_0000_0000);
    stamp = time_ahead(150);
    link_post(amplitude_message(stamp, 4'hF, 16'd30000));
    link_post(realign_message(stamp, 4'hF, 48'h0123_4000_0000));
    wait_cycle(cycle_of(stamp) + EVENT_LATENCY + 4);
  endtask

  function automatic logic pair_format(logic [31:0] pair);
    logic first, second;
    first = pair[15] ^ pair[14];
    second = pair[31] ^ pair[30];
    return (first == second) ? first : 1'bx;
  endfunction

  // Format and enabled channels at the port, X where they cannot be read: every channel in one
  // format, each showing the zero code or the pair that every other showing channel shows
  function automatic logic [4:0] port_state(longint at);
    logic [127:0] word;
    logic [31:0] shown;
    logic [3:0] mask;
    logic offset_binary;
    word = dac_at(at);
    offset_binary = pair_format(channel_word(word, 0));
    if ($isunknown(offset_binary)) return 5'bx;
    shown = 32'h0;
    mask = 4'h0;
    for (int channel = 0; channel < 4; channel++) begin
      logic [31:0] pair;
      pair = channel_word(word, channel);
      if (pair_format(pair) !== offset_binary) return 5'bx;
      if (pair != (offset_binary ? 32'h8000_8000 : 32'h0)) begin
        if (mask != 4'h0 && pair != shown) return 5'bx;
        shown = pair;
        mask[channel] = 1'b1;
      end
    end
    return {offset_binary, mask};
  endfunction

  // CROSSING AND DAC REGISTERS
  // From each pclk phase of the frame: a TIME_LO read, which returns the time of the cycle before
  // the edge at which the core performs it, then a DAC_ENABLE and a DAC_FORMAT write, each of which
  // must show on every channel from the edge after the one at which the core performs it.
  localparam int PHASE_GAP = 6;          // idle pclk cycles between transfers

  int phase_delay [FRAME_PCLK];
  int phase_key [FRAME_PCLK];

  task automatic phase_time_read(input int phase, input int round);
    logic [31:0] low;
    logic [63:0] started;
    longint performed;
    apb_outcome_t outcome;
    int delay;
    align_phase(phase);
    apb_transfer(1'b0, ADDR_TIME_LO, 32'h0, low, outcome, 1'b1);
    if (outcome != APB_OK) fail($sformatf("TIME_LO read from pclk phase %0d ended %s", phase, outcome.name()));
    started = time_of(apb_start_cycle);
    performed = cycle_of({started[63:32], low}) + 1;
    delay = int'(performed - apb_start_cycle);
    if (performed != expected_edge())
      fail($sformatf("TIME_LO read from pclk phase %0d (setup from cycle %0d) performed at edge %0d, expected %0d",
                     phase, apb_start_cycle, performed, expected_edge()));
    if (round == 0) begin
      phase_delay[phase] = delay;
      phase_key[phase] = int'(apb_start_cycle % FRAME_CYCLES);
    end else if (delay != phase_delay[phase] || int'(apb_start_cycle % FRAME_CYCLES) != phase_key[phase]) begin
      fail($sformatf("TIME_LO reads from pclk phase %0d do not repeat: cycle 25k + %0d and %0d cycles, then 25k + %0d and %0d",
                     phase, phase_key[phase], phase_delay[phase], apb_start_cycle % FRAME_CYCLES, delay));
    end
  endtask

  // The port holds the earlier state up to edge W and the later one from W + 1
  task automatic check_switch(input logic [4:0] earlier, input logic [4:0] later, input longint from,
                              input longint edge_w, input string what);
    wait_cycle(edge_w + 6);
    for (longint at = from; at <= edge_w + 4; at++) begin
      logic [4:0] expected;
      expected = (at <= edge_w) ? earlier : later;
      if (port_state(at) !== expected) begin
        fail($sformatf("%s: cycle %0d shows %h, expected format %b and channels %b (the core performs the write at edge %0d)",
                       what, at, dac_at(at), expected[4], expected[3:0], edge_w));
        return;
      end
    end
  endtask

  task automatic phase_dac_write(input int phase, input bit format_write, input logic [4:0] earlier,
                                 input logic [4:0] later);
    logic [31:0] unused, data;
    apb_outcome_t outcome;
    string what;
    data = format_write ? {31'h2AAA_AAAA, later[4]} : {28'hC3C3_C3C, later[3:0]};
    what = $sformatf("%s write of %h from pclk phase %0d", format_write ? "DAC_FORMAT" : "DAC_ENABLE", data, phase);
    align_phase(phase);
    apb_transfer(1'b1, format_write ? ADDR_DAC_FORMAT : ADDR_DAC_ENABLE, data, unused, outcome, 1'b1);
    if (outcome != APB_OK) fail($sformatf("%s ended %s", what, outcome.name()));
    if (expected_edge() - apb_start_cycle != phase_delay[phase])
      fail($sformatf("%s: its edge W lies %0d cycles after the start, where the TIME_LO read from this phase was performed %0d cycles after it",
                     what, expected_edge() - apb_start_cycle, phase_delay[phase]));
    check_switch(earlier, later, apb_start_cycle - 2, expected_edge(), what);
    repeat (PHASE_GAP) @(negedge pclk);
  endtask

  task automatic test_crossing();
    logic [4:0] state, next;
    int keys_seen;
    logic [FRAME_CYCLES - 1:0] keys;
    power_on();
    if (!ratio_holds()) begin
      finish_run();
      return;
    end
    realign_all();
    if (port_state(cycle - 1) !== 5'h0F) fail($sformatf("bench: the realigned port shows %h", dac_at(cycle - 1)));

    for (int round = 0; round < 2; round++)
      for (int phase = 0; phase < FRAME_PCLK; phase++) begin
        phase_time_read(phase, round);
        repeat (PHASE_GAP) @(negedge pclk);
      end
    keys = '0;
    for (int phase = 0; phase < FRAME_PCLK; phase++) keys[phase_key[phase]] = 1'b1;
    keys_seen = $countones(keys);
    if (keys_seen != FRAME_PCLK) fail($sformatf("bench: the %0d pclk phases start in only %0d cycles of the frame",
                                                FRAME_PCLK, keys_seen));
    for (int phase = 0; phase < FRAME_PCLK; phase++)
      $display("crossing: a transfer from the pclk falling edge in cycle 25k + %0d is performed %0d cycles later",
               phase_key[phase], phase_delay[phase]);

    // Each phase turns two channels and the format, and a write of the value in force changes nothing
    state = 5'h0F;
    for (int phase = 0; phase < FRAME_PCLK; phase++) begin
      next = {state[4], state[3:0] ^ 4'(4'b0011 << (phase % 3))};
      if (next[3:0] == 4'h0) next[3:0] = 4'h9;
      phase_dac_write(phase, 1'b0, state, next);
      state = next;
      next = {~state[4], state[3:0]};
      phase_dac_write(phase, 1'b1, state, next);
      state = next;
    end
    phase_dac_write(3, 1'b0, state, state);
    phase_dac_write(6, 1'b1, state, state);
    apb_check(ADDR_DAC_ENABLE, 32'(state[3:0]), "DAC_ENABLE after the phase writes");
    apb_check(ADDR_DAC_FORMAT, 32'(state[4]), "DAC_FORMAT after the phase writes");
    finish_run();
  endtask

  // TIME AFTER A CORE RESET
  // The counters read zero in the cycle in which the core leaves reset, the second edge that
  // samples rst_n high. A TIME_LO read from each pclk phase after resets of both parities.
  task automatic time_after_reset(input int cycles, input int phase);
    logic [31:0] low, high;
    logic [63:0] value, expected, stamp;
    apb_outcome_t outcome;
    longint event_cycle;
    @(negedge clk);
    core_reset_pulse(cycles);
    wait_core_recovered();
    anchor_edge = core_release_edge - 1;
    anchor_time = '0;
    align_phase(phase);
    apb_transfer(1'b0, ADDR_TIME_LO, 32'h0, low, outcome, 1'b1);
    if (outcome != APB_OK) fail($sformatf("TIME_LO read after a core reset ended %s", outcome.name()));
    if (expected_edge() - apb_start_cycle != phase_delay[phase])
      fail($sformatf("TIME_LO read from pclk phase %0d after a core reset: its edge W lies %0d cycles after the start, %0d before the reset",
                     phase, expected_edge() - apb_start_cycle, phase_delay[phase]));
    expected = 64'(expected_edge() - 1 - (core_release_edge + 1));
    apb_read(ADDR_TIME_HI, high);
    value = {high, low};
    if (value !== expected)
      fail($sformatf("TIME reads %0d from pclk phase %0d after a core reset of %0d cycles, expected %0d",
                     value, phase, cycles, expected));

    // The tiles' counters, through the cycle in which an update fires
    stamp = time_ahead(140);
    link_post(amplitude_message(stamp, 4'hF, 16'd28000));
    link_post(frequency_message(stamp, 4'hF, 48'h0123_4000_0000 + 48'(phase)));
    event_cycle = cycle_of(stamp);
    wait_cycle(event_cycle + EVENT_LATENCY + 2);
    for (int channel = 0; channel < 4; channel++)
      if (channel_word(dac_at(event_cycle + EVENT_LATENCY - 1), channel) !== 32'h0
          || channel_word(dac_at(event_cycle + EVENT_LATENCY), channel) === 32'h0)
        fail($sformatf("channel %0d after a core reset of %0d cycles: the update at time %0d does not first show in cycle %0d",
                       channel, cycles, stamp, event_cycle + EVENT_LATENCY));
  endtask

  task automatic test_time_reset();
    power_on();
    if (!ratio_holds()) begin
      finish_run();
      return;
    end
    set_time(64'h0000_0006_0000_0100);
    for (int phase = 0; phase < FRAME_PCLK; phase++) begin
      phase_time_read(phase, 0);
      repeat (PHASE_GAP) @(negedge pclk);
    end
    for (int phase = 0; phase < FRAME_PCLK; phase++) begin
      time_after_reset(CORE_RESET_MIN_CYCLES + 1, phase);
      time_after_reset(CORE_RESET_MIN_CYCLES, (phase + 3) % FRAME_PCLK);
    end
    finish_run();
  endtask

  // PRESETN WHILE A REGISTER WRITE WAITS IN THE MERGE
  // Register writes take the merge's last place. Every link message is a stop for all four
  // channels, stamped below the one before and above the first, so each player keeps two waiting
  // commands and sends a command word for every message, and every player plays 16-cycle segments
  // from all 256 words of its SRAM. The traffic repeats every 112 cycles and pclk every 25, so
  // both repeat together every 2,800 cycles, 896 pclk cycles. The write's length is measured from
  // every pclk falling edge of that period, and presetn meets the longest writes at every step.
  localparam int MERGE_FRAME = 896;
  localparam int MERGE_STRIDE = 15;      // prime to 896, so that the measured writes visit every edge
  localparam int MERGE_CHOSEN = 3;
  localparam int MERGE_CHANNEL = 1;      // its DELAY is rewritten with its own value
  localparam int MERGE_SETTLE_CYCLES = 200;
  localparam logic [31:0] MERGE_LOWER = {16'h0, 16'd16};
  localparam logic [63:0] MERGE_FIRST_STOP = 64'h0000_0001_0000_0000;
  localparam logic [63:0] MERGE_LAST_STOP = 64'h0000_0002_0000_0000;
  localparam logic [15:0] MERGE_OFFSETS = 16'hCC27;   // start of each player's ramp, channel 0 low

  bit merge_traffic = 1'b0;
  int merge_messages = 0;
  longint merge_reference = 0;
  int merge_trials = 0;
  int merge_failed = 0;

  function automatic logic [31:0] merge_upper(int memory, int word);
    return {8'hB0 + 8'(memory), 8'(word), 8'h5A ^ 8'(word), 8'h30 + 8'(memory)};
  endfunction

  function automatic logic [31:0] merge_delay(int channel);
    return 32'h0003_2000 + 32'h0101_0000 * channel;
  endfunction

  task automatic merge_align(input int position);
    do @(negedge pclk);
    while ((pclk_index() - merge_reference) % MERGE_FRAME != position);
  endtask

  task automatic merge_link_traffic(input logic [63:0] start);
    longint target;
    target = cycle_of(start) + 24;
    link_drive_at(target, stop_message(start + MERGE_FIRST_STOP, 4'hF));
    while (merge_traffic) begin
      target += 7;
      link_drive_at(target, stop_message(start + MERGE_LAST_STOP - 64'(merge_messages), 4'hF));
      merge_messages++;
    end
  endtask

  // One presetn pulse from the setup of the DELAY write plus step pclk cycles, then an SRAM read and
  // an EPOCH_LO read, the first of them from the falling edge at which presetn rises
  task automatic merge_trial(input int position, input int step, input bit sram_first);
    logic [31:0] epoch_value, unused;
    logic [31:0] data [2];
    logic [31:0] expected [2];
    logic [15:0] address [2];
    string name [2];
    apb_outcome_t outcome [2];
    apb_outcome_t write_outcome;
    int memory, word, setups;
    bit failed;
    memory = merge_trials % 4;
    word = (merge_trials / 4) % 256;
    epoch_value = 32'h5E00_0000 + 32'(merge_trials);
    apb_write(ADDR_EPOCH_LO, epoch_value);
    address[sram_first ? 0 : 1] = sram_address(memory, word, 1'b1);
    expected[sram_first ? 0 : 1] = merge_upper(memory, word);
    name[sram_first ? 0 : 1] = $sformatf("SRAM %0d word %0d", memory, word);
    address[sram_first ? 1 : 0] = ADDR_EPOCH_LO;
    expected[sram_first ? 1 : 0] = epoch_value;
    name[sram_first ? 1 : 0] = "EPOCH_LO";

    merge_align(position);
    setups = apb_setups;
    fork
      apb_transfer(1'b1, channel_delay_address(MERGE_CHANNEL), merge_delay(MERGE_CHANNEL), unused,
                   write_outcome, 1'b1);
      begin
        wait (apb_setups != setups);
        repeat (step) @(negedge pclk);
        apb_reset_pulse(APB_RESET_MIN_CYCLES);
      end
    join
    for (int index = 0; index < 2; index++)
      apb_transfer(1'b0, address[index], 32'h0, data[index], outcome[index], index == 0);

    failed = 1'b0;
    for (int index = 0; index < 2; index++)
      if (outcome[index] != APB_OK || data[index] !== expected[index]) begin
        failed = 1'b1;
        fail($sformatf("presetn %0d pclk cycles into a DELAY%0d write from merge phase %0d: the %s read, of %s, ended %s with %h, expected %h",
                       step, MERGE_CHANNEL, position, (index == 0) ? "first" : "second", name[index],
                       outcome[index].name(), data[index], expected[index]));
      end

    // A core access left over from the trial must not reach the next one
    repeat (MERGE_SETTLE_CYCLES) @(negedge clk);
    apb_check(ADDR_EPOCH_LO, epoch_value, $sformatf("EPOCH_LO after presetn %0d pclk cycles into the write", step));
    merge_trials++;
    if (failed) merge_failed++;
  endtask

  task automatic test_presetn_merge();
    logic [63:0] start;
    int length [MERGE_FRAME];
    int chosen [MERGE_CHOSEN];
    int histogram [16];
    logic [31:0] unused;
    apb_outcome_t outcome;
    power_on();
    if (!ratio_holds()) begin
      finish_run();
      return;
    end

    // every word of every SRAM a 16-cycle segment, the lower half held once for all
    apb_write(sram_address(0, 0, 1'b0), MERGE_LOWER);
    for (int memory = 0; memory < 4; memory++)
      for (int word = 0; word < 256; word++)
        apb_write(sram_address(memory, word, 1'b1), merge_upper(memory, word));
    apb_write(ADDR_TABLE_STATE, 32'h0);
    for (int channel = 0; channel < 4; channel++)
      apb_write(channel_delay_address(channel), merge_delay(channel));
    set_time(64'h0000_000A_0000_0000);

    start = time_ahead(200);
    for (int channel = 0; channel < 4; channel++)
      link_post(start_message(start + 64'(MERGE_OFFSETS[4 * channel +: 4]), 4'(1 << channel), 8'd0));
    merge_traffic = 1'b1;
    fork
      merge_link_traffic(start);
      begin
        wait_cycle(cycle_of(start) + 240);
        @(negedge pclk);
        merge_reference = pclk_index();

        // the write's length from every phase, one write every MERGE_STRIDE pclk cycles
        foreach (length[position]) length[position] = -1;
        foreach (histogram[index]) histogram[index] = 0;
        for (int count = 0; count < MERGE_FRAME; count++) begin
          int position;
          position = (count * MERGE_STRIDE) % MERGE_FRAME;
          merge_align(position);
          apb_transfer(1'b1, channel_delay_address(MERGE_CHANNEL), merge_delay(MERGE_CHANNEL), unused,
                       outcome, 1'b1);
          if (outcome != APB_OK)
            fail($sformatf("DELAY%0d write from merge phase %0d ended %s", MERGE_CHANNEL, position, outcome.name()));
          length[position] = apb_waits + 2;
          histogram[(apb_waits + 2 < 15) ? apb_waits + 2 : 15]++;
        end
        for (int index = 0; index < 16; index++)
          if (histogram[index] > 0) $display("presetn merge: %0d writes took %0d pclk cycles", histogram[index], index);

        // the longest writes, each in another phase of pclk against clk
        for (int pick = 0; pick < MERGE_CHOSEN; pick++) begin
          chosen[pick] = -1;
          foreach (length[position]) begin
            bit taken;
            taken = 1'b0;
            for (int other = 0; other < pick; other++)
              if (position % FRAME_PCLK == chosen[other] % FRAME_PCLK) taken = 1'b1;
            if (!taken && (chosen[pick] < 0 || length[position] > length[chosen[pick]])) chosen[pick] = position;
          end
        end

        // again, and presetn from the write's setup to past its transfer
        foreach (chosen[pick]) begin
          int again;
          merge_align(chosen[pick]);
          apb_transfer(1'b1, channel_delay_address(MERGE_CHANNEL), merge_delay(MERGE_CHANNEL), unused,
                       outcome, 1'b1);
          again = apb_waits + 2;
          $display("presetn merge: the write from merge phase %0d took %0d pclk cycles, then %0d", chosen[pick],
                   length[chosen[pick]], again);
          if (again != length[chosen[pick]])
            fail($sformatf("bench: the write from merge phase %0d took %0d pclk cycles, then %0d", chosen[pick],
                           length[chosen[pick]], again));
          for (int step = 0; step <= length[chosen[pick]] + 4; step++)
            for (int order = 0; order < 2; order++) merge_trial(chosen[pick], step, order == 0);
        end
        merge_traffic = 1'b0;
      end
    join

    repeat (MERGE_SETTLE_CYCLES) @(negedge clk);
    for (int channel = 0; channel < 4; channel++) begin
      apb_check(channel_delay_address(channel), merge_delay(channel), "DELAY after the merge trials");
      apb_check(channel_status_address(channel), 32'h0, "CH_STATUS after the merge trials");
    end
    apb_check(ADDR_PLAYER_STATUS, 32'h0, "PLAYER_STATUS after the merge trials");
    $display("presetn merge: %0d trials over %0d link messages, %0d failed", merge_trials, merge_messages,
             merge_failed);
    finish_run();
  endtask

  // TRIAL DRAWS
  // The testbench draws from its own generator, so that both simulators run the same trials
  int unsigned draw_state = 32'h2545_F491;

  initial begin
    int unsigned seed;
    if ($value$plusargs("trial_seed=%d", seed)) draw_state = 32'h9E37_79B9 * (seed + 1);
  end

  function automatic int unsigned draw(int unsigned limit);
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return draw_state % limit;
  endfunction

  function automatic logic [31:0] draw_word();
    logic [31:0] word;
    word = draw(32'h8000_0000);
    return {word[30:0], 1'(draw(2))};
  endfunction

  // Holds the message until link_ready takes it
  task automatic link_send_held(input logic [127:0] message, output longint target);
    if (clk) @(negedge clk);
    link_valid = 1'b1;
    link_data = message;
    while (link_ready !== 1'b1) @(negedge clk);
    target = cycle + 1;
    @(negedge clk);
    link_valid = 1'b0;
    link_data = ~message;
    last_link_edge = target;
  endtask

  // BOTH RESETS TOGETHER
  // Each trial leaves a random state: registers and an SRAM word written, every channel shown on the port,
  // unknown opcodes counted, overruns flagged with their updates still pending, and on some trials a core
  // write in flight. Both resets then fall at one instant, from each pclk phase of the frame and a random
  // point of the pclk cycle. A DELAY2 write starts on the first pclk falling edge after rst_n rises at which
  // presetn is high. The APB side may refuse a core access up to three pclk cycles after the core leaves
  // reset, so the write may be performed or refused, and DELAY2 must read the written value or zero to match.
  localparam int BOTH_ROUNDS = 8;        // trials from each pclk phase
  localparam int BOTH_PENDING_LEAD = 3000;
  localparam logic [63:0] BOTH_TIME = 64'h0000_0007_7777_0000;

  // Reset values of the core registers, from the register map and the specification's core reset
  localparam int CORE_REGISTERS = 16;
  localparam logic [15:0] RESET_ADDRESS [CORE_REGISTERS] = '{
    ADDR_EPOCH_LO, ADDR_EPOCH_HI, 16'h0110, 16'h0114, 16'h0118, 16'h011C, 16'h0120, 16'h0124, 16'h0128,
    16'h012C, ADDR_PLAYER_STATUS, ADDR_UNKNOWN_COUNT, ADDR_DAC_ENABLE, ADDR_DAC_FORMAT, ADDR_BIST_STATUS,
    ADDR_TABLE_STATE};
  localparam logic [31:0] RESET_VALUE [CORE_REGISTERS] = '{
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0000_000F, 32'h0, 32'h0,
    32'h1};
  localparam int DELAY2_INDEX = 4;

  int both_performed = 0;
  int both_refused = 0;
  int both_in_flight = 0;

  task automatic check_dac_zero(input longint from, input longint last, input string what);
    for (longint at = from; at <= last; at++)
      if (dac_at(at) !== '0) begin
        fail($sformatf("%s: dac_data is %h in cycle %0d, expected zero", what, dac_at(at), at));
        return;
      end
  endtask

  task automatic leave_random_state(input int trial, output int memory, output int word,
                                    output logic [63:0] word_value);
    logic [31:0] epoch_high, held_low, status;
    logic [31:0] delays [4];
    logic [3:0] enable, overrun_mask;
    logic offset_binary;
    logic [63:0] stamp, pending;
    int unknown_count;

    // registers and one SRAM word
    memory = draw(4);
    word = draw(256);
    word_value = {draw_word(), draw_word()};
    apb_write(sram_address(memory, word, 1'b0), word_value[31:0]);
    apb_write(sram_address(memory, word, 1'b1), word_value[63:32]);
    epoch_high = draw_word() | 32'h1;
    held_low = draw_word() | 32'h1;
    apb_write(ADDR_EPOCH_LO, draw_word());
    apb_write(ADDR_EPOCH_HI, epoch_high);
    apb_write(ADDR_EPOCH_LO, held_low);
    foreach (delays[channel]) begin
      delays[channel] = {12'h0, 4'(draw(16)), 16'(draw(65536))} | 32'h1;
      apb_write(channel_delay_address(channel), delays[channel]);
    end
    enable = 4'(1 + draw(14));
    offset_binary = 1'(draw(2));
    apb_write(ADDR_DAC_ENABLE, 32'(enable));
    apb_write(ADDR_DAC_FORMAT, 32'(offset_binary));

    // every channel shown, then unknown opcodes and overruns whose updates stay pending
    set_time(64'h0000_0005_0000_0000 + 64'(trial) * 64'h1_0000);
    stamp = time_ahead(150);
    link_post(amplitude_message(stamp, 4'hF, 16'd30000));
    link_post(realign_message(stamp, 4'hF, 48'h0123_4000_0000 + 48'(trial)));
    wait_cycle(cycle_of(stamp) + EVENT_LATENCY + 4);
    unknown_count = 1 + draw(3);
    repeat (unknown_count) link_post(link_message(time_ahead(200), 4'(8 + draw(8)), 4'hF, 56'h0));
    overrun_mask = 4'(1 + draw(15));
    pending = time_ahead(BOTH_PENDING_LEAD);
    link_post(frequency_message(pending, overrun_mask, 48'h0200_0000_0000));
    link_post(frequency_message(pending + 64'd8, overrun_mask, 48'h0300_0000_0000));

    // the state in force before the resets
    apb_check(ADDR_EPOCH_LO, held_low, "EPOCH_LO before both resets");
    apb_check(ADDR_EPOCH_HI, epoch_high, "EPOCH_HI before both resets");
    foreach (delays[channel])
      apb_check(channel_delay_address(channel), delays[channel], "DELAY before both resets");
    apb_check(ADDR_DAC_ENABLE, 32'(enable), "DAC_ENABLE before both resets");
    apb_check(ADDR_DAC_FORMAT, 32'(offset_binary), "DAC_FORMAT before both resets");
    apb_check(ADDR_UNKNOWN_COUNT, 32'(unknown_count), "UNKNOWN_COUNT before both resets");
    for (int channel = 0; channel < 4; channel++) begin
      apb_read(channel_status_address(channel), status);
      if (status[0] !== overrun_mask[channel])
        fail($sformatf("CH_STATUS%0d reads %h before both resets, expected the overrun flag %b", channel, status,
                       overrun_mask[channel]));
    end
    if (dac_data === '0) fail("bench: the port shows no channel before both resets");
  endtask

  task automatic both_reset_trial(input int phase, input int trial);
    logic [31:0] written, low, high, unused;
    logic [63:0] word_value, expected_time;
    logic [15:0] flight_address;
    int memory, word, core_cycles, apb_cycles, setups;
    bit in_flight;
    real delay;
    longint entered, taken;
    realtime released, window_end;
    apb_outcome_t outcome, write_outcome, flight_outcome;
    string what;

    leave_random_state(trial, memory, word, word_value);
    written = draw_word() | 32'h1;
    core_cycles = CORE_RESET_MIN_CYCLES;
    apb_cycles = APB_RESET_MIN_CYCLES;
    if (trial % 2 == 1) begin
      core_cycles += draw(4);
      apb_cycles += draw(4);
    end
    in_flight = 1'(draw(2));
    flight_address = (draw(2) == 0) ? ADDR_EPOCH_LO : channel_delay_address(draw(4));

    // Off the 0.1 ns grid of the clk edges, so that no edge samples a reset as it changes
    delay = 0.05 + 0.1 * draw(in_flight ? 1000 : 200);
    align_phase(phase);
    setups = apb_setups;
    fork
      if (in_flight) apb_transfer(1'b1, flight_address, draw_word(), unused, flight_outcome, 1'b1);
      begin
        if (in_flight) wait (apb_setups != setups);
        #(delay);
        rst_n = 1'b0;
        presetn = 1'b0;
        entered = cycle + 1;
        fork
          begin
            repeat (core_cycles) @(posedge clk);
            @(negedge clk);
            rst_n = 1'b1;
            core_release_edge = cycle + 1;
            released = $realtime;
            link_send_held(link_message(BOTH_TIME, OP_SET_TIME, 4'h0, 56'h0), taken);
          end
          begin
            repeat (apb_cycles) @(posedge pclk);
            @(negedge pclk);
            presetn = 1'b1;
          end
          begin
            wait (rst_n === 1'b1);
            @(negedge pclk);
            wait (presetn === 1'b1);
            apb_transfer(1'b1, channel_delay_address(2), written, unused, write_outcome, 1'b1);
          end
        join
      end
    join
    if (in_flight) both_in_flight++;
    what = $sformatf("both resets (%0d clk and %0d pclk cycles) from pclk phase %0d and %0.2f ns%s", core_cycles,
                     apb_cycles, phase, delay, in_flight ? " after a core write's setup" : "");

    // The core leaves reset at the second edge that samples rst_n high, and link_ready rises a cycle later
    if (taken != core_release_edge + 3)
      fail($sformatf("%s: the first link message is taken at edge %0d, expected %0d", what, taken,
                     core_release_edge + 3));
    anchor_edge = taken;
    anchor_time = BOTH_TIME;
    window_end = released + 1.5 * clk_period + 3.0 * pclk_period;
    case (write_outcome)
      APB_OK: both_performed++;
      APB_ERROR: begin
        both_refused++;
        if (apb_start_time > window_end)
          fail($sformatf("%s: the DELAY2 write from %0.1f ns after rst_n rose was refused, %0.1f ns after the APB side must accept it",
                         what, apb_start_time - released, apb_start_time - window_end));
      end
      default: fail($sformatf("%s: the DELAY2 write ended %s", what, write_outcome.name()));
    endcase
    $display("reset both: %s, DELAY2 write from %0.1f ns after rst_n rose %s", what, apb_start_time - released,
             (write_outcome == APB_OK) ? "performed" : (write_outcome == APB_ERROR) ? "refused"
                                                                                : write_outcome.name());

    wait_core_recovered();
    check_dac_zero(entered + 1, cycle - 1, what);
    apb_transfer(1'b0, ADDR_TIME_LO, 32'h0, low, outcome);
    if (outcome != APB_OK) fail($sformatf("%s: the TIME_LO read ended %s", what, outcome.name()));
    expected_time = time_of(expected_edge() - 1);
    apb_read(ADDR_TIME_HI, high);
    if ({high, low} !== expected_time)
      fail($sformatf("%s: TIME reads %h after the first link message set it, expected %h", what, {high, low},
                     expected_time));
    for (int index = 0; index < CORE_REGISTERS; index++) begin
      logic [31:0] expected;
      expected = RESET_VALUE[index];
      if (index == DELAY2_INDEX && write_outcome == APB_OK) expected = written;
      apb_check(RESET_ADDRESS[index], expected, $sformatf("%s, DELAY2 write %s,", what,
                (write_outcome == APB_OK) ? "performed" : "refused"));
    end
    apb_check(ADDR_ID, ID_VALUE, {what, ", ID"});
    apb_check(ADDR_APB_STATUS, 32'h0, {what, ", APB_STATUS"});
    apb_read(sram_address(memory, word, 1'b0), low);
    apb_read(sram_address(memory, word, 1'b1), high);
    if ({high, low} !== word_value)
      fail($sformatf("%s: SRAM %0d word %0d reads %h, expected %h", what, memory, word, {high, low}, word_value));
  endtask

  task automatic test_reset_both();
    power_on();
    if (!ratio_holds()) begin
      finish_run();
      return;
    end
    for (int round = 0; round < BOTH_ROUNDS; round++)
      for (int phase = 0; phase < FRAME_PCLK; phase++)
        both_reset_trial(phase, round * FRAME_PCLK + phase);
    $display("reset both: %0d trials, %0d with a core write in flight; the DELAY2 write was performed in %0d and refused in %0d",
             both_performed + both_refused, both_in_flight, both_performed, both_refused);
    finish_run();
  endtask

  // REGISTER WRITE AGE
  // The main testbench's register age trials, with the write started from each pclk phase of the frame.
  // Channels 0 and 1 are realigned together at a sixteenth of a turn per sample, and DELAY1 toggles between
  // zero and four cycles, which turn channel 1 by half a turn, so the port shows which delay the realign
  // took. In an idle merge the first realign edge that takes the new delay is the boundary b. In a merge
  // that every player fills, catching up over passed segments while a stop for all channels takes every
  // link slot, the write waits seven cycles behind the ramp words and then goes ahead of them. The realign
  // must then take the new delay exactly from b + 7 on.
  localparam logic [31:0] AGE_DELAY = 32'h0004_0000;
  localparam logic [47:0] AGE_FREQUENCY = 48'h1000_0000_0000;
  localparam logic [31:0] AGE_LOWER = {16'h0, 16'd16};     // no step, 16 cycles
  localparam int AGE_WORDS = 64;                // the last one has no duration and ends the ramp
  localparam int AGE_LATE = 480;                // 30 segments passed when the start arrives
  localparam int AGE_SLOTS = 8;                 // link slots of the crowd before the realign
  localparam int AGE_LEAD = 140;
  localparam int AGE_WAIT = 7;
  localparam int AGE_IDLE_LAST = 10;            // realign edges against the write's start
  localparam int AGE_WINDOW = 24;
  localparam logic [63:0] AGE_STOP_AHEAD = 64'h0000_0001_0000_0000;

  logic [31:0] age_delay = '0;                  // DELAY1 in force

  // 1 where channel 1 repeats channel 0, -1 where it is negated, 0 otherwise
  function automatic int age_relation(longint from);
    bit equal, negated, nonzero;
    equal = 1'b1;
    negated = 1'b1;
    nonzero = 1'b0;
    for (longint at = from; at < from + AGE_WINDOW; at++)
      for (int index = 0; index < 2; index++) begin
        logic signed [15:0] reference, seen;
        reference = sample(dac_at(at), 0, index);
        seen = sample(dac_at(at), 1, index);
        if (reference != 0) nonzero = 1'b1;
        if (seen !== reference) equal = 1'b0;
        if (seen !== -reference) negated = 1'b0;
      end
    if (!nonzero) return 0;
    return equal ? 1 : (negated ? -1 : 0);
  endfunction

  // The write starts on the pclk falling edge in cycle 25k + key and the realign is taken offset cycles
  // later. A crowded trial first sends every player a late start, then a stop in each slot up to the
  // realign, each stamped below the one before.
  task automatic age_trial(input int key, input bit crowded, input int offset, output bit took_new,
                           output int crossing);
    longint earliest, start, realign_edge, window;
    logic [63:0] stamp;
    logic [31:0] written, unused;
    apb_outcome_t outcome;
    int relation;

    earliest = cycle + 4;
    if (earliest < last_link_edge + 7) earliest = last_link_edge + 7;
    start = earliest - offset + (crowded ? 7 * AGE_SLOTS : 0);
    if (start < cycle + 4) start = cycle + 4;
    while (start % FRAME_CYCLES != key) start++;
    realign_edge = start + offset;
    stamp = time_of(realign_edge) + AGE_LEAD;
    written = (age_delay == 32'h0) ? AGE_DELAY : 32'h0;

    fork
      begin
        if (crowded) begin
          longint first_edge;
          first_edge = realign_edge - 7 * AGE_SLOTS;
          link_drive_at(first_edge, start_message(time_of(first_edge) - AGE_LATE, 4'hF, 8'd0));
          for (int slot = 1; slot < AGE_SLOTS; slot++)
            link_drive_at(first_edge + 7 * slot, stop_message(stamp + AGE_STOP_AHEAD - 64'(slot), 4'hF));
        end
        link_drive_at(realign_edge, realign_message(stamp, 4'b0011, AGE_FREQUENCY));
      end
      begin
        while (cycle < start) @(negedge pclk);
        if (cycle != start)
          fail($sformatf("bench: the DELAY1 write for cycle %0d started in cycle %0d", start, cycle));
        apb_transfer(1'b1, channel_delay_address(1), written, unused, outcome, 1'b1);
        if (outcome != APB_OK)
          fail($sformatf("DELAY1 write of %h for the register age ended %s", written, outcome.name()));
        crossing = int'(expected_edge() - apb_start_cycle);
      end
    join

    window = cycle_of(stamp) + 2 * EVENT_LATENCY;
    wait_cycle(window + AGE_WINDOW + 1);
    relation = age_relation(window);
    took_new = relation == ((written == 32'h0) ? 1 : -1);
    if (relation == 0)
      fail($sformatf("register age: after the realign at start + %0d channel 1 neither repeats nor negates channel 0",
                     offset));
    age_delay = written;
  endtask

  task automatic test_register_age();
    int keys [FRAME_PCLK];
    int idle_first [FRAME_PCLK];
    int crossing [FRAME_PCLK];
    bit idle_found [FRAME_PCLK];
    int crowded_trials, crowded_failed, merge_lag, crossing_now;
    bit took_new;
    logic [63:0] stamp;
    power_on();
    if (!ratio_holds()) begin
      finish_run();
      return;
    end

    // zero slope and step on every player
    apb_write(sram_address(0, 0, 1'b0), AGE_LOWER);
    for (int memory = 0; memory < 4; memory++)
      for (int word = 0; word < AGE_WORDS - 1; word++)
        apb_write(sram_address(memory, word, 1'b1), 32'h0);
    apb_write(sram_address(0, 0, 1'b0), 32'h0);
    for (int memory = 0; memory < 4; memory++)
      apb_write(sram_address(memory, AGE_WORDS - 1, 1'b1), 32'h0);
    apb_write(ADDR_TABLE_STATE, 32'h0);
    apb_check(channel_delay_address(0), 32'h0, "DELAY0 before the register age");
    apb_check(channel_delay_address(1), 32'h0, "DELAY1 before the register age");
    age_delay = 32'h0;

    set_time(64'h0000_000C_0000_0000);
    stamp = time_ahead(AGE_LEAD);
    link_post(amplitude_message(stamp, 4'b0011, 16'd30000));
    wait_cycle(cycle_of(stamp) + 2);

    // idle merge, each pclk phase
    foreach (keys[index]) begin
      @(negedge pclk);
      keys[index] = int'(cycle % FRAME_CYCLES);
    end
    foreach (keys[index]) begin
      idle_found[index] = 1'b0;
      for (int offset = 0; offset <= AGE_IDLE_LAST; offset++) begin
        age_trial(keys[index], 1'b0, offset, took_new, crossing_now);
        if (offset == 0) crossing[index] = crossing_now;
        else if (crossing_now != crossing[index])
          fail($sformatf("register age: writes from the pclk falling edge in cycle 25k + %0d are performed %0d and %0d cycles after their start",
                         keys[index], crossing[index], crossing_now));
        if (took_new && !idle_found[index]) begin
          idle_found[index] = 1'b1;
          idle_first[index] = offset;
        end else if (!took_new && idle_found[index]) begin
          fail($sformatf("register age, idle merge: the realign at start + %0d took the old DELAY1 after the one at start + %0d took the new",
                         offset, idle_first[index]));
        end
      end
      if (!idle_found[index] || idle_first[index] == 0) begin
        fail($sformatf("register age: in an idle merge the write from the pclk falling edge in cycle 25k + %0d shows no change from the old to the new DELAY1 between start + 0 and start + %0d",
                       keys[index], AGE_IDLE_LAST));
        idle_found[index] = 1'b0;
      end
    end

    // The merge takes an idle write the same number of cycles after the core performs it from every phase
    merge_lag = -1;
    foreach (keys[index]) begin
      if (!idle_found[index]) continue;
      if (merge_lag < 0) merge_lag = idle_first[index] - crossing[index];
      else if (idle_first[index] - crossing[index] != merge_lag)
        fail($sformatf("register age, idle merge: the write from cycle 25k + %0d passes the merge %0d cycles after its edge W, others %0d",
                       keys[index], idle_first[index] - crossing[index], merge_lag));
    end

    // crowded merge
    crowded_trials = 0;
    crowded_failed = 0;
    foreach (keys[index]) begin
      int crowded_first;
      if (!idle_found[index]) continue;
      crowded_first = -1;
      for (int offset = idle_first[index] - 1; offset <= idle_first[index] + AGE_WAIT + 1; offset++) begin
        bit expected_new;
        age_trial(keys[index], 1'b1, offset, took_new, crossing_now);
        crowded_trials++;
        expected_new = offset >= idle_first[index] + AGE_WAIT;
        if (took_new && crowded_first < 0) crowded_first = offset;
        if (took_new != expected_new) begin
          crowded_failed++;
          fail($sformatf("register age, crowded merge, pclk falling edge in cycle 25k + %0d: the realign at start + %0d took the %s DELAY1, expected the %s, since an idle merge passes the write from start + %0d",
                         keys[index], offset, took_new ? "new" : "old", expected_new ? "new" : "old",
                         idle_first[index]));
        end
      end
      $display("register age: pclk falling edge in cycle 25k + %0d, edge W at start + %0d, a realign takes the new DELAY1 from start + %0d in an idle merge and from start + %0d in a crowded one",
               keys[index], crossing[index], idle_first[index], crowded_first);
    end
    $display("register age: %0d of %0d crowded trials disagree with the merge's order", crowded_failed,
             crowded_trials);
    finish_run();
  endtask

  // TEST SELECTION
  string test = "";

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "";
    $display("test %s, clk %0.3f ns, pclk %0.3f ns from %0.3f ns", test, clk_period, pclk_period, pclk_offset);
    #0;
    case (test)
      "crossing": test_crossing();
      "time_reset": test_time_reset();
      "presetn_merge": test_presetn_merge();
      "reset_both": test_reset_both();
      "register_age": test_register_age();
      default: begin
        fail($sformatf("unknown test '%s'", test));
        finish_run();
      end
    endcase
  end

endmodule
